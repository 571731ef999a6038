source [file join [file dirname [info script]] common.tcl]

load_stage 6_dplace.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ASAP7's scan flop SDFHx* has only QN, so every link from QN to the next SI
# inverts, and a chain shifts its pattern out inverted after an odd number of
# flops. Scan patterns must allow for this.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through repeaters and clock gates.
proc clock_port {iterm} {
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

# The flop or port whose output reaches a pin through repeaters alone.
proc source_of {iterm} {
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
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set iterm [input_of $inst]
  }
}

# The flops whose D a net reaches through repeaters, and whether anything else loads it.
proc flop_loads {net} {
  set flops {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[is_repeater $inst]} {
      lassign [flop_loads [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]] more more_other
      lappend flops {*}$more
      incr other $more_other
    } else {
      incr other
    }
  }
  return [list $flops $other]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set scan_flops {}
set domain {}
# Spare flops stay off the chains.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk hclk}} {
    error "[$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  lappend scan_flops $inst
  dict set domain $inst $port
}

# SYNCHRONIZERS
# A first stage samples a flop of the other clock or the asynchronous reset.
# Its second stage follows it directly in the chain, so that the first stage's
# QN still feeds only its second stage, and no chain ends on a first stage.
set asynchronous_inputs {rst_n}
set second_stage {}
foreach inst $scan_flops {
  lassign [source_of [$inst findITerm D]] kind from
  if {$kind eq "port" && $from in $asynchronous_inputs ||
      $kind eq "flop" && [dict get $domain $from] ne [dict get $domain $inst]} {
    lassign [flop_loads [[$inst findITerm QN] getNet]] loads other
    if {[llength $loads] != 1 || $other} {
      error "synchronizer stage [$inst getName] feeds [llength $loads] flops and $other other pins"
    }
    set next [lindex $loads 0]
    if {[dict get $domain $next] ne [dict get $domain $inst]} {
      error "synchronizer stages [$inst getName] and [$next getName] are on different clocks"
    }
    dict set second_stage $inst $next
  }
}
puts "[dict size $second_stage] synchronizer first stages: [lmap inst [dict keys $second_stage] {$inst getName}]"

# CHAIN UNITS
# A unit is one flop, or a synchronizer's two stages, placed where its first
# flop lies, and tagged with the clock net of that flop.
set paired [dict values $second_stage]
set units {clk {} hclk {}}
foreach inst $scan_flops {
  if {$inst in $paired} continue
  set flops [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend flops [dict get $second_stage $inst]
  }
  dict lappend units [dict get $domain $inst] [list {*}[center $inst] $flops [[[$inst findITerm CLK] getNet] getName]]
}

# Units in a strip run north along its western half and back south along its
# eastern half, in bands of about eight, in alternating directions within a
# band, so that each chain starts and ends at the south edge next to the scan
# pins.
proc serpentine {units northward} {
  if {![llength $units]} {
    return {}
  }
  set ys [lmap unit $units {lindex $unit 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set bands [expr {max(1, [llength $units] / 8)}]
  set band_height [expr {max(1.0, double($high - $low + 1) / $bands)}]
  set keyed {}
  foreach unit $units {
    set band [expr {int(([lindex $unit 1] - $low) / $band_height)}]
    if {!$northward} {
      set band [expr {$bands - $band}]
    }
    set x [lindex $unit 0]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Within each half, the flops of one clock gate follow each other, gate by
# gate in the direction of travel. A link inside one gated branch shares most
# of its clock path, which leaves the shift paths far less hold to repair than
# links between branches.
proc half_order {units northward} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set keyed {}
  dict for {net members} $groups {
    set y [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 1}]] / double([llength $members])}]
    lappend keyed [list [expr {$northward ? $y : -$y}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[serpentine [lindex $entry 1] $northward]
  }
  return $order
}

proc strip_order {units} {
  set sorted [lsort -integer -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  return [concat [half_order [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [half_order [lrange $sorted $half end] 0]]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Chains 0 to 6 take clk's units in strips of equal flop count from west to
# east, and chain 7 takes every hclk unit.
set core_chains 7
set core_units [lsort -integer -index 0 [dict get $units clk]]
set total [flop_count $core_units]
set chains {}
set strip {}
set chain 0
set counted 0
foreach unit $core_units {
  lappend strip $unit
  incr counted [llength [lindex $unit 2]]
  if {$chain < $core_chains - 1 && $counted >= round(double($total) * ($chain + 1) / $core_chains)} {
    lappend chains [strip_order $strip]
    set strip {}
    incr chain
  }
}
lappend chains [strip_order $strip]
lappend chains [strip_order [dict get $units hclk]]

# STITCHING
set enable_pins {}
set buffer_master [$db findMaster [lindex $::env(FEED_BUFFER) 0]]
set scan_en [[$block findBTerm scan_en] getNet]
set ties [lmap inst [$block getInsts] {expr {[string match scan_tie_* [$inst getName]] ? $inst : [continue]}}]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  # Scan input buffer beside its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lassign [center $port] x y
  $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED

  set length 0
  foreach unit [lindex $chains $chain] {
    foreach flop [lindex $unit 2] {
      foreach pin {SI SE} {
        [$flop findITerm $pin] disconnect
      }
      [$flop findITerm SI] connect $net
      lappend enable_pins [$flop findITerm SE]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
        [$flop findITerm QN] connect $net
      }
      incr length
    }
  }

  # Scan output through an AND with scan_en, then the buffer that drove the
  # tied-low port. Most chains end on datapath flops without reset, and the
  # gate holds scan_out low in functional mode, as the RTL ties it.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set out_buffer [$driver getInst]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $gated_net
  lassign [center $out_buffer] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set old_net [[input_of $out_buffer] getNet]
  [input_of $out_buffer] disconnect
  [input_of $out_buffer] connect $gated_net
  if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
    odb::dbNet_destroy $old_net
  }
  puts "chain $chain: [dict get {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 hclk} $chain], $length flops"
}

# TEMPORARY TIES
foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      error "tie [$tie getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $tie
}
puts "Removed [llength $ties] temporary tie cells"

# Buffers left without a load on the old tied-low scan outputs. The spare
# buffers have none by design.
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    puts "Removing unloaded buffer [$inst getName]"
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

# SCAN ENABLE TREE
# repair_design strings a high-fanout net into a chain of buffers, which put
# the scan enable 900 ps late at the far end. The enable gets a tree of its
# own instead: one buffer for each run of neighbouring flops in chain order,
# and one buffer above each run of those.
proc fan_out {loads size master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name "${prefix}_[llength $inputs]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [center [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set leaf_inputs [fan_out $enable_pins 24 [$db findMaster BUFx4_ASAP7_75t_R] scan_enable_leaf]
set branch_inputs [fan_out $leaf_inputs 12 [$db findMaster BUFx8_ASAP7_75t_R] scan_enable_branch]
foreach iterm $branch_inputs {
  $iterm connect $scan_en
}
puts "Scan enable tree: [llength $branch_inputs] branch and [llength $leaf_inputs] leaf buffers"

# CLOCK GATE TEST ENABLES
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[source_of [$inst findITerm SE]] ne {port scan_en}} {
    error "clock gate [$inst getName] takes SE from [source_of [$inst findITerm SE]], not scan_en"
  }
}

# REPAIR AND LEGALIZATION
# The scan enable now loads every flop, and the links to the scan pins run
# across the block.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect

# CHECKS AND REPORTS
estimate_parasitics -placement
check_supplies
check_constraints stitch
report_stage stitch
save_stage 7_stitch.odb
