source [file join [file dirname [info script]] common.tcl]

# The mode's constraints are read on the extracted design, so each port
# delay's reference register is chosen at the routed clock tree's mean.
# read_constraints reads FLOW_SDC, which the target points at the mode's file.
set ::clock_tree_built 1
read_db $result/final.odb
read_spef $result/final.spef
read_constraints

set clocks [llength [all_clocks]]
set propagated 0
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    incr propagated
  }
}
if {$propagated != $clocks} {
  error "[expr {$clocks - $propagated}] of $clocks clocks are not propagated"
}
write_sdc -no_timestamp $::env(VIEW_SDC)

set summary "[file tail $::env(VIEW_SDC)]: $clocks clocks, all propagated, from $::env(FLOW_SDC)"
puts $summary
set channel [open $reports/$::env(VIEW_STAGE)_summary.rpt w]
puts $channel $summary
close $channel
