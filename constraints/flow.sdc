source [file join [file dirname [info script]] func.sdc]

# SCAN
# The flow leaves the scan enable free at the functional periods. With it held
# high the clock gates pass no edge in OpenSTA, and the gated flops' shift
# paths would get no hold repair.
unset_case_analysis [get_ports scan_en]

# Scan ports take the shift mode's share of each period, chain 7 on hclk.
# The enable is timed from clk alone and reaches hclk flops as a crossing.
set core_scan_budget [expr {0.30 * 888}]
set fabric_scan_budget [expr {0.30 * 2500}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]
