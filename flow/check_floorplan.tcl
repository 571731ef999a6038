set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# SETTINGS
# The flow's own settings must keep to the floorplan targets.
result [expr {$::env(UTILIZATION) == 0.52}] "utilization setting $::env(UTILIZATION) is 0.52"
result [expr {$::env(ASPECT) == 1.4}] "aspect setting $::env(ASPECT) is 1.4"
result [expr {$::env(MACRO_CHANNEL) >= 15}] "macro channel setting $::env(MACRO_CHANNEL) um is at least 15 um"
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "top signal layer setting $::env(MAX_ROUTING_LAYER) is M7"
foreach layer [list $::env(PIN_LAYER_HORIZONTAL) $::env(PIN_LAYER_VERTICAL)] {
  result [regexp {^M[1-7]$} $layer] "pin layer setting $layer lies within M1 to M7"
}

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - 52.0) <= 2.0}] [format "floorplan utilization %.1f%% is within 2 points of 52%%" $utilization]
odb::dbDatabase_destroy $floorplan

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 1.4) <= 0.01}] [format "core aspect %.3f is 1.4:1 with the long edges north and south" $aspect]
result [expr {[$core dx] == round($::env(CORE_WIDTH) * $dbu) && [$core dy] == round($::env(CORE_HEIGHT) * $dbu)}] \
  [format "core %.3f x %.3f um is the frozen %s x %s um" [microns [$core dx]] [microns [$core dy]] \
    $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
result [expr {[$core xMin] - [$die xMin] == $margin && [$die xMax] - [$core xMax] == $margin &&
  [$core yMin] - [$die yMin] == $margin && [$die yMax] - [$core yMax] == $margin}] \
  [format "die %.3f x %.3f um leaves the %s um margin on every side" [microns [$die dx]] [microns [$die dy]] \
    $::env(CORE_MARGIN)]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 8}] "[llength $macros] SRAM macros are placed, 8 expected"

proc gap {low high} {
  return [microns [expr {$high - $low}]]
}

proc overlaps {low_a high_a low_b high_b} {
  return [expr {$low_a < $high_b && $low_b < $high_a}]
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  result [expr {$orientation in {R0 MY}}] "$name stands [dict get {R0 N MY FN R180 S MX FS R90 W R270 E MXR90 FW MYR90 FE} $orientation], N or FN"

  # Nearest neighbour or core edge on each side
  set space [dict create \
    west [gap [$core xMin] [$box xMin]] east [gap [$box xMax] [$core xMax]] \
    south [gap [$core yMin] [$box yMin]] north [gap [$box yMax] [$core yMax]]]
  set against {}
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[overlaps [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
      if {[$other_box xMax] <= [$box xMin]} {
        dict set space west [expr {min([dict get $space west], [gap [$other_box xMax] [$box xMin]])}]
      }
      if {[$other_box xMin] >= [$box xMax]} {
        dict set space east [expr {min([dict get $space east], [gap [$box xMax] [$other_box xMin]])}]
      }
    }
    if {[overlaps [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]} {
      if {[$other_box yMax] <= [$box yMin]} {
        dict set space south [expr {min([dict get $space south], [gap [$other_box yMax] [$box yMin]])}]
      }
      if {[$other_box yMin] >= [$box yMax]} {
        dict set space north [expr {min([dict get $space north], [gap [$box yMax] [$other_box yMin]])}]
      }
    }
  }

  # The pins lie on the west edge of an N macro and on the east edge of an FN one.
  set pin_side [expr {$orientation eq "MY" ? "east" : "west"}]
  result [expr {[dict get $space $pin_side] >= 15.0}] \
    [format "%s has a %.2f um channel at its pin edge (%s), at least 15 um" $name [dict get $space $pin_side] $pin_side]
  dict for {side distance} $space {
    result [expr {$distance <= 0.3 || $distance >= 15.0}] \
      [format "%s is flush or at least 15 um clear on its %s side (%.2f um)" $name $side $distance]
  }
}

# PINS
proc edge_of {box} {
  global die
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

set expected_edge {
  fe_ west xbi_ west te_ north eq_ east tc_ east xbo_ east
  ahb_ south clk south hclk south rst_n south hresetn south scan_ south
}
set positions {}
set wrong {}
set signal_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  lappend signal_layers {*}$layers
  set box [$bterm getBBox]
  set edge [edge_of $box]
  set wanted ""
  foreach {prefix side} $expected_edge {
    if {[string match $prefix* $name]} {
      set wanted $side
      break
    }
  }
  if {$edge ne $wanted} {
    lappend wrong "$name on the $edge edge, wanted $wanted"
  }
  dict set positions $name [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
result [expr {![llength $wrong]}] "every pin is on its interface's edge [lrange $wrong 0 4]"
result [expr {[llength $signal_layers] && [lsearch -all -inline -not -regexp $signal_layers {^M[1-7]$}] eq ""}] \
  "signal pins lie on M1 to M7 ([lsort -unique $signal_layers])"
result [expr {[llength $supply_layers] && [lsearch -all -inline -not -regexp $supply_layers {^M[89]$}] eq ""}] \
  "supply pins lie on M8 and M9 ([lsort -unique $supply_layers])"

proc coordinates {pattern axis} {
  set values {}
  dict for {name position} $::positions {
    if {[string match $pattern $name]} {
      lappend values [lindex $position [expr {$axis eq "x" ? 0 : 1}]]
    }
  }
  return $values
}

proc lowest {pattern axis} {
  return [tcl::mathfunc::min {*}[coordinates $pattern $axis]]
}

proc highest {pattern axis} {
  return [tcl::mathfunc::max {*}[coordinates $pattern $axis]]
}

result [expr {[lowest fe_* y] > [highest xbi_* y]}] "front-end pins lie north of the crossing bus on the west edge"
result [expr {[lowest eq_* y] > [highest xbo_* y] && [lowest tc_* y] > [highest xbo_* y]}] \
  "crossing bus pins lie south of the equalizer and timing correction on the east edge"

# Lane j of a bus takes the j-th stretch of its pins, lane 0 to the north on
# the side edges and to the west on the north edge.
foreach {bus axis direction} {fe_data y -1 xbi_data y -1 eq_data y -1 xbo_data y -1 te_smp_data x 1 te_bin_data x 1} {
  set width [llength [coordinates "$bus\\\[*" $axis]]
  set lanes [expr {$width / 32}]
  set ordered 1
  for {set lane 1} {$lane < $lanes} {incr lane} {
    set previous {}
    set current {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend previous [lindex [dict get $positions "$bus\[[expr {32 * ($lane - 1) + $bit}]\]"] [expr {$axis eq "x" ? 0 : 1}]]
      lappend current [lindex [dict get $positions "$bus\[[expr {32 * $lane + $bit}]\]"] [expr {$axis eq "x" ? 0 : 1}]]
    }
    if {$direction > 0} {
      set ordered [expr {$ordered && [tcl::mathfunc::max {*}$previous] < [tcl::mathfunc::min {*}$current]}]
    } else {
      set ordered [expr {$ordered && [tcl::mathfunc::min {*}$previous] > [tcl::mathfunc::max {*}$current]}]
    }
  }
  result [expr {$lanes > 0 && $ordered}] "$bus pins are in lane order ($lanes lanes)"
}

# ROUTING LAYERS
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
result [expr {"M8" in $grid_layers && "M9" in $grid_layers}] "the power grid reaches M8 and M9 ($grid_layers)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [regexp {^M([0-9]+)$} [$layer getName] -> level] && $level > 7} {
      incr high_wires
    }
  }
}
result [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SCAN
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
result [expr {![llength $plain]}] "no flop or latch without scan ([llength $plain] found [lrange $plain 0 2])"
result [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops"

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    } else {
      return ""
    }
  }
  return ""
}

# The flop whose SI a net reaches, through buffers and inverters. Every
# branch is followed, since hold buffers on a chain link share the flop's
# output with the functional logic.
proc next_flop {net {depth 0}} {
  if {$depth > 16} {
    return ""
  }
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend repeaters $inst
    }
  }
  foreach inst $repeaters {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set found [next_flop [$term getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
    set stitched 1
  }
}
if {!$stitched} {
  set loose 0
  foreach inst $scan_flops {
    foreach pin {SI SE} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        incr loose
      }
    }
  }
  result [expr {$loose == 0}] "chains are not stitched yet and every SI and SE is tied low ($loose not)"
} else {
  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? "clk" : "hclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set foreign 0
    while {$net ne "NULL"} {
      set flop [next_flop $net]
      if {$flop eq ""} break
      incr length
      if {[clock_root [$flop findITerm CLK]] ne $domain} {
        incr foreign
      }
      set net [[$flop findITerm QN] getNet]
    }
    incr chained $length
    result [expr {$length > 0 && !$foreign}] "chain $chain has $length flops, all on $domain ($foreign on another clock)"
  }
  result [expr {$chained == [llength $scan_flops]}] "the eight chains hold $chained of [llength $scan_flops] scan flops"
}

# SPARES
# Groups are told apart by the name prefix that the flow gives them.
set expected {}
foreach entry $::env(SPARE_GROUP) {
  if {$entry ne "/"} {
    lappend expected [lindex [split $entry :] 0]
  }
}
set expected [lsort $expected]
set groups {}
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    set spare_area [expr {$spare_area + $size}]
  } else {
    set logic_area [expr {$logic_area + $size}]
  }
}
set incomplete {}
set complete {}
dict for {group cells} $groups {
  if {[lsort [lmap inst $cells {[$inst getMaster] getName}]] eq $expected} {
    lappend complete $group
  } else {
    lappend incomplete $group
  }
}
result [expr {[dict size $groups] > 0 && ![llength $incomplete]}] \
  "[dict size $groups] spare groups, each of the [llength $expected] cells of SPARE_GROUP ([llength $incomplete] not: [lrange $incomplete 0 4])"
lassign $::env(SPARE_AREA_PERCENT) low_percent high_percent
set percent [expr {100.0 * $spare_area / max($logic_area, 1)}]
result [expr {$percent >= $low_percent && $percent <= $high_percent}] \
  [format "spares take %.1f um2, %.2f%% of the %.1f um2 of other cells, within %s%% to %s%%" \
    $spare_area $percent $logic_area $low_percent $high_percent]

# Reach is the Manhattan distance from a register's centre to the farthest
# cell centre of a complete group.
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spans {}
foreach group $complete {
  set xs {}
  set ys {}
  foreach inst [dict get $groups $group] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set worst 0.0
set worst_register ""
set registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] ||
      [string match spare_* [$inst getName]]} continue
  incr registers
  lassign [centre $inst] x y
  set best 1e9
  foreach span $spans {
    lassign $span x0 x1 y0 y1
    set reach [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    set best [expr {min($best, $reach)}]
  }
  if {$best > $worst} {
    set worst $best
    set worst_register [$inst getName]
  }
}
result [expr {$registers > 0 && $worst <= $::env(SPARE_REACH)}] \
  [format "every one of %d registers lies within %s um of a complete spare group (worst %.2f um, %s)" \
    $registers $::env(SPARE_REACH) $worst $worst_register]

# ECO MAPPING
# On a metal-only change's database, the spares that its mapping table
# (ECO_MAPPING) names are held to the table, and the others to the rules
# below. A bus bit may be named as the RTL writes it.
set table {}
if {[info exists ::env(ECO_MAPPING)] && $::env(ECO_MAPPING) ne ""} {
  set channel [open $::env(ECO_MAPPING)]
  set header {}
  set unread {}
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trimright $line \r]
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
    set fields [lmap field [split $line \t] {string trim $field}]
    if {![llength $header]} {
      set header $fields
    } elseif {[llength $fields] != 5 || [dict exists $table [lindex $fields 1]]} {
      lappend unread $number
    } else {
      lassign $fields gate name cell pins clock
      dict set table $name [list $cell [lsearch -all -inline -not -exact [split $pins " "] ""] $clock]
    }
  }
  close $channel
  result [expr {$header eq {gate instance cell pins clock} && [dict size $table] && ![llength $unread]}] \
    "[file tail $::env(ECO_MAPPING)] maps [dict size $table] spares ([llength $unread] lines unread: [lrange $unread 0 4])"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc tied_within {iterm group} {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]] &&
    [string match spare_g${group}_* [[$driver getInst] getName]]}]
}

# Every spare input but the flop's clock hangs on a tie cell of its own
# group, the flop's clock on clk, every other output is open, and every spare
# stays FIRM where it was put.
set loose {}
set unfixed {}
set used {}
dict for {group cells} $groups {
  foreach inst $cells {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend unfixed [$inst getName]
    }
    if {[dict exists $table [$inst getName]]} {
      lappend used $inst
      continue
    }
    set tie [string match TIE* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        if {[clock_root $iterm] ne "clk"} {
          lappend loose [$iterm getName]
        }
      } elseif {[$iterm isInputSignal]} {
        if {![tied_within $iterm $group]} {
          lappend loose [$iterm getName]
        }
      } elseif {$net ne "NULL" && !$tie} {
        lappend loose [$iterm getName]
      } elseif {$tie && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![string match spare_g${group}_* [[$load getInst] getName]]} {
            lappend loose [$load getName]
          }
        }
      }
    }
  }
}
set unused [expr {[dict size $table] ? "unused " : ""}]
result [expr {![llength $loose]}] "every ${unused}spare input is tied within its group or clocked from clk, and every ${unused}spare output is open ([llength $loose] not: [lrange $loose 0 4])"
result [expr {![llength $unfixed]}] "every spare is FIRM ([llength $unfixed] not: [lrange $unfixed 0 4])"

# USED SPARES
# Each listed pin is on its table net and every other input on its group's
# tie. A flop's clock is on the table's net, or on clk where the table gives
# none, and its scan pins stay tied, so that it is on no chain.
if {[dict size $table]} {
  set departed {}
  dict for {name entry} $table {
    if {[lsearch -exact [lmap inst $used {$inst getName}] $name] < 0} {
      lappend departed "$name is no spare of this database"
    }
  }
  foreach inst $used {
    set name [$inst getName]
    regexp {^spare_g([0-9]+)_} $name -> group
    lassign [dict get $table $name] cell pins clock
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
      lappend departed "$name is a $master, the table says $cell"
    }
    set listed {}
    foreach pair $pins {
      if {[regexp {^([^=]+)=(.+)$} $pair -> pin net_name]} {
        dict set listed $pin $net_name
      } else {
        lappend departed "$name has the unread pin '$pair'"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {[string match SDF* $master] && $pin in {SE SI}} {
        if {![tied_within $iterm $group]} {
          lappend departed "$name/$pin is on $net_name, not tied within group $group"
        }
      } elseif {[dict exists $listed $pin]} {
        if {$net eq "NULL" || $net ne [find_net [dict get $listed $pin]]} {
          lappend departed "$name/$pin is on $net_name, the table says [dict get $listed $pin]"
        }
      } elseif {$pin eq "CLK" && $clock ne "-"} {
        if {$net eq "NULL" || $net ne [find_net $clock]} {
          lappend departed "$name/CLK is on $net_name, the table's clock is $clock"
        } elseif {[clock_root $iterm] ni {clk hclk}} {
          lappend departed "$name/CLK is on $net_name, which no clock port reaches"
        }
      } elseif {$pin eq "CLK"} {
        if {[clock_root $iterm] ne "clk"} {
          lappend departed "$name/CLK is on $net_name, not clocked from clk"
        }
      } elseif {[$iterm isInputSignal]} {
        if {![tied_within $iterm $group]} {
          lappend departed "$name/$pin is on $net_name, not tied within group $group"
        }
      } elseif {$net ne "NULL"} {
        lappend departed "$name/$pin drives $net_name, which the table does not list"
      }
    }
    if {[string match SDF* $master]} {
      set output [[$inst findITerm QN] getNet]
      if {$output ne "NULL" && [next_flop $output] ne ""} {
        lappend departed "$name is on a scan chain, ahead of [[next_flop $output] getName]"
      }
    }
  }
  result [expr {![llength $departed]}] \
    "the [llength $used] spares that [file tail $::env(ECO_MAPPING)] uses match it ([llength $departed] not: [lrange $departed 0 4])"
}

# The same spares, masters and places as where the flow put them
if {[info exists ::env(SPARE_START_DB)]} {
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(SPARE_START_DB)
  set placed {}
  foreach inst [[[$start getChip] getBlock] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  odb::dbDatabase_destroy $start
  set changed {}
  set now {}
  dict for {group cells} $groups {
    foreach inst $cells {
      dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach name [lsort -unique [concat [dict keys $placed] [dict keys $now]]] {
    if {![dict exists $placed $name] || ![dict exists $now $name] || [dict get $placed $name] ne [dict get $now $name]} {
      lappend changed $name
    }
  }
  result [expr {[dict size $placed] > 0 && ![llength $changed]}] \
    "the [dict size $placed] spares of [file tail $::env(SPARE_START_DB)] keep their masters, places and orientations ([llength $changed] not: [lrange $changed 0 4])"
}

puts "$failures failed"
if {$failures} {
  exit 1
}
