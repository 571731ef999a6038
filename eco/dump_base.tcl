read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# One line a cell: name, master, lower left corner (um) and its signal pins
set channel [open $::env(ECO_DUMP) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] \
    [format "%.2f %.2f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] [join $pins " "]] \t]
}
close $channel
