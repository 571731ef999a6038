source [file join [file dirname [info script]] integration_load.tcl]

# REGISTER LATENCIES
# Each register's latency is taken midway between its early and late arrival,
# with the SRAMs and the clock gates left out, as the constraints' mean is.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk hclk} {
  if {![dict exists $latencies $clock]} {
    error "no register is clocked by $clock"
  }
  set values [lmap {pin corners} [dict get $latencies $clock] {lindex [dict values $corners] 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  figure "$clock registers %d mean %.1f ps min %.1f ps max %.1f ps" [llength $values] [ps $mean] \
    [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]
  figure "$clock constraints_mean %.1f ps reference [get_full_name [lindex [at_mean_arrival $clock] 3]]" \
    [mean_clock_arrival $clock]
}

# SRAM CLOCK PINS
set channel [open $integration/clock_${corner}_macros.rpt w]
set macro_latencies {}
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || [$port name] ni {clk rclk wclk}} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      set latency [lindex [dict values $corners] 0]
      lappend macro_latencies $latency
      puts $channel [format "%s %s %s %.1f ps" $corner [get_full_name $pin] $clock [ps $latency]]
    }
  }
}
close $channel
if {[llength $macro_latencies] == 0} {
  error "no SRAM clock pin has a clock arrival"
}
figure "macros clock_pins %d min %.1f ps max %.1f ps" [llength $macro_latencies] \
  [ps [tcl::mathfunc::min {*}$macro_latencies]] [ps [tcl::mathfunc::max {*}$macro_latencies]]

write_figures clock_$corner

# WHOLE TREE
tee -quiet -file $integration/clock_${corner}.rpt {report_clock_latency -digits 1}
