set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# Each pin's net before the change
set before {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set before [$iterm getName] [$net getName]
    }
  }
}

source [file join [file dirname [info script]] eco_apply.tcl]

# CHANGED NETS
# A net that gains or loses a pin is routed again, except a clock net, which
# keeps its wiring: a moved clock pin leaves a stub to cut on its old net and
# needs a branch on its new one.
set changed {}
set moved {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set name [$iterm getName]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    if {$old eq [$net getName]} continue
    if {[$net getSigType] eq "CLOCK"} {
      set box [$iterm getBBox]
      lappend moved [list $old [$net getName] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict set changed [$net getName] 1
    if {$old ne ""} {
      dict set changed $old 1
    }
  }
}

set channel [open $::env(ECO_CHANGED) w]
puts -nonewline $channel [join [lsort [dict keys $changed]] \n]
close $channel

# Moved clock pins, with every pin left on the old net, whose wiring the stub
# cut must not pass
set channel [open $::env(ECO_MOVED) w]
foreach entry $moved {
  puts $channel [join $entry \t]
  foreach iterm [[$block findNet [lindex $entry 0]] getITerms] {
    set box [$iterm getBBox]
    puts $channel [join [list keep [lindex $entry 0] [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
close $channel
write_def $::env(ECO_PATCHED_DEF)
puts "eco_patch: [dict size $changed] nets to route, [llength $moved] clock pins moved"
