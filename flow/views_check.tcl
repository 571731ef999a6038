source [file join [file dirname [info script]] common.tcl]

read_db $result/final.odb
read_spef $result/final.spef

# CONSTRAINTS
# The design is timed as write_timing_model saw it: the func view without
# port delays, loads, driving cells, derates or uncertainty. Each checked port
# then gets a zero delay on its clock.
set channel [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set dropped {^\s*(set_input_delay|set_output_delay|set_load|set_driving_cell|set_timing_derate|set_clock_uncertainty)\s}
set check_sdc $::env(LOGS)/views_check.sdc
set channel [open $check_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $text "\n"] $dropped] "\n"]
close $channel
read_sdc $check_sdc

# PORT PATHS
# Setup and hold are given as the model's check values, so the design's
# margin is the period less the setup slack, and the hold slack negated.
# A path object lasts only until the next search, so its figures are taken
# at once.
proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path for $args"
  }
  return [dict create slack [get_property $path slack] arrival [get_property [lindex [get_property $path points] end] arrival] \
    start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]]]
}

set figures {}
foreach {port clock} $::env(VIEW_CHECK_PATHS) {
  set period [get_property [get_clocks $clock] period]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
      set setup [worst -${edge}_from [get_ports $port] -path_delay max]
      set hold [worst -${edge}_from [get_ports $port] -path_delay min]
      dict set figures "$port $edge setup" [expr {$period - [dict get $setup slack]}]
      dict set figures "$port $edge hold" [expr {-[dict get $hold slack]}]
      dict set endpoints "$port $edge setup" [dict get $setup end]
      dict set endpoints "$port $edge hold" [dict get $hold end]
    }
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    foreach load $::env(VIEW_CHECK_LOADS) {
      set_load $load [get_ports $port]
      foreach edge {rise fall} {
        set path [worst -${edge}_to [get_ports $port] -path_delay max]
        dict set figures "$port $edge clock_to_output $load" [dict get $path arrival]
        dict set endpoints "$port $edge clock_to_output $load" [dict get $path start]
      }
    }
  }
}

# CLOCK TREE
tee -quiet -file $::env(LOGS)/views_check_latency.rpt {report_clock_latency -digits 1}
tee -quiet -file $::env(LOGS)/views_check_skew.rpt {report_clock_skew -setup -digits 1}

set channel [open $::env(LOGS)/views_check_design.tcl w]
puts $channel [list set design_figures $figures]
puts $channel [list set design_endpoints $endpoints]
puts $channel [list set clock_periods [concat {*}[lmap clock [all_clocks] {list [get_property $clock name] [get_property $clock period]}]]]
close $channel
set summary "views_check: [dict size $figures] port figures of the routed design at SS"
puts $summary
set channel [open $reports/views_check_summary.rpt w]
puts $channel $summary
close $channel
