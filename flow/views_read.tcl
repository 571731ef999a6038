set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)

# NETLIST
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# PARASITICS
read_spef $views/$design.spef

# A driver without a load has no wire and so no parasitics (unread inputs,
# clock tree dummy loads, unused outputs). Any other driver must be in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
  unannotated names partial]} {
  error "no parasitic annotation report:\n$annotation"
}
set missing {}
foreach name $names {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [$pin net]}]
  if {$net in {"" NULL}} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial} {
  error "[llength $missing] loaded drivers without parasitics and $partial partly annotated in $design.spef: [lrange $missing 0 9]"
}

# CONSTRAINTS
# A warning means that a command of the written SDC did not apply.
sta::redirect_string_begin
read_sdc $views/${design}_$mode.sdc
set log [sta::redirect_string_end]
set problems [lsearch -all -inline -regexp [split $log "\n"] {(?i)warning|error}]
if {[llength $problems]} {
  error "${design}_$mode.sdc did not apply cleanly:\n[join $problems \n]"
}

set summary [format "views_read_%s: %s.v linked, %s.spef on every loaded driver (%d drivers without a load have none), %s_%s.sdc read, %d clocks, worst setup %.1f ps, worst hold %.1f ps at SS" \
  $mode $design $design $unannotated $design $mode [llength [all_clocks]] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set channel [open $::env(REPORTS)/views_read_${mode}_summary.rpt w]
puts $channel $summary
close $channel
