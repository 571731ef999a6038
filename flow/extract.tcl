source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021), so they get the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
