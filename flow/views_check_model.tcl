set design $::env(DESIGN)
source $::env(LOGS)/views_check_design.tcl

# WRAPPER
# The model is timed as integration will time it, in a top level that ties
# the clocks and the checked ports straight to its own ports.
read_liberty $::env(VIEW_LIB)
set ports [dict keys $clock_periods]
foreach {port clock} $::env(VIEW_CHECK_PATHS) {
  lappend ports $port
}
set wrapper $::env(LOGS)/views_check_model.v
set channel [open $wrapper w]
puts $channel "module model_check ([join $ports {, }]);"
foreach port $ports {
  puts $channel "  [get_property [get_lib_pins */$design/$port] direction] $port;"
}
puts $channel "  $design block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design model_check

# CONSTRAINTS
dict for {clock period} $clock_periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
}

# PORT PATHS
proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path for $args"
  }
  return [dict create slack [get_property $path slack] arrival [get_property [lindex [get_property $path points] end] arrival]]
}

set figures {}
foreach {port clock} $::env(VIEW_CHECK_PATHS) {
  set period [dict get $clock_periods $clock]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
      dict set figures "$port $edge setup" [expr {$period - [dict get [worst -${edge}_from [get_ports $port] -path_delay max] slack]}]
      dict set figures "$port $edge hold" [expr {-[dict get [worst -${edge}_from [get_ports $port] -path_delay min] slack]}]
    }
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    foreach load $::env(VIEW_CHECK_LOADS) {
      set_load $load [get_ports $port]
      foreach edge {rise fall} {
        dict set figures "$port $edge clock_to_output $load" [dict get [worst -${edge}_to [get_ports $port] -path_delay max] arrival]
      }
    }
  }
}

# COMPARISON
# Output tables start at their first load index; a smaller load is read by
# extrapolation, so it is shown but not judged.
set tolerance $::env(VIEW_CHECK_TOLERANCE)
set channel [open $::env(VIEW_LIB)]
set library [read $channel]
close $channel
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("\s*([0-9.]+)} $library -> first_load]} {
  error "no output load table template in [file tail $::env(VIEW_LIB)]"
}
set lines {}
lappend lines "Model [file tail $::env(VIEW_LIB)] against the routed design with extracted parasitics, func mode."
lappend lines "Both without port delays, loads, driving cells, derates or uncertainty; values in ps, loads in fF."
lappend lines "A difference above $tolerance ps fails. Loads below the tables' first index, $first_load fF, are extrapolated by the reader and not judged."
lappend lines ""
lappend lines [format "%-16s %-5s %-22s %9s %9s %7s  %s" port edge arc design model diff "register pin"]
set misses 0
set judged 0
dict for {key design_value} $design_figures {
  lassign $key port edge arc load
  set model_value [dict get $figures $key]
  set difference [expr {$model_value - $design_value}]
  set verdict ""
  if {$load ne "" && $load < $first_load} {
    set verdict "  below the table, not judged"
  } elseif {[incr judged] && abs($difference) > $tolerance} {
    incr misses
    set verdict "  MISS"
  }
  set name [expr {$load eq "" ? $arc : "$arc at $load"}]
  lappend lines [format "%-16s %-5s %-22s %9.1f %9.1f %7.1f  %s%s" $port $edge $name $design_value $model_value \
    $difference [dict get $design_endpoints $key] $verdict]
}
lappend lines ""
lappend lines "Clock insertion delay of the routed design at SS:"
set channel [open $::env(LOGS)/views_check_latency.rpt]
lappend lines [string trimright [read $channel]]
close $channel
lappend lines ""
lappend lines "Clock skew of the routed design at SS:"
set channel [open $::env(LOGS)/views_check_skew.rpt]
lappend lines [string trimright [read $channel]]
close $channel
lappend lines ""
lappend lines "Clock tree arcs of the model (rise, fall):"
foreach clock [dict keys $clock_periods] {
  set start [string first "pin(\"$clock\")" $library]
  set group [string range $library $start [string first "pin(" $library [expr {$start + 1}]]]
  foreach {-> type rise fall} [regexp -all -inline {timing_type : (\w+_clock_tree_path);\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $group] {
    lappend lines [format "  %-5s %-20s %7.1f %7.1f" $clock $type $rise $fall]
  }
}

# A failed comparison leaves no report in the views, so that make runs it again.
puts [join $lines "\n"]
if {$misses} {
  error "$misses model figures differ from the design by more than $tolerance ps"
}
set channel [open $::env(VIEWS)/model_check.rpt w]
puts $channel [join $lines "\n"]
close $channel
set summary "views_check_model: $judged of [dict size $figures] figures of [file tail $::env(VIEW_LIB)] judged, all within $tolerance ps of the design"
puts $summary
set channel [open $::env(REPORTS)/views_check_model_summary.rpt w]
puts $channel $summary
close $channel
