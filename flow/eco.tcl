source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_db $result/10_droute.odb
if {![grt::have_routes]} {
  error "10_droute.odb holds no global routes"
}
set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
set setup_margin $::env(SETUP_ECO_MARGIN)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# PARASITICS
# Extraction rewrites every wire in order and drops the router's patches
# (62,000 on run 5), so it runs on copies and the routed wires go back after.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

proc extract_routed {spef} {
  set routed {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $wire detach
    [odb::dbWire_create $net] append $wire
    lappend routed $net $wire
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach {net wire} $routed {
    $net destroyParasitics
    $wire attach $net
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The port budgets are measured from the registers' clock arrival, so the
# constraints are read once the extracted clock tree is timed, as sign-off does.
extract_routed $result/11_eco_before.spef
read_constraints

# TIMING BEFORE
proc hold_buffers {} {
  llength [lsearch -all -glob [lmap inst [$::block getInsts] {$inst getName}] hold*]
}

proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
      dict set slacks $corner $check [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

proc misses {delay limit} {
  llength [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit]
}

# Leakage is read at the slow corner (SS, 0.63 V, 100 C), while sign-off
# reports power at TT.
proc threshold {master} {
  if {[$master isBlock] || [$master getType] ne "CORE" || ![regexp {_(L|R|SL)$} [$master getName] -> vt]} {
    return ""
  }
  return $vt
}

proc leakage_by_threshold {} {
  set scene [sta::find_scene slow]
  set leakage {L 0.0 R 0.0 SL 0.0}
  foreach inst [get_cells *] {
    set vt [threshold [[sta::sta_to_db_inst $inst] getMaster]]
    if {$vt ne ""} {
      dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex [sta::instance_power $inst $scene] 2]}]
    }
  }
  return $leakage
}

proc cell_area {} {
  set square [expr {double([$::block getDbUnitsPerMicron]) ** 2}]
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
    }
  }
  return $area
}

# Pins over a slew, capacitance or fanout limit
proc electrical_violations {} {
  tee -quiet -variable log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split $log \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
      dict set pins $pin 1
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line in the slew, capacitance and fanout report: $line"
    }
  }
  return $pins
}

set before [corner_slacks]
set buffers_before [hold_buffers]
set leakage_before [leakage_by_threshold]
set area_before [cell_area]
set misses [misses min $margin]
set setup_misses [misses max $setup_margin]
set electrical_before [electrical_violations]
tee -quiet -file $reports/eco_hold_before.rpt {report_checks -path_delay min -group_path_count 10 \
  -format full_clock_expanded -digits 1}
puts [format "Before: hold %.1f ps (slow), %.1f ps (fast), %d endpoints under the %s ps margin, %d hold buffers" \
  [dict get $before slow hold] [dict get $before fast hold] $misses $margin $buffers_before]
puts [format "Before: setup %.1f ps (slow), %d endpoints under the %s ps margin" \
  [dict get $before slow setup] $setup_misses $setup_margin]

# SETUP AND HOLD REPAIR
# Placement varies from one build to the next by about 25 ps of setup on the
# multiplier paths, so a setup miss left by repair at global route is mended
# here by threshold swaps and sizing, with no buffer added or removed. Hold repair then
# keeps setup at a margin of 0, and without -allow_setup_violations no buffer
# may take a setup path below it.
set masters {}
set nets_before {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental
if {$setup_misses} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -repair_tns 100
}
if {[misses min $margin]} {
  repair_timing -hold -setup_margin 0 -hold_margin $margin
}

# LEAKAGE AND AREA RECOVERY
# Cells move to RVT, and then one size down, wherever setup at the slow corner
# keeps RECOVERY_SETUP_MARGIN, which lies above the ECO's own margin by what
# the extraction after the route can move a path. A threshold swap keeps the
# footprint and the wires. Down-sizing is held to more slack, because those
# cells' nets are routed again. Clock tree cells and the SRAMs keep their masters.
set recovery_margin $::env(RECOVERY_SETUP_MARGIN)
proc tree_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf|clkload|clock_delay)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next smaller cell of the same function, threshold and height
set smaller {}
set families {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL" && ![dont_use $name] &&
      [regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(L|R|SL)$} $name -> family - vt]} {
    dict set families "$family $vt" $name [list $cell [$master getWidth] [$master getHeight]]
  }
}
dict for {family cells} $families {
  dict for {name entry} $cells {
    lassign $entry cell width height
    set best_width 0
    dict for {other other_entry} $cells {
      lassign $other_entry other_cell other_width other_height
      if {$other_width < $width && $other_width > $best_width && $other_height == $height &&
          [sta::equiv_cells $cell $other_cell]} {
        dict set smaller $name $other
        set best_width $other_width
      }
    }
  }
}

proc setup_slack {pins} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

proc cell_slack {inst} {
  setup_slack [get_pins -of_objects $inst]
}

# A resized cell's nets are routed again. On release 1.1's routed block that
# moved a path through them by 3.5 ps when only the cell itself had the
# slack, so every pin on those nets must have it.
proc net_slack {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      lappend pins {*}[get_pins -of_objects $net]
    }
  }
  setup_slack $pins
}

# Endpoints under a margin with their slack: setup at the slow corner, hold at both
proc low_endpoints {delay margin} {
  set low {}
  foreach path [find_timing_paths -path_delay $delay -scenes [expr {$delay eq "max" ? "slow" : "slow fast"}] \
      -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $low $name] || $slack < [dict get $low $name]} {
      dict set low $name $slack
    }
  }
  return $low
}

# Every load of the clock nets from a register back to the root. A swapped
# flop's clock pin changes the delay of each net that it loads, and with it
# the clock arrival of every register below that net.
proc clock_branch_loads {inst names} {
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      dict set names [$cell getName] 1
      if {![$iterm isOutputSignal]} continue
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $names
}

# Cells on each path to an endpoint that fell under its margin, or further
# under it than before, with the loads of the path's nets and of the clock
# branches at both ends of it. The next path search frees the paths, so
# they are read at once.
proc missed_cells {delay margin before} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -scenes [expr {$delay eq "max" ? "slow" : "slow fast"}] \
      -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $before $endpoint] && [get_property $path slack] >= [dict get $before $endpoint] - 0.01} continue
    dict set names "" 1
    set points [lmap point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      expr {$pin eq "NULL" ? [continue] : $pin}
    }]
    foreach pin [list [lindex $points 0] [lindex $points end]] {
      set names [clock_branch_loads [$pin getInst] $names]
    }
    foreach pin $points {
      dict set names [[$pin getInst] getName] 1
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        foreach load [[$pin getNet] getITerms] {
          dict set names [[$load getInst] getName] 1
        }
      }
    }
  }
  return $names
}

proc electrical_cells {before} {
  set names {}
  foreach pin [dict keys [electrical_violations]] {
    if {[dict exists $before $pin]} continue
    dict set names "" 1
    set pins [get_pins -quiet $pin]
    if {![llength $pins]} continue
    foreach load [[[sta::sta_to_db_pin $pins] getNet] getITerms] {
      dict set names [[$load getInst] getName] 1
    }
  }
  return $names
}

proc undo {name} {
  [$::block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $::pass_moves $name]]
  dict unset ::pass_moves $name
  dict set ::frozen $name 1
}

# Each pass moves every cell whose setup slack, or its nets' for a resized
# cell, is at least the margin plus the pass's guard, and then undoes the
# moves near each new miss until none is left. A move once undone is not
# tried again.
proc recover {candidates guards slack} {
  foreach guard $guards {
    set selected {}
    foreach {inst target} $candidates {
      set db_inst [sta::sta_to_db_inst $inst]
      if {![dict exists $::frozen [$db_inst getName]] && [[$db_inst getMaster] getName] ne $target &&
          [$slack $inst] >= $::recovery_margin + $guard} {
        lappend selected $db_inst $target
      }
    }
    set ::pass_moves {}
    foreach {inst target} $selected {
      dict set ::pass_moves [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $target]
    }
    set moved [dict size $::pass_moves]
    for {set round 0} {[dict size $::pass_moves]} {incr round} {
      set misses [dict merge [missed_cells max $::recovery_margin $::setup_low] [electrical_cells $::recovery_electrical]]
      if {![dict size $misses]} break
      set undone 0
      foreach name [dict keys $misses] {
        if {[dict exists $::pass_moves $name]} {
          undo $name
          incr undone
        }
      }
      # A miss with no move near it undoes the whole pass.
      if {!$undone || $round == 20} {
        foreach name [dict keys $::pass_moves] {
          undo $name
        }
      }
    }
    dict for {name master} $::pass_moves {
      if {![dict exists $::recovered $name]} {
        dict set ::recovered $name $master
      }
    }
    puts [format "Recovery at %d ps over the margin: %d cells moved, %d kept" $guard $moved [dict size $::pass_moves]]
  }
}

# PROTECTED CONES
# The stall register's fan-out to its endpoints and the delay broadcast to
# every lane are the block's named timing risk, and a
# metal-only change can never size them back up. Their cells keep their
# masters, as do the spares, which are dont_touch or off every path.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}

proc forward_cone {net cone} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [sequential $inst] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cone
}

proc backward_cone {net cone {registers 0}} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $cone [$inst getName]]} continue
      if {[sequential $inst]} {
        if {$registers && ![[$inst getMaster] isBlock]} {
          dict set cone [$inst getName] 1
        }
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cone
}

# The stall register is the one register that both readies reach.
set reached {}
foreach port {te_smp_ready eq_ready} {
  set registers {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set pin [sta::sta_to_db_pin $endpoint]
    if {[[$pin getMTerm] getName] eq "D"} {
      lappend registers [[$pin getInst] getName]
    }
  }
  dict set reached $port [lsort -unique $registers]
}
set stall_registers [lmap name [dict get $reached te_smp_ready] {expr {$name in [dict get $reached eq_ready] ? $name : [continue]}}]
if {[llength $stall_registers] != 1} {
  error "[llength $stall_registers] registers are reached by both readies, one stall register expected"
}
set stall_register [$block findInst [lindex $stall_registers 0]]
set stall_cone [forward_cone [[$stall_register findITerm QN] getNet] {}]
dict set stall_cone [$stall_register getName] 1

# Synthesis keeps one set of r1_mu registers for all lanes, so the broadcast
# runs from the delay FIFO's head into them and from them into every lane's
# phase products.
set broadcast_cone {}
set broadcast_registers {}
foreach inst [$block getInsts] {
  if {[string match *u_lane.r1_mu* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set broadcast_cone [backward_cone [[$inst findITerm D] getNet] $broadcast_cone]
    set broadcast_cone [forward_cone [[$inst findITerm QN] getNet] $broadcast_cone]
    lappend broadcast_registers [$inst getName]
  }
}
if {[llength $broadcast_registers] < 32} {
  error "[llength $broadcast_registers] r1_mu registers found, at least 32 expected"
}
# The AHB outputs have about 1 ns of setup slack, so recovery would move
# every cell behind them, registers included, and add about 50 ps to the
# clock-to-output times that the integration notes give (ahb_hreadyout 349 to
# 402 ps between releases 1.1 and 1.2). Their cones keep their masters too.
set ahb_cone {}
foreach bterm [$block getBTerms] {
  if {[string match ahb_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set ahb_cone [backward_cone [$bterm getNet] $ahb_cone 1]
  }
}
if {![dict size $ahb_cone]} {
  error "no cell drives an AHB output"
}

set protected_cells [dict merge $stall_cone $broadcast_cone $ahb_cone]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set protected_cells [$inst getName] 1
  }
}
proc protected {inst} {
  dict exists $::protected_cells [[sta::sta_to_db_inst $inst] getName]
}
puts "Protected from recovery: [dict size $stall_cone] cells of the stall cone, [dict size $broadcast_cone] of the delay broadcast, [dict size $ahb_cone] of the AHB outputs, and the spares"

# A path search frees the paths of the one before, so each slack is read at once.
proc cone_slack {args} {
  get_property [lindex [find_timing_paths {*}$args -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0] slack
}

proc cone_slacks {} {
  set stall [cone_slack -from [get_cells [$::stall_register getName]]]
  set into [cone_slack -to [lmap name $::broadcast_registers {get_pins $name/D}]]
  set out [cone_slack -from [lmap name $::broadcast_registers {get_cells $name}]]
  list $stall [expr {min($into, $out)}]
}
set cones_before [cone_slacks]

# Moves keep the slew margin of the flow's repair. Without it, run 14's
# recovery left 123 pins between 85% and 96% of the 320 ps limit. The
# design's slew limit is lowered while cells move and restored afterwards.
set slew_limit [sta::max_slew_check_limit]
set_max_transition [expr {$slew_limit * (1 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]
set recovery_electrical [electrical_violations]
set setup_low [low_endpoints max $recovery_margin]
set frozen {}
set recovered {}
set swaps {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[threshold $master] ni {L SL} || [tree_cell $db_inst] || [protected $inst]} continue
  set target [regsub {_(L|SL)$} [$master getName] _R]
  if {![dont_use $target] && [[ord::get_db] findMaster $target] ne "NULL" && [get_lib_cells -quiet */$target] ne ""} {
    lappend swaps $inst $target
  }
}
recover $swaps {200 100 50 30 20 12 6 3} cell_slack

set sizes {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [[$db_inst getMaster] getName]
  if {[threshold [$db_inst getMaster]] ne "" && ![tree_cell $db_inst] && ![protected $inst] && [dict exists $smaller $name]} {
    lappend sizes $inst [dict get $smaller $name]
  }
}
set guard $::env(RECOVERY_SIZE_GUARD)
recover $sizes [list [expr {4 * $guard}] [expr {2 * $guard}] $guard] net_slack
set resized 0
dict for {name master} $recovered {
  if {[regsub {_(L|R|SL)$} $master ""] ne [regsub {_(L|R|SL)$} [[[$block findInst $name] getMaster] getName] ""]} {
    incr resized
  }
}
puts "Recovery: [expr {[dict size $recovered] - $resized}] cells moved to RVT, $resized down-sized"
puts [format "Recovery: %d pins over the lowered slew limit of %.0f ps or another electrical limit before it, %d after" \
  [dict size $recovery_electrical] [expr {$slew_limit * (1 - $::env(SLEW_MARGIN) / 100.0)}] [dict size [electrical_violations]]]
set_max_transition $slew_limit [current_design]

# HOLD AFTER RECOVERY
# Moves are undone for setup and slew only. On run 17's block, hold on a few
# scan-in paths fell by up to 15 ps after a pass although no moved cell was
# left on the path or its clock branch, so the undo never converged and every
# pass was undone. Hold is repaired once more instead.
set hold_after_recovery [misses min $margin]
if {$hold_after_recovery} {
  repair_timing -hold -setup_margin 0 -hold_margin $margin
}
puts "Recovery: $hold_after_recovery endpoints under the $margin ps hold margin after it, repaired again"

# UNCHANGED DATABASE
set new_cells 0
set changed_masters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed_masters
  }
}
if {$new_cells == 0 && $changed_masters == 0} {
  set line "No hold miss within $margin ps, no setup miss within $setup_margin ps and nothing to recover: 11_eco.odb is 10_droute.odb unchanged"
  puts $line
  set channel [open $reports/eco_summary.rpt w]
  puts $channel $line
  close $channel
  file copy -force $result/10_droute.odb $result/11_eco.odb.tmp
  file rename -force $result/11_eco.odb.tmp $result/11_eco.odb
  exit
}

# LEGAL PLACES FOR NEW CELLS
# Every cell that was already placed and kept its footprint is locked, so
# that only new and resized cells move, and is free again afterwards. A
# threshold swap keeps the cell's pins and wires.
proc footprint {master} {
  regsub {_(L|R|SL)$} $master ""
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "[llength $changed] new or resized cells placed, [llength $locked] cells held in place"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# INCREMENTAL GLOBAL ROUTE
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend rerouted $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $rerouted} {
      lappend rerouted $net
    }
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[llength $rerouted] nets lost their wires: [lmap net [lrange $rerouted 0 19] {$net getName}]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
# A routed block can stop the router with DRT-1231 on pins of nets that the
# repair never touched. Those nets then lose their wires too, and if the
# router stops again, every signal net is routed anew from the guides.
proc route {} {
  file delete -force $::reports/eco_drc.rpt
  if {![catch {tee -variable log [list detailed_route -output_drc $::reports/eco_drc.rpt \
      -drc_report_iter_step 10 -verbose 1]} message]} {
    return {}
  }
  puts "Detailed route stopped: $message"
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    if {[regexp {^PIN/(.+)$} $pin -> port]} {
      set term [$::block findBTerm $port]
    } else {
      set term [$::block findITerm $pin]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  if {![llength $nets]} {
    error "detailed route stopped, and not on a pin without access ($message)"
  }
  return $nets
}

set stuck [route]
if {[llength $stuck]} {
  puts "DRT-1231 on [llength $stuck] nets, routed again without their wires: [lmap net $stuck {$net getName}]"
  foreach net $stuck {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set stuck [route]
}
if {[llength $stuck]} {
  puts "DRT-1231 again, every signal net is routed anew from its guides"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[llength [route]]} {
    error "detailed route still finds pins without access"
  }
}
check_antennas -report_file $reports/eco_antennas.rpt

# ROUTING CHECKS
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "Detailed route left $markers violations"
if {$markers} {
  error "detailed route left $markers violations, see eco_drc.rpt"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
global_connect
check_supplies

# TIMING AFTER
extract_routed $result/11_eco_after.spef
set after [corner_slacks]
set buffers_after [hold_buffers]
tee -quiet -file $reports/eco_hold_after.rpt {report_checks -path_delay min -group_path_count 10 \
  -format full_clock_expanded -digits 1}
check_constraints eco
report_stage eco

set leakage_after [leakage_by_threshold]
set cones_after [cone_slacks]
set area_after [cell_area]
set electrical_after [electrical_violations]

set table [list [format "%-34s %10s %10s" "" before after]]
foreach corner {slow fast} {
  foreach check {hold setup} {
    lappend table [format "%-34s %10.1f %10.1f" "$corner $check (ps)" \
      [dict get $before $corner $check] [dict get $after $corner $check]]
  }
}
lappend table [format "%-34s %10d %10d" "hold buffers" $buffers_before $buffers_after]
foreach {vt label} {L LVT R RVT SL SLVT} {
  lappend table [format "%-34s %10.2f %10.2f" "$label leakage at SS (uW)" \
    [expr {[dict get $leakage_before $vt] * 1e6}] [expr {[dict get $leakage_after $vt] * 1e6}]]
}
lappend table [format "%-34s %10.2f %10.2f" "cell leakage at SS (uW)" \
  [expr {[tcl::mathop::+ {*}[dict values $leakage_before]] * 1e6}] [expr {[tcl::mathop::+ {*}[dict values $leakage_after]] * 1e6}]]
lappend table [format "%-34s %10.1f %10.1f" "cell area (um2)" $area_before $area_after]
lappend table [format "%-34s %10.1f %10.1f" "stall register, setup at SS (ps)" {*}[lmap pair [list $cones_before $cones_after] {lindex $pair 0}]]
lappend table [format "%-34s %10.1f %10.1f" "delay broadcast, setup at SS (ps)" {*}[lmap pair [list $cones_before $cones_after] {lindex $pair 1}]]
lappend table [format "%-34s %10d %10d" "slew, capacitance, fanout misses" [dict size $electrical_before] [dict size $electrical_after]]
lappend table "[expr {$buffers_after - $buffers_before}] hold buffers added at a margin of $margin ps, $markers route violations"
lappend table "[expr {[dict size $recovered] - $resized}] cells moved to RVT and $resized down-sized at a setup margin of $recovery_margin ps"
lappend table "[dict size $stall_cone] stall cone, [dict size $broadcast_cone] delay broadcast and [dict size $ahb_cone] AHB output cells and the spares kept their masters"
lappend table "Leakage is read at the slow corner (SS, 0.63 V, 100 C), SRAMs not included."
puts [join $table \n]
set channel [open $reports/eco_summary.rpt w]
puts $channel [join $table \n]
close $channel

# Setup at the slow corner keeps SETUP_ECO_MARGIN, hold at both corners keeps
# HOLD_ECO_MARGIN, and a slack already under its margin gets no worse. No
# slew, capacitance or fanout miss appears. The fast corner's setup, timed
# with every cell at its fastest, only has to stay met.
set problems {}
set setup_floor [expr {min($setup_margin, [dict get $before slow setup])}]
if {[dict get $after slow setup] < $setup_floor} {
  lappend problems "setup at the slow corner is [dict get $after slow setup] ps, under $setup_floor ps"
}
if {[dict get $after fast setup] < min([dict get $before fast setup], 0)} {
  lappend problems "setup at the fast corner fell from [dict get $before fast setup] to [dict get $after fast setup] ps"
}
foreach corner {slow fast} {
  set hold_floor [expr {min($margin, [dict get $before $corner hold])}]
  if {[dict get $after $corner hold] < $hold_floor} {
    lappend problems "hold at the $corner corner is [dict get $after $corner hold] ps, under $hold_floor ps"
  }
}
foreach pin [dict keys $electrical_after] {
  if {![dict exists $electrical_before $pin]} {
    lappend problems "$pin is over its slew, capacitance or fanout limit"
  }
}
if {[llength $problems]} {
  error "the ECO broke a margin:\n[join $problems \n]"
}
save_stage 11_eco.odb
