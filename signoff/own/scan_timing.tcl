set_thread_count $::env(OWN_THREADS)
set corner $::env(OWN_CORNER)
set failures {}

proc finish {text} {
  global corner failures
  if {[llength $failures]} {
    puts "own-scan-timing $corner: FAIL, $text"
    foreach failure $failures {
      puts "  $failure"
    }
    exit 1
  }
  puts "own-scan-timing $corner: PASS, $text"
  exit 0
}

foreach path [list $::env(OWN_ODB) $::env(OWN_SDC)] {
  if {![file exists $path]} {
    lappend failures "$path does not exist"
    finish "nothing was timed"
  }
}

# LIBRARIES AT ONE CORNER
# The SRAM macros have a typical view only, which the SDC derates by 10%.
suppress_message STA 1212
set cell_libs $::env([dict get {SS CELL_LIBS TT OWN_TYPICAL_LIBS FF OWN_FAST_LIBS} $corner])
foreach lib $cell_libs {
  if {![file exists $lib] || ![string match *_${corner}_* [file tail $lib]]} {
    lappend failures "$lib is missing or not a library of the $corner corner"
  }
}
if {![llength $cell_libs]} {
  lappend failures "no cell library is named for the $corner corner"
}
if {[llength $failures]} {
  finish "nothing was timed"
}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(OWN_ODB)

# PARASITICS
source [file join [file dirname [info script]] parasitics.tcl]
choose_parasitics $corner
load_parasitics

# SHIFT CONSTRAINTS WITH SCAN_EN FREE
# With scan_en held high, OpenSTA passes no clock edge through the clock
# gates, and the gated flops would go untimed. scan_en takes the scan ports'
# budget instead.
set ::clock_tree_built 1
source $::env(OWN_SDC)
unset_case_analysis [get_ports scan_en]
foreach clock {clk hclk} {
  if {[get_property [get_clocks $clock] period] != 10000} {
    lappend failures "$clock has a period of [get_property [get_clocks $clock] period] ps in $::env(OWN_SDC), not the shift period of 10000 ps"
  }
}
set scan_budget [expr {0.30 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
# scan_en also opens the AND ahead of each scan output. That path changes only
# as a shift starts or ends, like every SE pin, and it is not a shift path.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
load_parasitics

# SCAN FLOPS
# Spare flops are on no chain and are left out.
set flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
set spare_flops [lsearch -all -inline -glob [lmap flop $flops {get_full_name $flop}] spare_*]
set flops [lmap flop $flops {expr {[string match spare_* [get_full_name $flop]] ? [continue] : $flop}}]
if {![llength $flops]} {
  lappend failures "no scan flop in $::env(OWN_ODB)"
  finish "nothing was timed"
}
set unclocked {}
foreach flop $flops {
  if {![llength [get_property [get_pins -of_objects $flop -filter "name == CLK"] clocks]]} {
    lappend unclocked [get_full_name $flop]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] scan flops are unclocked: [lrange $unclocked 0 9]"
}
tee -quiet -variable report {check_setup -verbose -no_clock}
set no_clock_lines [llength [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$}]]

# SI PINS AND SCAN OUTPUTS
proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

set worst [dict create max "" min ""]
set worst_pin [dict create max "" min ""]
set misses [dict create max 0 min 0]
set untimed [dict create max {} min {}]
set scan_pins [get_pins -of_objects $flops -filter "name == SI"]
foreach pin [concat $scan_pins [get_ports scan_out*]] {
  foreach side {max min} {
    set slack [slack_of $pin $side]
    if {$slack eq ""} {
      dict lappend untimed $side [get_full_name $pin]
      continue
    }
    if {$slack < 0} {
      dict incr misses $side
    }
    if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
      dict set worst_pin $side [get_full_name $pin]
    }
  }
}
foreach {side check} {max setup min hold} {
  if {[llength [dict get $untimed $side]]} {
    lappend failures "[llength [dict get $untimed $side]] scan inputs or outputs have no $check check: [lrange [dict get $untimed $side] 0 9]"
  }
  if {[dict get $misses $side]} {
    lappend failures [format "%d scan inputs or outputs miss %s, worst %.1f ps at %s" [dict get $misses $side] $check \
      [dict get $worst $side] [dict get $worst_pin $side]]
  }
}
if {[dict get $worst min] ne ""} {
  report_checks -path_delay min -to [get_pins [dict get $worst_pin min]] -format full_clock_expanded
}

set figure [format "%d SI pins and 8 scan outputs at %s, worst setup %s ps, worst hold %s ps, %d of %d scan flops unclocked, %d spare flops left out (check_setup -no_clock: %d lines); scan_en free, clk and hclk at %.0f and %.0f ps; parasitics: %s" \
  [llength $scan_pins] $corner [expr {[dict get $worst max] eq "" ? "none" : [format %.1f [dict get $worst max]]}] \
  [expr {[dict get $worst min] eq "" ? "none" : [format %.1f [dict get $worst min]]}] \
  [llength $unclocked] [llength $flops] [llength $spare_flops] $no_clock_lines [get_property [get_clocks clk] period] \
  [get_property [get_clocks hclk] period] [lindex $parasitics 2]]
finish $figure
