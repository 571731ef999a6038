yosys -import

# The LVS netlist is read as the netlist of cells that it is, without their
# definitions, so fill, decap and tap cells load like any other.
set design $::env(DESIGN)
read_verilog $::env(VIEWS)/${design}_lvs.v
hierarchy -top $design
tee -q -o $::env(LOGS)/views_read_lvs_stat.rpt stat

# SUPPLIES
# Every cell, the SRAMs and the physical cells included, must have its VDD
# and VSS pins on the nets of the same names.
select -assert-none t:* w:VDD %x1:+\[VDD\] %d
select -assert-none t:* w:VSS %x1:+\[VSS\] %d
select -assert-min 1 t:TAPCELL_*
select -assert-min 1 t:FILLER*
select -assert-min 1 t:DECAP*

set channel [open $::env(LOGS)/views_read_lvs_stat.rpt]
set stat [read $channel]
close $channel
if {![regexp {(\d+) cells} $stat -> cells]} {
  error "no cell count in the statistics of ${design}_lvs.v"
}
set summary "views_read_lvs: ${design}_lvs.v read by yosys, $cells cells with fill, decap and taps, every cell on VDD and VSS"
puts $summary
set channel [open $::env(REPORTS)/views_read_lvs_summary.rpt w]
puts $channel $summary
close $channel
