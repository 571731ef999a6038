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
# Every pin that changes net, with its box, and every pin left on the
# existing nets that it leaves or joins. The next step decides which nets
# keep their wiring and which are routed again.
set changed {}
set moves {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set name [$iterm getName]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    if {$old eq [$net getName]} continue
    set box [$iterm getBBox]
    lappend moves [list move $old [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set changed [$net getName] 1
    if {$old ne ""} {
      dict set changed $old 1
    }
  }
}

set channel [open $::env(ECO_CHANGED) w]
puts -nonewline $channel [join [lsort [dict keys $changed]] \n]
close $channel

set channel [open $::env(ECO_MOVED) w]
foreach entry $moves {
  puts $channel [join $entry \t]
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $channel [join [list keep $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
}
close $channel
write_def $::env(ECO_PATCHED_DEF)
puts "eco_patch: [dict size $changed] nets changed, [llength $moves] pins moved"
