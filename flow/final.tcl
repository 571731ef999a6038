source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
# Constraints are read once the extracted tree is timed, since the port
# budgets count from its mean arrival, as in sign-off.
read_db $result/11_eco.odb

# HAND-OFF FILES
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $result/final.odb
write_def $result/final.def
write_verilog $result/final.v

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021), so they get the extraction rules' values. Extraction
# fills the database, and timing sees it only once the SPEF is read back.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result/final.spef
}
read_constraints
write_sdc -no_timestamp $result/final.sdc

# POWER GRID
# The flow's own drop estimate, with vectorless activity, is a report only.
# Sign-off judges the drop at the workload's activity.
foreach net {VDD VSS} {
  if {[catch {analyze_power_grid -net $net -corner slow -error_file $reports/final_grid_$net.rpt} message]} {
    puts "Power grid analysis of $net stopped: $message"
  }
}

# CHECKS AND REPORTS
tee -quiet -file $reports/final_skew.rpt {report_clock_skew -setup -digits 1}
tee -quiet -append -file $reports/final_skew.rpt {report_clock_skew -hold -digits 1}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_supplies
check_constraints final
report_stage final
