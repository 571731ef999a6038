set_thread_count $::env(OWN_THREADS)
set mode $::env(OWN_STALL_MODE)
set sdc $::env(OWN_SDC)
set failures {}

proc finish {text} {
  global mode sdc failures
  if {[llength $failures]} {
    puts "own-stall $mode [file tail $sdc]: FAIL, $text"
    foreach failure $failures {
      puts "  $failure"
    }
    exit 1
  }
  puts "own-stall $mode [file tail $sdc]: PASS, $text"
  exit 0
}

foreach path [list $::env(OWN_ODB) $sdc] {
  if {![file exists $path]} {
    lappend failures "$path does not exist"
    finish "nothing was timed"
  }
}

# LIBRARIES AND DATABASE
suppress_message STA 1212
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(OWN_ODB)

# PARASITICS
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics {none {} none}
if {$mode eq "timing"} {
  choose_parasitics SS
  load_parasitics
}

# CONSTRAINTS
# Exceptions are recorded and not applied, so that the stall's paths are timed
# as they would be without any, and each exception can then be tested against
# them. Outside the timing mode, case analysis is left out too, so that every
# mode's exceptions meet the full set of paths.
set recorded_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
if {$mode ne "timing"} {
  lappend recorded_commands set_case_analysis unset_case_analysis
}
set exceptions {}
foreach command $recorded_commands {
  rename ::$command {}
  proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
}
set ::clock_tree_built 1
source $sdc
if {$mode eq "timing"} {
  load_parasitics
}

# STALL REGISTER
# The one register that both downstream readies reach.
proc endpoint_names {paths} {
  lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]
}

proc register_of {pin} {
  return [get_full_name [get_cells -of_objects [get_pins $pin]]]
}

set ready_ports {te_smp_ready eq_ready}
set reached {}
foreach port $ready_ports {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1]
  set registers {}
  foreach name [endpoint_names $paths] {
    if {[regexp {/D$} $name]} {
      lappend registers [register_of $name]
    }
  }
  dict set reached $port [lsort -unique $registers]
}
set common {}
foreach register [dict get $reached te_smp_ready] {
  if {$register in [dict get $reached eq_ready]} {
    lappend common $register
  }
}
if {[llength $common] != 1} {
  lappend failures "[llength $common] registers are reached by both te_smp_ready and eq_ready ($common), one expected"
  finish "no stall register"
}
set stall [lindex $common 0]
set stall_clock [lmap clock [get_property [get_pins $stall/CLK] clocks] {get_name $clock}]
if {[llength $stall_clock] != 1} {
  lappend failures "$stall is clocked by [llength $stall_clock] clocks ($stall_clock), one expected"
  finish "no clock at the stall register"
}

# EXCEPTION TEST
# An exception covers a stall path if its -from matches the path's start or
# launch clock, its -to the end or capture clock, and its -through lists are
# met on the way. The query runs without exceptions, so it finds each such path.
proc classify {objects} {
  set clocks {}
  set insts {}
  set ports {}
  set pins {}
  sta::get_object_args $objects clocks {} {} {} insts ports pins {} {} {}
  return [list \
    clocks [lmap object $clocks {get_name $object}] \
    insts [lmap object $insts {get_full_name $object}] \
    pins [concat [lmap object $ports {get_full_name $object}] [lmap object $pins {get_full_name $object}]]]
}

proc parse_exception {command arguments} {
  set from {}
  set to {}
  set throughs {}
  set groups {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -from - -rise_from - -fall_from {
        lappend from {*}[lindex $arguments [incr index]]
      }
      -to - -rise_to - -fall_to {
        lappend to {*}[lindex $arguments [incr index]]
      }
      -through - -rise_through - -fall_through {
        lappend throughs -through [lindex $arguments [incr index]]
      }
      -group {
        lappend groups [lindex $arguments [incr index]]
      }
      -name - -comment {
        incr index
      }
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list [list $from $throughs $to]]
  }

  # Clock groups cut every path between two of their groups, and a single
  # group is cut from every other clock.
  if {[llength $groups] == 1} {
    set others [lmap clock [all_clocks] {expr {$clock in [get_clocks [lindex $groups 0]] ? [continue] : $clock}}]
    lappend groups $others
  }
  set cases {}
  foreach first $groups {
    foreach second $groups {
      if {$first ne $second} {
        lappend cases [list $first {} $second]
      }
    }
  }
  return $cases
}

proc covers {from throughs to} {
  global stall stall_clock ready_ports
  set from_names [classify $from]
  set to_names [classify $to]

  # Ready ports to the stall register
  set starts {}
  foreach port $ready_ports {
    if {![llength $from] || $port in [dict get $from_names pins] || $stall_clock in [dict get $from_names clocks]} {
      lappend starts $port
    }
  }
  set end_matches [expr {![llength $to] || "$stall/D" in [dict get $to_names pins] ||
    $stall in [dict get $to_names insts] || $stall_clock in [dict get $to_names clocks]}]
  if {[llength $starts] && $end_matches} {
    if {[llength [find_timing_paths -from [get_ports $starts] {*}$throughs -to [get_pins $stall/D] \
        -path_delay min_max -unconstrained -group_path_count 1]]} {
      return 1
    }
  }

  # Stall register to every endpoint
  if {![llength $from] || $stall in [dict get $from_names insts] || "$stall/CLK" in [dict get $from_names pins] ||
      $stall_clock in [dict get $from_names clocks]} {
    set target [expr {[llength $to] ? [list -to $to] : {}}]
    if {[llength [find_timing_paths -from [get_cells $stall] {*}$throughs {*}$target \
        -path_delay min_max -unconstrained -group_path_count 1]]} {
      return 1
    }
  }
  return 0
}

# Exception arguments with object names in place of the objects
proc describe {arguments} {
  lmap argument $arguments {
    lmap word $argument {
      if {[regexp {_p_Clock$} $word]} {
        get_name $word
      } elseif {[regexp {^_[0-9a-f]+_p_} $word]} {
        get_full_name $word
      } else {
        set word
      }
    }
  }
}

set covering 0
foreach exception $exceptions {
  lassign $exception command arguments
  if {$command in {set_case_analysis unset_case_analysis}} continue
  foreach case [parse_exception $command $arguments] {
    if {[covers {*}$case]} {
      lappend failures "$command covers a stall path: [describe $arguments]"
      incr covering
      break
    }
  }
}
set exception_count [llength [lsearch -all -not -regexp $exceptions {^(set|unset)_case_analysis }]]

if {$mode ne "timing"} {
  finish "$exception_count exceptions in [file tail $sdc], $covering covering a path to or from $stall"
}

# SETUP SLACK
proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc constrained {paths} {
  set unconstrained {}
  foreach path $paths {
    if {[$path is_unconstrained]} {
      lappend unconstrained [get_full_name [get_property $path endpoint]]
    }
  }
  return $unconstrained
}

set summary {}
foreach port $ready_ports {
  set paths [find_timing_paths -from [get_ports $port] -to [get_pins $stall/D] -path_delay max -unconstrained \
    -group_path_count 1 -endpoint_path_count 1]
  set slack [worst $paths]
  if {![llength $paths] || [llength [constrained $paths]]} {
    lappend failures "no constrained path from $port to $stall/D"
  } elseif {$slack < 0} {
    lappend failures [format "%s to %s/D misses setup by %.1f ps" $port $stall [expr {-$slack}]]
  }
  lappend summary [format "%s %.1f ps" $port $slack]
}

set paths [find_timing_paths -from [get_cells $stall] -path_delay max -unconstrained \
  -group_path_count 1000000 -endpoint_path_count 1]
set ends [endpoint_names $paths]
# A gate output that drives nothing ends the fanout too, and is no endpoint.
set structural {}
foreach pin [get_fanout -from [get_pins $stall/QN] -endpoints_only -flat] {
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
    lappend structural [get_full_name $pin]
  }
}
set structural [lsort -unique $structural]
set missing [lmap pin $structural {expr {$pin in $ends ? [continue] : $pin}}]
set unconstrained [constrained $paths]
if {[llength $missing] || [llength $unconstrained]} {
  lappend failures "[llength $missing] endpoints of $stall have no path and [llength $unconstrained] are unconstrained: [lrange [concat $missing $unconstrained] 0 9]"
}
set negative {}
foreach path $paths {
  if {![$path is_unconstrained] && [get_property $path slack] < 0} {
    lappend negative [format "%s %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
if {[llength $negative]} {
  lappend failures "[llength $negative] endpoints of $stall miss setup: [lrange $negative 0 9]"
}
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set counts [dict create gates 0 registers 0 macros 0 ports 0]
foreach end $ends {
  if {![regexp {^(.*)/([^/]+)$} $end -> instance pin]} {
    dict incr counts ports
  } elseif {[get_property [get_cells $instance] ref_name] in $macro_masters} {
    dict incr counts macros
  } elseif {$pin eq "ENA"} {
    dict incr counts gates
  } else {
    dict incr counts registers
  }
}
lappend summary [format "%s to %d endpoints (%d clock gate enables, %d register inputs, %d macro pins, %d ports) %.1f ps" \
  $stall [llength $ends] [dict get $counts gates] [dict get $counts registers] [dict get $counts macros] \
  [dict get $counts ports] [worst $paths]]

set stall_worst [worst $paths]

# DELAY BROADCAST
# The delay FIFO's head reaches the r1_mu registers, which synthesis keeps
# once for all lanes, and they reach the phase products, each in one cycle.
set broadcast [get_cells -quiet *u_lane.r1_mu*]
if {[llength $broadcast] < 32} {
  lappend failures "[llength $broadcast] r1_mu registers, at least 32 expected"
  finish "no delay broadcast"
}
set into [worst [find_timing_paths -to [get_pins -of_objects $broadcast -filter "name == D"] -path_delay max \
  -group_path_count 1 -endpoint_path_count 1]]
set paths [find_timing_paths -from $broadcast -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set out [worst $paths]
set out_count [llength $paths]
if {!$out_count} {
  lappend failures "no path leaves the r1_mu registers"
  finish "no delay broadcast"
}
set broadcast_slack [expr {min($into, $out)}]
lappend summary [format "delay broadcast into %d r1_mu registers %.1f ps and from them to %d endpoints %.1f ps" \
  [llength $broadcast] $into $out_count $out]

# The stall register and the broadcast keep the release's margin, which a
# metal-only change could never restore.
set target $::env(OWN_STALL_TARGET)
foreach {label slack} [list "$stall to its endpoints" $stall_worst "the delay broadcast" $broadcast_slack] {
  if {$slack eq "" || $slack < $target} {
    lappend failures [format "%s has %s ps of setup slack at SS, below the %s ps target" $label $slack $target]
  }
}

finish "worst setup slack at SS: [join $summary {, }]; $exception_count exceptions in [file tail $sdc], $covering covering these paths; parasitics: [lindex $parasitics 2]"
