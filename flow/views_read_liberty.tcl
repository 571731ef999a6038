set design $::env(DESIGN)
set summary {}
foreach corner $::env(VIEW_CORNERS) {
  read_liberty $::env(VIEWS)/${design}_$corner.lib
  set cell [get_lib_cells ${design}_$corner/$design]
  set pins [llength [get_lib_pins -of_objects $cell]]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  if {!$arcs} {
    error "${design}_$corner.lib has no timing arcs"
  }
  lappend summary "views_read_liberty: ${design}_$corner.lib, cell $design, $pins pins, $arcs timing arcs"
}
puts [join $summary \n]
set channel [open $::env(REPORTS)/views_read_liberty_summary.rpt w]
puts $channel [join $summary \n]
close $channel
