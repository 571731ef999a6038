namespace eval restitch {}

proc restitch::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc restitch::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc restitch::input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc restitch::is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc restitch::is_scan_flop {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc restitch::load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The clock port behind a clock pin, through the tree's buffers and clock gates
proc restitch::clock_port {iterm} {
  while 1 {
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [input_of $inst]
    } else {
      return ""
    }
  }
}

# The flop or port whose output reaches a pin through repeaters alone
proc restitch::source_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set iterm [input_of $inst]
  }
}

# The SI pins that a net reaches through repeaters, each with the repeaters
# on its way, nearest the net first
proc restitch::scan_loads {net} {
  set found {}
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net path
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $inst $path]
        }
      } elseif {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [concat $path [list $inst]]]
        }
      }
    }
  }
  return $found
}

# The pins beyond a net's repeaters
proc restitch::end_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_of $inst] ne "" && [[output_of $inst] getNet] ne "NULL"} {
      lappend loads {*}[end_loads [[output_of $inst] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc restitch::pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Links between flops whose clock pins are on different nets, and the
# Manhattan length of every flop-to-flop link in microns
proc restitch::link_figures {flops} {
  set crossing 0
  set length 0
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr crossing
      }
      lassign [pin_location [$previous findITerm QN]] x0 y0
      lassign [pin_location [$flop findITerm SI]] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $flop
  }
  return [list $crossing [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# The chain from its scan input, flop by flop, with the repeaters on the link
# into each flop
proc restitch::trace {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set links {}
  while 1 {
    set loads [scan_loads $net]
    if {![llength $loads]} break
    if {[llength $loads] > 1} {
      error "chain $chain forks after [llength $flops] flops into [llength $loads] SI pins"
    }
    lassign [lindex $loads 0] flop path
    if {[dict exists $links $flop]} {
      error "chain $chain loops back to [$flop getName]"
    }
    lappend flops $flop
    dict set links $flop $path
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {![llength $flops]} {
    error "chain $chain reaches no scan flop from scan_in\[$chain\]"
  }

  # The scan output must lead back to the same last flop through its gate
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set last ""
  while {$out_net ne "NULL"} {
    set driver [driver_of $out_net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      set last $inst
      break
    }
    if {[is_repeater $inst]} {
      set out_net [[input_of $inst] getNet]
    } elseif {[string match AND2* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$last ne [lindex $flops end]} {
    error "chain $chain ends on [[lindex $flops end] getName] from scan_in, but scan_out\[$chain\] comes from [expr {$last eq "" ? "no flop" : [$last getName]}]"
  }
  return [list $flops $links]
}

proc restitch::center {unit} {
  set x 0
  set y 0
  foreach flop $unit {
    set box [$flop getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]]
}

proc restitch::span {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A short open path through a group's units from a given point: nearest
# neighbour first, then segment reversals while any shortens it
proc restitch::tour {units from} {
  set points {}
  set left {}
  foreach unit $units {
    lappend left $unit
    dict set points $unit [center $unit]
  }
  set path {}
  set here $from
  while {[llength $left]} {
    set best 0
    set best_span ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      set span [span $here [dict get $points [lindex $left $i]]]
      if {$best_span eq "" || $span < $best_span} {
        set best $i
        set best_span $span
      }
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $unit
    set here [dict get $points $unit]
  }

  set xy [concat [list $from] [lmap unit $path {dict get $points $unit}]]
  set count [llength $xy]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before [span [lindex $xy [expr {$i - 1}]] [lindex $xy $i]]
        set after [span [lindex $xy [expr {$i - 1}]] [lindex $xy $j]]
        if {$j + 1 < $count} {
          incr before [span [lindex $xy $j] [lindex $xy [expr {$j + 1}]]]
          incr after [span [lindex $xy $i] [lindex $xy [expr {$j + 1}]]]
        }
        if {$after < $before} {
          set xy [concat [lrange $xy 0 [expr {$i - 1}]] [lreverse [lrange $xy $i $j]] [lrange $xy [expr {$j + 1}] end]]
          set path [concat [lrange $path 0 [expr {$i - 2}]] [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]] \
            [lrange $path $j end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# The clock nets from the port down to a net, through buffers and clock gates
proc restitch::clock_nets {net} {
  set nets {}
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    if {[llength [$net getBTerms]]} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[input_of $inst] getNet]
    } else {
      break
    }
  }
  return $nets
}

# Groups ordered branch by branch down the clock tree, so that neighbours
# share as much of their clock path as the tree allows. Hold on a link
# between leaves is derated on both sides below their common net, so a link
# between sibling leaves loses far less than one between distant branches.
# The branches below one net go in order of their groups' mean key.
proc restitch::arrange {groups paths keys depth} {
  if {[llength $groups] < 2} {
    return $groups
  }
  set branches {}
  foreach group $groups {
    set path [dict get $paths $group]
    dict lappend branches [lindex $path [expr {min($depth, [llength $path] - 1)}]] $group
  }
  if {[dict size $branches] == 1} {
    return [arrange $groups $paths $keys [expr {$depth + 1}]]
  }
  set keyed {}
  dict for {branch members} $branches {
    set keys_in [lmap group $members {lindex [dict get $keys $group] 0}]
    set counts [lmap group $members {lindex [dict get $keys $group] 1}]
    if {-1 in $keys_in} {
      set key -1
    } elseif {"Inf" in $keys_in} {
      set key Inf
    } else {
      set key [expr {[tcl::mathop::+ {*}[lmap k $keys_in n $counts {expr {$k * $n}}]] / max(1, [tcl::mathop::+ {*}$counts])}]
    }
    lappend keyed [list $key $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[arrange [lindex $entry 1] $paths $keys [expr {$depth + 1}]]
  }
  return $order
}

# Leaf groups follow each other down the clock tree, in order of their mean
# position in the present chain among the branches of one buffer or gate.
# Each group runs as a short path from the end of the one before. The
# chain's first and last units keep their places, so that the chain still
# starts and ends next to its scan pins.
proc restitch::order {units leaf_of} {
  set count [llength $units]
  if {$count < 3} {
    return $units
  }
  set first [lindex $units 0]
  set last [lindex $units end]
  set first_group [dict get $leaf_of [lindex $first 0]]
  set last_group [dict get $leaf_of [lindex $last 0]]
  set groups {}
  set index 0
  foreach unit $units {
    if {$unit ne $first && $unit ne $last} {
      dict lappend groups [dict get $leaf_of [lindex $unit 0]] [list $index $unit]
    }
    incr index
  }
  foreach leaf [list $first_group $last_group] {
    if {![dict exists $groups $leaf]} {
      dict set groups $leaf {}
    }
  }
  set keys {}
  set paths {}
  set block [ord::get_db_block]
  dict for {leaf members} $groups {
    if {$leaf eq $first_group} {
      set key -1
    } elseif {$leaf eq $last_group} {
      set key Inf
    } else {
      set key [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    }
    dict set keys $leaf [list $key [llength $members]]
    dict set paths $leaf [lmap net [clock_nets [$block findNet $leaf]] {$net getName}]
  }

  # The last group is laid from the last unit backwards, so that it ends there.
  set arranged [arrange [dict keys $groups] $paths $keys 0]
  set arranged [concat [list $first_group] [lsearch -all -inline -not -exact $arranged $first_group]]
  if {$last_group ne $first_group} {
    set arranged [concat [lsearch -all -inline -not -exact $arranged $last_group] [list $last_group]]
  }
  set order [list $first]
  foreach leaf $arranged {
    set members [lmap member [dict get $groups $leaf] {lindex $member 1}]
    if {![llength $members]} continue
    if {$leaf eq $last_group && $leaf ne $first_group} {
      lappend order {*}[lreverse [tour $members [center $last]]]
    } else {
      lappend order {*}[tour $members [center [lindex $order end]]]
    }
  }
  lappend order $last
  return $order
}

# SCAN CHAINS BY CLOCK LEAF
# Reorders the flops of each chain so that the flops on one clock leaf net
# follow each other, because a link between two leaves carries their
# difference in arrival with almost no logic delay to cover it. Chain
# membership, the flops next to the scan pins and the synchronizer pairs stay
# as they are. The repeaters on the old links are removed, so run this before
# any hold repair.
proc restitch_by_leaf {} {
  set block [ord::get_db_block]
  set chains 8

  # PRESENT CHAINS
  set present {}
  set links {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[restitch::is_scan_flop $inst]} {
      incr scan_flops
    }
  }
  set chained 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [restitch::trace $chain] flops chain_links
    lappend present $flops
    set links [dict merge $links $chain_links]
    incr chained [llength $flops]
  }
  if {$chained != $scan_flops} {
    error "the chains hold $chained of $scan_flops scan flops"
  }

  # SYNCHRONIZERS
  # A first stage samples the asynchronous reset or a flop of the other
  # clock. Its QN must feed only its second stage, so the pair stays one unit.
  set domain {}
  foreach flops $present {
    foreach flop $flops {
      dict set domain $flop [restitch::clock_port [$flop findITerm CLK]]
    }
  }
  set second_stage {}
  foreach flops $present {
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set flop [lindex $flops $position]
      lassign [restitch::source_of [$flop findITerm D]] kind from
      if {!($kind eq "port" && $from eq "rst_n" ||
            $kind eq "flop" && [dict get $domain $from] ne [dict get $domain $flop])} continue
      set next [lindex $flops [expr {$position + 1}]]
      if {$next eq "" || [restitch::source_of [$next findITerm D]] ne [list flop $flop]} {
        error "synchronizer stage [$flop getName] is not followed in its chain by the flop that it feeds"
      }
      dict set second_stage $flop $next
    }
  }

  # NEW ORDER
  set leaf_of {}
  foreach flops $present {
    foreach flop $flops {
      dict set leaf_of $flop [[[$flop findITerm CLK] getNet] getName]
    }
  }
  set orders {}
  foreach flops $present {
    set units {}
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set flop [lindex $flops $position]
      if {[dict exists $second_stage $flop]} {
        lappend units [list $flop [dict get $second_stage $flop]]
        incr position
      } else {
        lappend units [list $flop]
      }
    }
    lappend orders [concat {*}[restitch::order $units $leaf_of]]
  }

  # REWIRING
  # Every SI but the first of each chain leaves its old link, and the
  # repeaters that this leaves without a load are removed with their nets.
  # Repeaters that still drive other pins stay.
  set removed 0
  foreach flops $present {
    foreach flop [lrange $flops 1 end] {
      [$flop findITerm SI] disconnect
      foreach repeater [lreverse [dict get $links $flop]] {
        set net [[restitch::output_of $repeater] getNet]
        if {[restitch::load_count $net]} break
        odb::dbNet_destroy $net
        odb::dbInst_destroy $repeater
        incr removed
      }
    }
  }
  foreach flops $orders {
    set previous ""
    foreach flop $flops {
      if {$previous ne ""} {
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$previous getName]_scan_out"]
          [$previous findITerm QN] connect $net
        }
        [$flop findITerm SI] connect $net
      }
      set previous $flop
    }
  }

  # CHECKS AND SUMMARY
  set totals {0 0 0.0 0.0}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [restitch::trace $chain] flops
    if {$flops ne [lindex $orders $chain]} {
      error "chain $chain does not trace back in its new order"
    }
    lassign [restitch::link_figures [lindex $present $chain]] crossing_before length_before
    lassign [restitch::link_figures $flops] crossing_after length_after
    puts [format "chain %d: %d flops, %d leaf nets, links across leaf nets %d -> %d, link length %.0f -> %.0f um" \
      $chain [llength $flops] [llength [lsort -unique [lmap flop $flops {dict get $leaf_of $flop}]]] \
      $crossing_before $crossing_after $length_before $length_after]
    set totals [lmap total $totals figure [list $crossing_before $crossing_after $length_before $length_after] {
      expr {$total + $figure}
    }]
  }
  dict for {first second} $second_stage {
    set loads [lmap iterm [restitch::end_loads [[$first findITerm QN] getNet]] {$iterm getInst}]
    if {[lsort -unique $loads] ne [list $second]} {
      error "synchronizer stage [$first getName] feeds more than [$second getName]"
    }
  }
  puts [format "Restitched %d scan flops by clock leaf: links across leaf nets %d -> %d, link length %.0f -> %.0f um, %d link repeaters removed, %d synchronizer pairs kept" \
    $chained {*}$totals $removed [dict size $second_stage]]
}
