# Sign-off's extraction for the corner comes first, then the flow's own
# extraction beside the database, each only when newer than the database.
# Otherwise the parasitics are estimated, from global routes if the session
# has them, else from placement.
proc choose_parasitics {corner} {
  global parasitics
  set database $::env(OWN_ODB)
  set pattern [dict get {SS {(?i)(SS|slow|WC)[^/]*\.spef$} TT {(?i)(TT|typ|nom)[^/]*\.spef$} FF {(?i)(FF|fast|BC)[^/]*\.spef$}} $corner]
  set signoff [lsearch -all -inline -regexp [glob -nocomplain -directory $::env(OWN_SPEF_DIR) *.spef] $pattern]
  set flow [file rootname $database].spef
  source $::env(PLATFORM)/setRC.tcl
  if {[llength $signoff] == 1 && [file mtime [lindex $signoff 0]] >= [file mtime $database]} {
    set parasitics [list spef [lindex $signoff 0] "sign-off extraction [lindex $signoff 0]"]
  } elseif {[file exists $flow] && [file mtime $flow] >= [file mtime $database]} {
    set parasitics [list spef $flow "flow extraction $flow"]
  } elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics [list global {} "estimate from global routes, no extraction found"]
  } else {
    set parasitics [list placement {} "estimate from placement, no extraction or global routes found"]
  }
}

proc load_parasitics {} {
  global parasitics
  switch [lindex $parasitics 0] {
    spef {read_spef [lindex $parasitics 1]}
    global {estimate_parasitics -global_routing}
    placement {estimate_parasitics -placement}
  }
}
