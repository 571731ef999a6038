set_thread_count $::env(THREADS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  puts "check-spare-access: FAIL, $::env(CHECK_DB) holds no global routes"
  exit 1
}

# TRIAL CHANGE
# A metal-only change on a scratch copy of the routed block: in every group,
# each gate's or flop's output drives the first tied input of the next cell,
# in a ring. Every spare pin is then either on its tie net, already routed,
# or on a new net that the router must reach. Nothing is written back to
# the database.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_.*_([0-9]+)$} [$inst getName] -> group index]} {
    $inst setDoNotTouch 0
    if {![string match TIE* [[$inst getMaster] getName]]} {
      dict lappend groups $group [list $index $inst]
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
if {![dict size $groups]} {
  puts "check-spare-access: FAIL, no spare group in $::env(CHECK_DB)"
  exit 1
}

proc tied_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL" &&
        [string match spare_*_tie_* [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  return ""
}

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set trial_nets {}
set tie_nets {}
dict for {group cells} $groups {
  set cells [lmap entry [lsort -integer -index 0 $cells] {lindex $entry 1}]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    set driver [lindex $cells $index]
    set load [lindex $cells [expr {($index + 1) % $count}]]
    set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set input [tied_input $load]
    if {$input eq ""} {
      puts "check-spare-access: FAIL, [$load getName] has no tied input left"
      exit 1
    }
    dict set tie_nets [[$input getNet] getName] [$input getNet]
    $input disconnect
    set net [odb::dbNet_create $block spare_trial_g${group}_$index]
    $output connect $net
    $input connect $net
    lappend trial_nets $net
  }
}
# The tie nets lost a pin, so they are routed again too.
foreach net [dict values $tie_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTE
set drc [file rootname $::env(CHECK_DB)]_spare_access_drc.rpt
file delete -force $drc
# A pin the router cannot reach leaves violations that no iteration clears,
# so the route stops after a fixed count.
detailed_route -output_drc $drc -droute_end_iter 12 -verbose 1
set markers 0
if {[file exists $drc]} {
  set channel [open $drc]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set unrouted [lmap net [concat $trial_nets [dict values $tie_nets]] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]

set pins 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
  }
}
# With TRIAL_DEF set, the routed trial change is written out, so that it can
# be compared with the routed block as a metal-only change (make check-metal-only).
if {[info exists ::env(TRIAL_DEF)] && $::env(TRIAL_DEF) ne ""} {
  write_def $::env(TRIAL_DEF)
}
if {[llength $unrouted] || $markers} {
  puts "check-spare-access: FAIL, [llength $unrouted] of [expr {[llength $trial_nets] + [dict size $tie_nets]}] trial and tie nets unrouted, $markers route violations ([lrange $unrouted 0 9])"
  exit 1
}
puts "check-spare-access: PASS, [llength $trial_nets] trial nets through [dict size $groups] groups routed with 0 violations;\
 every one of $pins spare pins is routed, on a tie net or a trial net"
