set_thread_count $::env(THREADS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ECO MAPPING
# On a metal-only change's database, the spares that its mapping table
# (ECO_MAPPING) uses must match the table and be routed already, and the
# trial below runs through the other spares only.
set table {}
if {[info exists ::env(ECO_MAPPING)] && $::env(ECO_MAPPING) ne ""} {
  set channel [open $::env(ECO_MAPPING)]
  set header {}
  foreach line [split [read $channel] \n] {
    set line [string trimright $line \r]
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
    set fields [lmap field [split $line \t] {string trim $field}]
    if {![llength $header]} {
      set header $fields
    } elseif {[llength $fields] != 5 || [dict exists $table [lindex $fields 1]]} {
      puts "check-spare-access: FAIL, cannot read the line '$line' of $::env(ECO_MAPPING)"
      exit 1
    } else {
      lassign $fields gate name cell pins clock
      dict set table $name [list $cell [lsearch -all -inline -not -exact [split $pins " "] ""] $clock]
    }
  }
  close $channel
  if {$header ne {gate instance cell pins clock} || ![dict size $table]} {
    puts "check-spare-access: FAIL, $::env(ECO_MAPPING) has no mapping table"
    exit 1
  }
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# TRIAL CHANGE
# A metal-only change on a scratch copy of the routed block: in every group,
# each gate's or flop's output drives the first tied input of the next cell,
# in a ring. Every spare pin is then either on its tie net, already routed,
# or on a new net that the router must reach. Nothing is written back to
# the database.
set groups {}
set used {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_.*_([0-9]+)$} [$inst getName] -> group index]} {
    $inst setDoNotTouch 0
    if {[dict exists $table [$inst getName]]} {
      lappend used $inst
    } elseif {![string match TIE* [[$inst getMaster] getName]]} {
      dict lappend groups $group [list $index $inst]
    }
  }
}

# USED SPARES
set departed {}
set table_nets {}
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
    regexp {^([^=]+)=(.*)$} $pair -> pin net_name
    dict set listed $pin $net_name
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    set scan [expr {[string match SDF* $master] && $pin in {SE SI}}]
    if {[dict exists $listed $pin] && !$scan} {
      if {$net eq "NULL" || $net ne [find_net $block [dict get $listed $pin]]} {
        lappend departed "$name/$pin is on $net_name, the table says [dict get $listed $pin]"
      } else {
        dict set table_nets $net_name $net
      }
    } elseif {$pin eq "CLK"} {
      if {$clock ne "-" && ($net eq "NULL" || $net ne [find_net $block $clock])} {
        lappend departed "$name/CLK is on $net_name, the table's clock is $clock"
      } elseif {$clock ne "-"} {
        dict set table_nets $net_name $net
      }
    } elseif {[$iterm isInputSignal]} {
      if {![string match spare_g${group}_tie_* $net_name]} {
        lappend departed "$name/$pin is on $net_name, not tied within group $group"
      }
    } elseif {$net ne "NULL"} {
      lappend departed "$name/$pin drives $net_name, which the table does not list"
    }
  }
}
if {[llength $departed]} {
  puts "check-spare-access: FAIL, the used spares depart from [file tail $::env(ECO_MAPPING)]: [lrange $departed 0 4] ([llength $departed] in all)"
  exit 1
}
set unrouted [lmap net [dict values $table_nets] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
  puts "check-spare-access: FAIL, [llength $unrouted] of [dict size $table_nets] nets of the used spares have no routing in $::env(CHECK_DB) ([lrange $unrouted 0 9])"
  exit 1
}
# A metal-only change is read back from its DEF, which holds no guides, so
# its trial is routed globally in one piece. A flow database must have its own.
set from_def [expr {![grt::have_routes] && [info exists ::env(ECO_MAPPING)]}]
if {![grt::have_routes] && !$from_def} {
  puts "check-spare-access: FAIL, $::env(CHECK_DB) holds no global routes"
  exit 1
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
if {!$from_def} {
  global_route -start_incremental
}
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
if {$from_def} {
  global_route
} else {
  global_route -end_incremental
}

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
  set listed [expr {[llength $unrouted] ? " ([lrange $unrouted 0 9])" : ""}]
  puts "check-spare-access: FAIL, [llength $unrouted] of [expr {[llength $trial_nets] + [dict size $tie_nets]}] trial and tie nets unrouted$listed, $markers route violations ($drc)"
  exit 1
}
if {[llength $used]} {
  puts "check-spare-access: PASS, [llength $trial_nets] trial nets through the unused spares of [dict size $groups] groups routed with 0 violations;\
 the [llength $used] spares that [file tail $::env(ECO_MAPPING)] uses match it on [dict size $table_nets] routed nets;\
 every one of $pins spare pins is routed, on a tie net, a trial net or a net of the table"
} else {
  puts "check-spare-access: PASS, [llength $trial_nets] trial nets through [dict size $groups] groups routed with 0 violations;\
 every one of $pins spare pins is routed, on a tie net or a trial net"
}
