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

# FANOUT
# Select and stall nets of up to 72 loads spread across the lanes, and one of
# them, driven by a single BUFx10, broke the 320 ps slew limit once extracted.
# Repair splits every net above 32 loads into a buffered tree.
set_max_fanout 32 [current_design]

# SCAN OUTPUT GATES
# Each scan output leaves through an AND with scan_en. With the enable free,
# the flow would time scan_en into scan_out at the functional periods, a path
# that exists only in shift, where sign-off times it at 10 ns. In functional
# mode sign-off holds scan_en low and the path is constant.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
