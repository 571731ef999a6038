source [file join [file dirname [info script]] common.tcl]

load_stage 4_place.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# GROUP
# Two rows of cells. The flop hangs on the core clock, since the timer reads a
# tied clock pin as an unclocked register, and the tree then balances it with
# the registers around it. Its scan pins are tied, so it stays off the chains.
set rows {}
set row {}
foreach entry $::env(SPARE_GROUP) {
  if {$entry eq "/"} {
    lappend rows $row
    set row {}
  } else {
    lappend row [split $entry :]
  }
}
lappend rows $row
set widths {}
set centres {}
foreach row $rows {
  set width 0
  foreach cell $row {
    set master [$db findMaster [lindex $cell 0]]
    if {$master eq "NULL"} {
      error "spare cell [lindex $cell 0] is not in the libraries"
    }
    lappend centres [expr {$width + [$master getWidth] / 2}]
    incr width [$master getWidth]
  }
  lappend widths $width
}
set width [tcl::mathfunc::max {*}$widths]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# REGISTERS
set channel [open $result/spare_registers.tsv w]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $channel [join [list [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
}
close $channel

# FREE SITES
# Global placement has legalized nothing yet, so space is free wherever a row
# runs and no fixed cell stands. Rows already stop at the macros' halos. A
# group may start every 20 sites, where both of its rows are free.
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend fixed $y [list [$box xMin] [$box xMax]]
    }
  }
}
proc free_at {y x width} {
  if {![dict exists $::spans $y]} {
    return ""
  }
  foreach span [dict get $::spans $y] {
    lassign $span low high orient
    if {$x < $low || $x + $width > $high} continue
    if {[dict exists $::fixed $y]} {
      foreach blocked [dict get $::fixed $y] {
        if {$x < [lindex $blocked 1] && [lindex $blocked 0] < $x + $width} {
          return ""
        }
      }
    }
    return $orient
  }
  return ""
}
set step [expr {20 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set channel [open $result/spare_sites.tsv w]
foreach y [lsort -integer [dict keys $spans]] {
  foreach span [dict get $spans $y] {
    for {set x [lindex $span 0]} {$x + $width <= [lindex $span 1]} {incr x $step} {
      set south [free_at $y $x [lindex $widths 0]]
      set north [free_at [expr {$y + $row_height}] $x [lindex $widths 1]]
      if {$south ne "" && $north ne ""} {
        puts $channel [join [list [um $x] [um $y] $south $north] \t]
      }
    }
  }
}
close $channel

# PLAN
puts [exec python3 [file join [file dirname [info script]] spare_plan.py] \
  $result/spare_registers.tsv $result/spare_sites.tsv $result/spare_plan.tsv \
  --width [um $width] --height [um [expr {2 * $row_height}]] \
  --reach [um [tcl::mathfunc::min {*}$centres]] [um [tcl::mathfunc::max {*}$centres]] \
  --dense-radius $::env(SPARE_DENSE_RADIUS) --lane-groups $::env(SPARE_LANE_GROUPS) --radius $::env(SPARE_RADIUS)]

# INSERTION
# Spares are FIRM, so that no legalization moves them, and every one but the
# flop is dont_touch. A dont_touch flop stops the clock tree builder.
set channel [open $result/spare_plan.tsv]
set groups [split [string trim [read $channel]] \n]
close $channel
set clock_net [[$block findBTerm clk] getNet]
set number 0
set untouchable {}
foreach line $groups {
  lassign [split $line \t] x y south north unit
  set prefix spare_g$number
  set ties [dict create high [odb::dbNet_create $block ${prefix}_tie_high] low [odb::dbNet_create $block ${prefix}_tie_low]]
  set index 0
  foreach row $rows orient [list $south $north] row_y [list $y [expr {$y + double($row_height) / $dbu}]] {
    set cell_x [expr {round($x * $dbu)}]
    foreach cell $row {
      lassign $cell name tie
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [regsub {_ASAP7_75t_[A-Z]+$} $name {}]]_$index]
      $inst setOrient $orient
      $inst setLocation $cell_x [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      incr index
      switch -glob $name {
        TIEHI* { [$inst findITerm H] connect [dict get $ties high] }
        TIELO* { [$inst findITerm L] connect [dict get $ties low] }
        default {
          foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
              $iterm connect [dict get $ties $tie]
            }
          }
        }
      }
      if {![string match SDF* $name]} {
        lappend untouchable $inst
      }
    }
  }
  lappend untouchable {*}[dict values $ties]
  incr number
}

# Global connection skips dont_touch cells, so the supplies come first.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts "Inserted $number spare groups of $index cells, [um $width] x [um [expr {2 * $row_height}]] um"

# CHECKS AND REPORTS
estimate_parasitics -placement
check_supplies 0
check_constraints spares
report_stage spares
save_stage 4_spares.odb
