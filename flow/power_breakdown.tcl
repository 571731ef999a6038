set signoff $::env(POWER_SIGNOFF)
set work $::env(POWER_WORK)
set power_dir $signoff/power

# SIGN-OFF INPUTS
# The power script names the libraries, database, parasitics and activity
# that sign-off's power figures come from. Paths under the folder it ran in
# are taken from the folder given here, so that a moved build still reads
# its own files.
proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
  return $path
}

set channel [open [require $power_dir/power.tcl]]
set script [read $channel]
close $channel
set inputs {}
foreach name {here libs odb spef annotate} {
  if {![regexp -line "^set ::so::$name \\\[list (.*)\\\]\$" $script -> value] &&
      ![regexp -line "^set ::so::$name \"(.*)\"\$" $script -> value]} {
    error "$power_dir/power.tcl does not name its $name"
  }
  dict set inputs $name $value
}
set recorded [file dirname [dict get $inputs here]]
proc rebase {path} {
  if {[string first $::recorded/ $path] == 0} {
    return $::signoff/[string range $path [string length $::recorded/] end]
  }
  return $path
}
set libraries [lmap path [dict get $inputs libs] {require [rebase $path]}]
set database [require [rebase [dict get $inputs odb]]]
set parasitics [require [rebase [dict get $inputs spef]]]
set activity [require [rebase [dict get $inputs annotate]]]
set port_constraints [require $power_dir/ports.sdc]

# DESIGN AT TT
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database

set channel [open $parasitics]
set divider ""
while {[gets $channel line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $channel
if {$divider eq ""} {
  error "$parasitics has no *DIVIDER line"
}
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_constraints
namespace eval ::so {}
source $activity

# NETLIST
# One line a cell and one a connected pin, for the breakdown's classes, units
# and clock tracing. Names are written as sign-off's instance table has them.
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set channel [open $work/netlist.tsv w]
set flops {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  puts $channel [join [list port [string map {\\ {}} [$term getName]] [string tolower [$term getIoType]] \
    [string map {\\ {}} [$net getName]]] \t]
}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  set pins {}
  set kind logic
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set kind macro
  } elseif {[$inst liberty_cell] eq "NULL"} {
    set kind physical
  } elseif {[get_property [$inst liberty_cell] is_buffer]} {
    set kind buffer
  } elseif {[get_property [$inst liberty_cell] is_inverter]} {
    set kind inverter
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set role data
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      set role clock
      if {$kind ne "macro"} {
        set kind flop
      }
    } elseif {$port ne "NULL" && [get_property $port is_clock]} {
      set role clock
      if {$kind eq "logic"} {
        set kind clock_gate
      }
    }
    lappend pins [list [get_property $pin lib_pin_name] [get_property $pin direction] $role [plain [$pin net]]]
  }
  if {$kind in {logic buffer inverter} && ![llength $pins]} {
    set kind physical
  }
  puts $channel [join [list cell $name $cell $kind] \t]
  foreach pin $pins {
    puts $channel [join [list pin $name {*}$pin] \t]
  }
  if {$kind eq "flop"} {
    lappend flops $inst
  }
}
close $channel

# FLOP CLOCK PINS
# The flops are computed twice in this session: with the workload's activity,
# then with every pin but the clock at zero density. The duty stays, so the
# state-dependent leakage is unchanged, and the second internal power is what
# the clock edges alone cost. Every duty is read before the first change,
# because after a change the next reading of an activity propagates the whole
# design again (1.5 hours instead of 30 s).
set first {}
set duties {}
foreach inst $flops {
  lappend first [sta::instance_power $inst [sta::cmd_scene]]
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [$pin liberty_port]
    if {$port eq "NULL" || [get_property $port is_register_clock]} continue
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $duties {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set channel [open $work/flops.tsv w]
puts $channel [join {instance internal_w switching_w leakage_w clock_internal_w clock_switching_w clock_leakage_w} \t]
foreach inst $flops power $first {
  set clock_only [sta::instance_power $inst [sta::cmd_scene]]
  puts $channel [join [list [plain $inst] {*}[lrange $power 0 2] {*}[lrange $clock_only 0 2]] \t]
}
close $channel
puts "power_breakdown: [llength $flops] flops computed twice"
