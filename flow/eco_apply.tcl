set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "eco_apply: no database is open"
}

proc eco_read_table {path columns} {
  if {![file readable $path]} {
    error "eco_apply: cannot read $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set rows {}
  set header {}
  set number 0
  foreach text $lines {
    incr number
    set text [string trimright $text \r]
    if {[string trim $text] eq "" || [string index [string trimleft $text] 0] eq "#"} continue
    set fields [lmap field [split $text \t] {string trim $field}]
    if {![llength $header]} {
      set header $fields
      if {$header ne $columns} {
        error "eco_apply: [file tail $path] has the header '[join $header]', not '[join $columns]'"
      }
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "eco_apply: [file tail $path] line $number has [llength $fields] tab-separated fields, not [llength $columns]"
    }
    lappend rows [list "[file tail $path]:$number" {*}$fields]
  }
  if {![llength $header]} {
    error "eco_apply: [file tail $path] has no header line"
  }
  return $rows
}

# A table may name a bus bit as the RTL writes it (u_reader.hop[6]), where
# the database keeps the brackets escaped (u_reader.hop\[6\]).
proc eco_find_object {block kind name} {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc eco_count {number noun} {
  return "$number $noun[expr {$number == 1 ? {} : {s}}]"
}

# Spares and their tie nets are dont_touch, which odb enforces on every
# connection, so the flag is lifted for the move and put back after it.
proc eco_move_pin {block iterm net_name} {
  set net [$block findNet $net_name]
  set created 0
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    set created 1
  }
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $created
}

# TABLES
if {![info exists ::env(ECO_MAPPING)] || $::env(ECO_MAPPING) eq ""} {
  error "eco_apply: ECO_MAPPING names no mapping table"
}
set mapping_file $::env(ECO_MAPPING)
set mapping [eco_read_table $mapping_file {gate instance cell pins clock}]
if {![llength $mapping]} {
  error "eco_apply: [file tail $mapping_file] maps no gate"
}
set load_rows {}
if {[info exists ::env(ECO_LOADS)] && $::env(ECO_LOADS) ne ""} {
  set load_rows [eco_read_table $::env(ECO_LOADS) {instance pin from to}]
}

# MAPPING
# Every row is checked before anything changes, so that a refused table
# leaves the database as it was.
set problems {}
set used {}
set flops 0
set pin_moves {}
set clock_moves {}
set load_moves {}
set new_nets {}
set drivers {}
set sinks {}
foreach row $mapping {
  lassign $row where gate name cell pins clock
  set inst [eco_find_object $block Inst $name]
  if {$inst eq "NULL"} {
    lappend problems "$where: $gate: no instance $name"
    continue
  }
  set name [$inst getName]
  if {![regexp {^spare_g([0-9]+)_} $name -> group]} {
    lappend problems "$where: $gate: $name is not a spare"
    continue
  }
  if {[dict exists $used $name]} {
    lappend problems "$where: $gate: $name is already used by [dict get $used $name]"
    continue
  }
  dict set used $name $gate
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    lappend problems "$where: $gate: $name is a $master, not a $cell"
    continue
  }
  if {[string match TIE* $master]} {
    lappend problems "$where: $gate: $name drives the tie net of group $group"
    continue
  }
  if {[string match SDF* $master]} {
    incr flops
  }
  set ties [list spare_g${group}_tie_high spare_g${group}_tie_low]
  set listed {}
  foreach pair [split $pins " "] {
    if {$pair eq ""} continue
    if {![regexp {^([^=]+)=(.+)$} $pair -> pin net_name]} {
      lappend problems "$where: $gate: cannot read the pin '$pair'"
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend problems "$where: $gate: $name has no signal pin $pin"
      continue
    }
    if {[dict exists $listed $pin]} {
      lappend problems "$where: $gate: $name/$pin is listed twice"
      continue
    }
    dict set listed $pin 1
    if {[string match SDF* $master] && $pin in {SE SI}} {
      lappend problems "$where: $gate: $name/$pin must stay on its tie, which keeps the flop off the scan chains"
      continue
    }
    set net [eco_find_object $block Net $net_name]
    if {$net ne "NULL"} {
      set net_name [$net getName]
      if {[$net getSigType] in {POWER GROUND} || [regexp {^spare_g[0-9]+_tie_} $net_name]} {
        lappend problems "$where: $gate: $name/$pin would join the supply or tie net $net_name"
        continue
      }
    }
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "no net" : [$current getName]}]
    if {[$iterm isOutputSignal]} {
      if {$current ne "NULL"} {
        lappend problems "$where: $gate: output $name/$pin is on $current_name, not open"
        continue
      }
      if {[dict exists $drivers $net_name]} {
        lappend problems "$where: $gate: $net_name would have two drivers, $name/$pin and [dict get $drivers $net_name]"
        continue
      }
      if {$net ne "NULL"} {
        set driver [lindex [concat \
          [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getName] : [continue]}}] \
          [lmap term [$net getBTerms] {expr {[$term getIoType] eq "INPUT" ? [$term getName] : [continue]}}]] 0]
        if {$driver ne ""} {
          lappend problems "$where: $gate: $net_name already has the driver $driver"
          continue
        }
      }
      dict set drivers $net_name $name/$pin
    } else {
      if {$current_name ni $ties} {
        lappend problems "$where: $gate: $name/$pin is on $current_name, not on its tie net [join $ties { or }]"
        continue
      }
      dict lappend sinks $net_name $name/$pin
    }
    if {$net eq "NULL"} {
      dict set new_nets $net_name 1
    }
    lappend pin_moves [list $iterm $net_name]
  }

  if {$clock ne "-"} {
    set clock_pin [$inst findITerm CLK]
    set clock_net [eco_find_object $block Net $clock]
    if {$clock_pin eq "NULL"} {
      lappend problems "$where: $gate: $name has no clock pin, so its clock must be '-'"
    } elseif {$clock_net eq "NULL"} {
      lappend problems "$where: $gate: no clock net $clock"
    } elseif {[$clock_net getSigType] ne "CLOCK"} {
      lappend problems "$where: $gate: $clock is a [string tolower [$clock_net getSigType]] net, not a clock net"
    } else {
      lappend clock_moves [list $clock_pin [$clock_net getName]]
    }
  }
}

# LOADS
set moved {}
foreach row $load_rows {
  lassign $row where name pin from to
  set inst [eco_find_object $block Inst $name]
  if {$inst eq "NULL"} {
    lappend problems "$where: no instance $name"
    continue
  }
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    lappend problems "$where: $name is a spare, whose pins move in the mapping table"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend problems "$where: $name has no signal pin $pin"
    continue
  }
  if {![$iterm isInputSignal]} {
    lappend problems "$where: $name/$pin is not an input, and only loads move"
    continue
  }
  if {[dict exists $moved $name/$pin]} {
    lappend problems "$where: $name/$pin is listed twice"
    continue
  }
  dict set moved $name/$pin 1
  set current [$iterm getNet]
  set from_net [eco_find_object $block Net $from]
  if {$current eq "NULL" || $current ne $from_net} {
    lappend problems "$where: $name/$pin is on [expr {$current eq "NULL" ? "no net" : [$current getName]}], not on $from"
    continue
  }
  set to_net [eco_find_object $block Net $to]
  if {$to_net ne "NULL"} {
    set to [$to_net getName]
  } elseif {![dict exists $new_nets $to]} {
    lappend problems "$where: $name/$pin would move to $to, which neither exists nor comes from the mapping"
    continue
  }
  dict lappend sinks $to $name/$pin
  lappend load_moves [list $iterm $to]
}

# Each new net needs its driver and a load, else a name in the tables is
# wrong. A refused row would leave its nets short, so this waits for the rest.
foreach net_name [expr {[llength $problems] ? {} : [dict keys $new_nets]}] {
  if {![dict exists $drivers $net_name]} {
    lappend problems "new net $net_name has no driver in the mapping"
  } elseif {![dict exists $sinks $net_name]} {
    lappend problems "new net $net_name, driven by [dict get $drivers $net_name], has no load"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "eco_apply: REFUSED, $problem"
  }
  error "eco_apply: [file tail $mapping_file] refused with [eco_count [llength $problems] problem], the database is unchanged"
}

# CONNECTIONS
set created 0
foreach move [concat $pin_moves $clock_moves $load_moves] {
  incr created [eco_move_pin $block {*}$move]
}
puts "eco_apply: [file tail $mapping_file]: [eco_count [dict size $used] {spare cell}] used ([eco_count $flops flop]),\
 [eco_count [llength $pin_moves] {spare pin}] and [eco_count [llength $clock_moves] {clock pin}] moved,\
 [eco_count [llength $load_moves] load] moved, [eco_count $created net] created"
