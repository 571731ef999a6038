source [file join [file dirname [info script]] common.tcl]

load_stage 5_repair.odb
source $platform/setRC.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# CHECKS AND REPORTS
estimate_parasitics -placement
check_supplies
check_constraints dplace
report_stage dplace
save_stage 6_dplace.odb
