source [file join [file dirname [info script]] func.sdc]

# SCAN
# The flow leaves the scan enable free at the functional periods. With it held
# high the clock gates pass no edge in OpenSTA, and the gated flops' shift
# paths would get no hold repair.
unset_case_analysis [get_ports scan_en]

# Sign-off holds the enable by case analysis in both modes and times no path
# from it, so here it only needs a clock to be seen at all. It is timed from
# the ideal clk edge, and its hold check, which would draw buffers into the
# enable's tree, is removed.
set_input_delay -clock clk -max $core_scan_budget [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
