read_db $::env(SOURCE_DB)

proc connections {} {
  set text [llength [[ord::get_db_block] getNets]]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      append text " " [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  return $text
}

# A refused table must leave every connection as it was.
set before [connections]
if {[catch {source [file join [file dirname [info script]] .. .. flow eco_apply.tcl]} message]} {
  puts $message
  if {[connections] ne $before} {
    puts "eco_apply_case: FAIL, the refused tables changed the database"
    exit 2
  }
  exit 1
}
if {[info exists ::env(APPLIED_DB)]} {
  write_db $::env(APPLIED_DB)
}
