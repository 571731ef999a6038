source [file join [file dirname [info script]] integration_load.tcl]

# SCAN ENABLE FREED
# The shift constraints hold scan_en at 1, so no path from it is timed there.
# Here it is released and given the budget of the other shift inputs from
# the mean arrival of each clock, as the chip would drive it.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set budget [expr {0.30 * [get_property [get_clocks clk] period]}]
set_input_delay {*}[at_mean_arrival clk] -max $budget $scan_enable
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_enable
set_input_delay {*}[at_mean_arrival hclk] -max $budget -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay $scan_enable

# scan_en reaches the SE pins of the scan flops and clock gates, and the AND
# in front of each scan_out. A path from a clk launch to an hclk endpoint
# falls under the crossing bound and says nothing here, so only the groups
# clk and hclk are read.
set se_pins [get_pins -hierarchical */SE]
set scan_outputs [get_ports scan_out*]
figure "scan_en se_pins %d scan_outputs %d budget %.1f ps" [llength $se_pins] [llength $scan_outputs] $budget

# The delay counts from the input delay's edge at the pin, the first point of
# the path, so it holds the driving cell's delay. A path object lasts only
# until the next search, so its figures are taken at once.
proc paths {targets delay group} {
  set found {}
  foreach end [find_timing_paths -from $::scan_enable -to $targets -path_delay $delay -path_group $group \
    -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $end points]
    lappend found [dict create slack [get_property $end slack] endpoint [get_full_name [get_property $end endpoint]] \
      delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
  }
  if {![llength $found]} {
    error "no $delay path from scan_en to [llength $targets] pins in group $group"
  }
  return $found
}

proc worst {paths key {order increasing}} {
  return [lindex [lsort -real -$order -index 1 [lmap path $paths {list [dict get $path endpoint] [dict get $path $key]}]] 0]
}

foreach {targets name} [list $se_pins se $scan_outputs scan_out] {
  set all {}
  foreach clock {clk hclk} {
    foreach delay {max min} {
      set found [paths $targets $delay $clock]
      lassign [worst $found slack] endpoint slack
      figure "$name $clock [dict get {max setup min hold} $delay] slack %.1f ps at $endpoint, [llength $found] endpoints" $slack
      if {$delay eq "max"} {
        set all [concat $all $found]
      }
    }
  }
  lassign [worst $all delay decreasing] endpoint delay
  figure "$name latest delay %.1f ps at $endpoint" $delay
  lappend latest $endpoint
}

write_figures scan_en_$corner

# WORST PATHS
set report $integration/scan_en_${corner}.rpt
tee -quiet -file $report [list report_checks -from $scan_enable -to $se_pins -path_delay min_max -path_group {clk hclk} -digits 1]
tee -quiet -append -file $report [list report_checks -from $scan_enable -to $scan_outputs -path_delay min_max \
  -path_group {clk hclk} -digits 1]
foreach endpoint $latest {
  set target [expr {[string match scan_out* $endpoint] ? [get_ports $endpoint] : [get_pins $endpoint]}]
  tee -quiet -append -file $report [list report_checks -from $scan_enable -to $target -path_delay max -path_group {clk hclk} -digits 1]
}
