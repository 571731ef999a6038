source [file join [file dirname [info script]] common.tcl]

set corner $::env(INTEGRATION_CORNER)
set integration $::env(INTEGRATION)

# DATABASE AND PARASITICS
# A warning while the SPEF is read means that it belongs to another layout.
read_db $result/final.odb
tee -variable log [list read_spef $::env(INTEGRATION_SPEF)]
set problems [lsearch -all -inline -regexp [split $log "\n"] {(?i)warning|error}]
if {[llength $problems]} {
  error "$::env(INTEGRATION_SPEF) does not match final.odb:\n[join [lrange $problems 0 9] \n]"
}

# CONSTRAINTS
# read_constraints stops on any warning. The one that clk and hclk have no
# common period is expected, since they are asynchronous.
set ::clock_tree_built 1
suppress_message STA 1010
read_constraints

# FIGURES
# Every figure goes through here, so that one that is missing or not a number
# stops the session instead of reaching the notes.
set figures {}
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc figure {text args} {
  foreach value $args {
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e20} {
      error "no figure for '$text': '$value'"
    }
  }
  lappend ::figures "$::corner [format $text {*}$args]"
}

proc write_figures {name} {
  if {![llength $::figures]} {
    error "no figures for $name"
  }
  set channel [open $::integration/${name}_summary.rpt w]
  puts $channel [join $::figures "\n"]
  close $channel
}
