source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_groute.odb
if {![grt::have_routes]} {
  error "9_groute.odb holds no global routes"
}

# DETAILED ROUTE
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/droute_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/droute_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
global_connect

# CHECKS AND REPORTS
set markers 0
if {[file exists $reports/droute_drc.rpt]} {
  set channel [open $reports/droute_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "Detailed route left $markers violations"
# Timing is reported on extracted parasitics in the final stage.
check_supplies
save_stage 10_droute.odb
