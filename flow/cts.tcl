source [file join [file dirname [info script]] common.tcl]

load_stage 7_stitch.odb
source $platform/setRC.tcl
# The platform's clock wire estimate is an average over layers. The tree is
# routed on M5 and above, so it is estimated with M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# CLOCK GATE CLONES
# Each clock gate is cloned until every copy drives one cluster of registers
# directly. Its registers are halved along the longer side of their box until
# each part is small enough in count and span. The gates then sit at the
# leaves of one tree with the ungated registers. A gated subtree below them
# delayed every gated register by two buffer levels in release 1.1, and its
# enables had that much less time.
proc split_loads {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::cluster && max($width, $height) <= $::diameter} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {[llength $loads] / 2}]
  concat [split_loads [lrange $sorted 0 $cut-1]] [split_loads [lrange $sorted $cut end]]
}

proc gate_master {loads} {
  foreach {limit size} $::env(CLOCK_GATE_SIZES) {
    if {$loads <= $limit} break
  }
  return [[ord::get_db] findMaster "ICGx${size}_ASAP7_75t_$::env(CLOCK_GATE_THRESHOLD)"]
}

set cluster $::env(CLOCK_GATE_CLUSTER)
set diameter [expr {$::env(CLOCK_GATE_DIAMETER) * [$block getDbUnitsPerMicron]}]
set clones 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set loads {}
  set registers 1
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
      set registers 0
    }
    lassign [$load getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {!$registers} continue
  incr gates
  set groups [split_loads $loads]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set gate $inst
      set net $gclk
      $gate swapMaster [gate_master [llength $group]]
    } else {
      set gate [odb::dbInst_create $block [gate_master [llength $group]] "[$inst getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      incr clones
    }
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign $load iterm load_x load_y
      if {$index > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $gate setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "Clock gate clones: $clones added to $gates gates, at most $cluster registers within $::env(CLOCK_GATE_DIAMETER) um each"
global_connect
detailed_placement

# SPARE FLOPS OFF THE TREE
# The spare flops are off the clock while the tree is built and balanced.
# On it, in run 18, they formed short branches of their own, which the
# branch balancing padded to the mean arrival: 26 delay buffers and 12 tree
# buffers more than release 1.2, 0.36 mW at TT for registers that hold
# nothing. They are hung on the nearest leaf afterwards (below).
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    [$inst findITerm CLK] disconnect
    lappend spare_flops $inst
  }
}
puts "Spare flops off the clock during the tree build: [llength $spare_flops]"

# CLOCK TREES
# Only the two clock ports get a tree, so the gates' own nets stay unbuffered.
# Each SRAM clock pin hangs alone behind its own clock gate, so the SRAMs sit
# on the register tree and no separate macro tree is built. The builder's own
# latency balancer is left out: it padded every branch with delay buffers
# until the flops sat at 450 ps at the slow corner, 100 ps past the latest
# branch, which then needed no padding at all.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -no_insertion_delay \
  -clk_nets {clk hclk}

# SRAM CLOCK GATES
# Each SRAM clock pin is alone behind its gate, which the tree builder leaves
# unbuffered, and the RTL's ICGx1 drove it with a 0.38 to 0.49 ns edge against
# the 0.32 ns limit. Those gates take a larger size.
set sram_gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isBlock]} {
    $inst swapMaster $sram_gate_master
    lappend sram_gates $inst
  }
}

# The SRAMs take their clock some levels up the register tree. Their inputs
# need 50 ps of hold, and their outputs, 218 ps after the clock, have time to
# spare into the registers that they feed.
foreach gate $sram_gates {
  set clock [$gate findITerm CLK]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set driver ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    $clock disconnect
    $clock connect $upper
    lassign [$driver getLocation] x y
    $gate setLocation $x $y
  }
  puts "[$gate getName] moved up $level clock tree levels"
}

# BRANCH BALANCING
# Each branch root, a clock gate's output or a net that feeds only ungated
# registers, gets a chain of delay buffers that brings the mean arrival of its
# registers as near as whole buffers allow to the mean of all registers. Later
# branches stay as they are. Ungated registers that share a leaf net with a
# clock gate are moved behind a chain of their own.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [dict get [::clock_arrival::latencies] clk]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock nets from a pin's net up to the port, and the nearest clock gate
proc clock_path {net} {
  set path {}
  set gate ""
  while {$net ne "NULL"} {
    lappend path $net
    set driver [clock_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[lindex [lmap term [$cell getITerms] {
        expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
      }] 0] getNet]
    }
  }
  return [list $path $gate]
}

# Each net's cone holds the branches below it. The SRAM clocks stay early,
# which their read paths and their inputs' hold need, but they mark the cones
# too, so that no branch root lies above an SRAM clock gate.
set branch_of {}
set cone {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    foreach net [lindex [clock_path $net] 0] {
      dict set cone [$net getName] "sram [$inst getName]" 1
    }
  }
}
dict for {pin corners} $latencies {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lassign [clock_path [[sta::sta_to_db_pin $pin] getNet]] path gate
  set group [expr {$gate eq "" ? "ungated" : $gate}]
  foreach net $path {
    dict set cone [$net getName] $group 1
  }
  dict set branch_of $pin [list $group $path [dict get $corners slow]]
}

# Branch roots: the highest net on a register's path whose cone holds its group alone
set roots {}
set root_pins {}
dict for {pin entry} $branch_of {
  lassign $entry group path time
  set root ""
  foreach net $path {
    if {[dict size [dict get $cone [$net getName]]] == 1} {
      set root $net
    } else {
      break
    }
  }
  # A leaf net shared with a clock gate: the group's pins on it form the root
  if {$root eq ""} {
    set root_name "[[lindex $path 0] getName]|$group"
    dict lappend root_pins $root_name $pin
  } else {
    set root_name [$root getName]
  }
  dict lappend roots $root_name $time
}

set total 0.0
set count 0
dict for {name times} $roots {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set root_mean $name $mean
  set total [expr {$total + [tcl::mathop::+ {*}$times]}]
  incr count [llength $times]
}
set target [expr {$total / $count}]
puts [format "%d branch roots, mean register arrival %.1f ps at the slow corner" [dict size $roots] [expr {$target * 1e12}]]

# Chains of the delay buffer, whose delay at the slow corner is the step
set buffer_cell $::env(CLOCK_DELAY_BUFFER)
set step [expr {$::env(CLOCK_DELAY_STEP) * 1e-12}]
set inserted 0
dict for {name mean} $root_mean {
  set count [expr {int(round(($target - $mean) / $step))}]
  if {$count <= 0} continue
  lassign [split $name |] net_name
  set net [$block findNet $net_name]
  set driver [clock_driver $net]
  if {$driver eq ""} {
    error "branch root $net_name has no driving cell"
  }
  set box [[$driver getInst] getBBox]
  set location [list [expr {double([$box xMin]) / 1000}] [expr {double([$box yMin]) / 1000}]]
  # Each buffer goes between the previous one and the loads, found from one
  # load pin. A chain for a clock gate's branch goes ahead of the gate, so
  # that the gate's clock comes later and its enable gains the chain's delay.
  set gate [$driver getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    dict set root_pins $name [get_pins "[$gate getName]/CLK"]
  }
  if {[dict exists $root_pins $name]} {
    set pins [dict get $root_pins $name]
    set probe [sta::sta_to_db_pin [lindex $pins 0]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name "clock_delay_${inserted}" -net_name "clock_delay_${inserted}"
    incr inserted
    incr count -1
  } else {
    set probe [lindex [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$probe getNet] getName]] -location $location \
      -buffer_name "clock_delay_${inserted}" -net_name "clock_delay_${inserted}"
    incr inserted
  }
}
puts "Branch balancing inserted $inserted delay buffers"
detailed_placement

# SPARE FLOPS ON THE NEAREST LEAF
# Each spare flop's clock pin joins the nearest leaf net of clk, gated or
# not, that already clocks registers, so that the spare arrives with the
# registers around it. This is the connection that a metal-only change would
# make to clock a spare flop, here made once so that no clock pin floats.
# Ungated leaves alone were 44 and left a spare flop 78.5 um from the
# nearest. Any net of the tree above the gates served in run 20, but put spare
# flops up to 108 ps ahead of every register at SS, which the block's timing
# model then gave as its shortest clock tree path. The distance is to the
# nearest pin of the leaf, driver or load.
set clock_port_net [[$block findBTerm clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL" || [dict exists $leaves [$net getName]]} continue
  if {[lindex [lindex [clock_path $net] 0] end] ne $clock_port_net} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  dict set leaves [$net getName] $points
}
if {[llength $spare_flops] && ![dict size $leaves]} {
  error "no leaf of clk for the spare flops"
}
set farthest 0
foreach inst $spare_flops {
  set clock [$inst findITerm CLK]
  lassign [$clock getAvgXY] found spare_x spare_y
  if {!$found} {
    error "spare flop [$inst getName] has no clock pin shape"
  }
  set best ""
  dict for {name points} $leaves {
    foreach {x y} $points {
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  $clock connect [$block findNet $best]
  set farthest [expr {max($farthest, $best_distance)}]
}
puts [format "Spare flops on the nearest leaf of clk: %d, of %d leaves, farthest %.2f um from a pin of its leaf" \
  [llength $spare_flops] [dict size $leaves] [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]

# SCAN ORDER ON THE BUILT TREE
source [file join [file dirname [info script]] restitch.tcl]
restitch_by_leaf

# PORT BUDGETS ON THE BUILT TREE
# The SDC measures port delays from the registers' mean clock arrival, which
# exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# SETUP AND HOLD AT BOTH CORNERS
repair_setup_hold
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect

# CHECKS AND REPORTS
estimate_parasitics -placement
tee -quiet -file $reports/cts_skew.rpt {report_clock_skew -setup -digits 1}
tee -quiet -append -file $reports/cts_skew.rpt {report_clock_skew -hold -digits 1}
tee -quiet -append -file $reports/cts_skew.rpt {report_clock_latency -clock clk -digits 1}
check_supplies
check_constraints cts
report_stage cts

# CLOCK ROUTING RULES
# The tree's nets get double spacing on every layer. Where they meet a cell
# pin, the router tapers them, but it ignores that when it reads the routing
# back, so the post-route ECO saw hundreds of spacing markers at the pins.
# The rules keep the LEF width and spacing on the pin layers and the one above.
source [file join [file dirname [info script]] clock_rules.tcl]
clock_rules_fix

save_stage 8_cts.odb
