set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}

# The router's own check over the nets that the change routed. The second
# routing session holds the other nets as special wiring, against which the
# router does not judge corner spacing; it is judged here, with every net
# regular again.
set channel [open $::env(ECO_ROUTED_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set margin 2000
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $::env(ECO_DRC)
puts "eco_check: checked [expr {($x2 - $x1) / 1000.0}] x [expr {($y2 - $y1) / 1000.0}] um around the [llength $boxes] pins of [llength $names] routed nets"
