source [file join [file dirname [info script]] common.tcl]

read_verilog $result/1_synth.v
link_design $::env(DESIGN)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Cells and macros of the synthesized netlist fill the core to the target
# utilization, in a rectangle whose long edges lie north and south.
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
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(ASPECT))}]

# Each SRAM column stands flush with the north edge and must leave a full
# channel to the south edge, so a small netlist gets a taller core than its
# utilization asks for.
foreach master_name {fakeregfile_128x64 fakeram7_256x32} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      incr count
    }
  }
  set height [expr {double([[[ord::get_db] findMaster $master_name] getHeight]) / $dbu}]
  set pairs [expr {ceil($count / 2.0)}]
  set column [expr {$pairs * $height + ($pairs - 1) * $::env(MACRO_STACK_GAP) + $::env(MACRO_CHANNEL)}]
  if {$column > $core_height} {
    puts [format "The %s column needs a core of %.1f um height, above the %.1f um of the utilization" \
      $master_name $column $core_height]
    set core_height $column
  }
}
set core_height [expr {$row_height * ceil($core_height / $row_height)}]
set core_width [expr {$site_width * round($core_height * $::env(ASPECT) / $site_width)}]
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
