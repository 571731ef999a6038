source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan.odb
source $platform/setRC.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect

# CHECKS AND REPORTS
estimate_parasitics -placement
check_supplies 0
check_constraints place
report_stage place
save_stage 4_place.odb
