source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
read_db $result/final.odb
read_spef $result/final.spef

# CONSTRAINTS
# write_timing_model adds the driving cell of the clock port into every arc,
# so the model is made from the func view without any driving cell. Port
# delays, loads and derates are set aside by the command itself.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $::env(LOGS)/views_liberty_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $channel
read_sdc $model_sdc
set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_property $clock name] is not propagated in [file tail $::env(VIEW_SDC)]"
  }
  lappend clocks [get_property $clock name]
}

# MODEL
# write_timing_model indexes each output's tables by the load outside the
# block, since the routed port wire and pin are in the extracted design, yet
# it also gives the output pin their capacitance, which a reader adds to that
# load a second time: 0.81 fF on ahb_hreadyout read 2.2 ps late at SS. Output
# pins therefore get no capacitance of their own. Input pins keep theirs,
# which is the load that the block puts on its driver.
set raw_lib $::env(LOGS)/views_liberty_${corner}_raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_lib
set channel [open $raw_lib]
set library [read $channel]
close $channel
set pattern {(direction : output;\s*capacitance : )[-0-9.]+;}
set outputs [regsub -all $pattern $library {\10.0000;} library]
set total [regexp -all {direction : output;} $library]
if {$outputs == 0 || $outputs != $total} {
  error "$outputs of $total output pin capacitances found in the model"
}
set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel $library
close $channel

set summary "[file tail $::env(VIEW_LIB)]: func model at $corner, clocks $clocks propagated, $outputs output pins without own capacitance"
puts $summary
set channel [open $reports/views_liberty_${corner}_summary.rpt w]
puts $channel $summary
close $channel
