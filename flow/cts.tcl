source [file join [file dirname [info script]] common.tcl]

load_stage 7_stitch.odb
source $platform/setRC.tcl
# The platform's clock wire estimate is an average over layers. The tree is
# routed on M5 and above, so it is estimated with M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREES
# Each SRAM clock pin hangs alone behind its own clock gate, so the SRAMs sit
# on the register tree and no separate macro tree is built.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# SRAM CLOCK GATES
# Each SRAM clock pin is alone behind its gate, which the tree builder leaves
# unbuffered, and the RTL's ICGx1 drove it with a 0.38 to 0.49 ns edge against
# the 0.32 ns limit. Those gates take the x4 size of the same cell.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isBlock]} {
    $inst swapMaster $sram_gate_master
  }
}
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC measures port delays from the registers' mean clock arrival, which
# exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# SETUP AND HOLD AT BOTH CORNERS
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -repair_tns 100 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect

# CHECKS AND REPORTS
estimate_parasitics -placement
tee -quiet -file $reports/cts_skew.rpt {report_clock_skew -setup -digits 1}
tee -quiet -append -file $reports/cts_skew.rpt {report_clock_skew -hold -digits 1}
check_supplies
check_constraints cts
report_stage cts
save_stage 8_cts.odb
