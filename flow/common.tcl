set_thread_count $::env(THREADS)

set result $::env(RESULT)
set reports $::env(REPORTS)
set platform $::env(PLATFORM)

# LIBRARIES
suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# From the clock tree on, stages time the slow and the fast corner together.
# The SRAM macros have a typical view only, which serves both corners under
# the SDC's wider derate.
if {[info exists ::env(FAST_CELL_LIBS)]} {
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# DATABASES
proc load_stage {database} {
  read_db $::result/$database
  read_constraints
}

proc save_stage {database} {
  write_db $::result/$database.tmp
  file rename -force $::result/$database.tmp $::result/$database
}

# CONSTRAINTS
# OpenSTA stops on a get_* that matches nothing. Any warning while the SDC
# is read stops the flow too, since a command then did not apply.
proc read_constraints {} {
  if {[catch {tee -variable log [list read_sdc $::env(FLOW_SDC)]} message]} {
    error "reading $::env(FLOW_SDC) stopped ($message), as it does on a name that matches nothing"
  }
  set problems [lsearch -all -inline -regexp [split $log "\n"] {(?i)warning|error}]
  if {[llength $problems]} {
    error "constraints did not apply cleanly:\n[join $problems \n]"
  }
  set_dont_use [get_lib_cells $::env(DONT_USE)]
  if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
}

# CHECKS
proc check_constraints {stage} {
  tee -variable log {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
      -loops -generated_clocks
  }
  set channel [open $::reports/${stage}_check_setup.rpt w]
  puts $channel $log
  close $channel
  if {[string trim $log] ne ""} {
    error "check_setup found problems, see ${stage}_check_setup.rpt"
  }
}

# check_power_grid needs legal cells on the rails, so before legalization only
# the connections are checked.
proc check_supplies {{grid 1}} {
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on a supply net, first: [lrange $open 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name stands [$inst getOrient], not N or FN"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {![llength $macros]} {
    lappend problems "no macro found"
  }
  if {[llength $problems]} {
    error "illegal macro placement:\n[join $problems \n]"
  }
}

# REPAIR
# Hold is repaired at the fast corner's margin at both corners. The slow
# corner needs a wider one, which its own slack usually gives already, and
# repair runs again at that margin only where it does not.
proc repair_setup_hold {} {
  repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN_FAST) \
    -repair_tns 100 -max_buffer_percent 40
  set paths [find_timing_paths -path_delay min -scenes slow -sort_by_slack -group_path_count 1]
  set slack [get_property [lindex $paths 0] slack]
  puts [format "Slow corner hold after repair: %.1f ps, margin %s ps" $slack $::env(HOLD_MARGIN_SLOW)]
  if {$slack < $::env(HOLD_MARGIN_SLOW)} {
    repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN_SLOW) \
      -max_buffer_percent 40
  }
}

# REPORTS
proc report_stage {stage} {
  set file $::reports/${stage}_timing.rpt
  tee -quiet -file $file {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1}
  tee -quiet -append -file $file {report_logic_depth_histogram -num_bins 12 \
    -exclude_buffers -exclude_inverters}

  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0
  set super_low 0
  set area 0.0
  set macro_area 0.0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set size [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $size}]
    } else {
      incr cells
      set area [expr {$area + $size}]
      if {[string match *_SL [$master getName]]} {
        incr super_low
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]
  set summary [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d cells, %.1f um2 of cells, utilization %.1f%%" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells $area \
    [expr {$core_area > 0 ? 100.0 * ($area + $macro_area) / $core_area : 0}]]
  append summary [format ", SLVT %.1f%% of cells" [expr {100.0 * $super_low / max($cells, 1)}]]
  if {$spares} {
    append summary [format "\n  spares apart: %d cells, %.1f um2 (%.2f%% of the cell area), %.1f%% of the core" \
      $spares $spare_area [expr {100.0 * $spare_area / max($area, 1)}] [expr {100.0 * $spare_area / $core_area}]]
  }
  foreach clock {clk hclk} {
    set path [find_timing_paths -path_group $clock -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $path]} {
      append summary [format "\n  %s: WNS %.1f ps" $clock [get_property $path slack]]
    }
  }
  if {[info exists ::env(FAST_CELL_LIBS)]} {
    foreach corner {slow fast} {
      append summary "\n  $corner:"
      foreach {delay name} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
        if {[llength $paths]} {
          append summary [format " worst %s %.1f ps" $name [get_property [lindex $paths 0] slack]]
        }
      }
    }
  }
  puts $summary
  set channel [open $::reports/${stage}_summary.rpt w]
  puts $channel $summary
  close $channel
}
