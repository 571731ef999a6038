source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals use M2 to the top layer, with M1 for pin access only, and the clock
# trees stay on M4 and above.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Extraction put the slew of a 65-load select net 27 ps over the 320 ps limit
# that repair_design had met on these estimates, so it keeps a margin.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_setup_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_incremental_congestion.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a LEF with rules is repaired without a change here.
check_antennas -report_file $reports/groute_antennas.rpt

# FILL
# Fill goes in ahead of detailed routing, because the decap cells carry M1
# obstructions that a wire routed earlier could break spacing to.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# CHECKS AND REPORTS
estimate_parasitics -global_routing
check_supplies
check_constraints groute
report_stage groute
save_stage 9_groute.odb
