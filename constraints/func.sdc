source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is timed as a mode of its own, so the functional mode holds the
# scan enable low and every clock gate and scan flop in its functional state.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# FRONT END
set front_end [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$core_clock -max 320 $front_end
set_input_delay {*}$core_clock -min 0 $front_end

# CROSSING BUS
set crossing_in [get_ports {xbi_valid xbi_data[*]}]
set_input_delay {*}$core_clock -max 450 $crossing_in
set_input_delay {*}$core_clock -min 0 $crossing_in
set crossing_out [get_ports {xbo_valid xbo_data[*]}]
set_output_delay {*}$core_clock -max 440 $crossing_out
set_output_delay {*}$core_clock -min 0 $crossing_out

# TRANSFORM ENGINE
set engine_in [get_ports {te_smp_ready te_bin_valid te_bin_data[*] te_bin_last}]
set_input_delay {*}$core_clock -max 360 $engine_in
set_input_delay {*}$core_clock -min 0 $engine_in
set engine_out [get_ports {te_smp_valid te_smp_data[*] te_smp_last te_bin_ready}]
set_output_delay {*}$core_clock -max 360 $engine_out
set_output_delay {*}$core_clock -min 0 $engine_out

# EQUALIZER
set equalizer_in [get_ports eq_ready]
set_input_delay {*}$core_clock -max 400 $equalizer_in
set_input_delay {*}$core_clock -min 0 $equalizer_in
set equalizer_out [get_ports {eq_valid eq_data[*] eq_last}]
set_output_delay {*}$core_clock -max 400 $equalizer_out
set_output_delay {*}$core_clock -min 0 $equalizer_out

# TIMING CORRECTION
set correction [get_ports {tc_valid tc_data[*]}]
set_input_delay {*}$core_clock -max 400 $correction
set_input_delay {*}$core_clock -min 0 $correction

# AHB-LITE
set ahb_budget [expr {0.45 * 2500}]
set ahb_in [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_clock -max $ahb_budget $ahb_in
set_input_delay {*}$fabric_clock -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_clock -max $ahb_budget $ahb_out
set_output_delay {*}$fabric_clock -min 0 $ahb_out

# SCAN PORTS
# The chains' first SI and last QN are timed in every mode, because the scan
# flop's SI check does not depend on SE. The ports carry no functional data, so
# they take the shift mode's 30% share of their chain's clock period. Chains 0
# to 6 are on clk and chain 7 on hclk.
set core_scan_budget [expr {0.30 * 888}]
set fabric_scan_budget [expr {0.30 * 2500}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# CORE RESET
# rst_n is asynchronous and enters a two-flop synchronizer. It is launched at
# the core clock only so that OpenSTA times it, and is bounded to one core period.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless for an asynchronous input into a synchronizer.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous and every crossing passes a synchronizer or a
# handshake, so each direction is bounded to one core period without latency.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, in both directions.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
