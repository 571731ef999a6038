source [file join [file dirname [info script]] common.tcl]

read_verilog $result/1_synth.v
link_design $::env(DESIGN)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The core was fixed at RTL freeze, so a later netlist change cannot move the
# outline. Utilization is reported against it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
set site_width 0.054
set row_height 0.27
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "core side $size um is not a whole number of $step um steps"
  }
}
set margin $::env(CORE_MARGIN)
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS AND PINS
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# CHECKS AND REPORTS
check_macros
check_supplies
check_constraints floorplan
report_stage floorplan
save_stage 2_floorplan.odb
