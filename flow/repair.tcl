source [file join [file dirname [info script]] common.tcl]

load_stage 4_spares.odb
source $platform/setRC.tcl
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# SLEW, CAPACITANCE AND FANOUT
repair_design

# SETUP
# Clocks stay ideal until the tree is built, so only setup is repaired here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
global_connect

# CHECKS AND REPORTS
estimate_parasitics -placement
check_supplies 0
check_constraints repair
report_stage repair
save_stage 5_repair.odb
