proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc column_edge {macros side} {
  set edges {}
  foreach inst [dict values $macros] {
    set box [$inst getBBox]
    lappend edges [expr {double([$box $side]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  return [tcl::mathfunc::[expr {$side eq "xMin" ? "min" : "max"}] {*}$edges]
}

# Each interface takes its own stretch of an edge, and a bus keeps its bits in
# lane order, so that lane j's pins lie nearest lane j's logic. The placer
# lays a group out from south to north and from west to east.
proc pin_group {edge from to names} {
  set_io_pin_constraint -region $edge:[format %.3f-%.3f $from $to] -pin_names $names -group -order
}

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set data_width [llength [get_ports fe_data[*]]]

# WEST
# Front-end samples next to the framer, crossing bus below, lane 0 northmost.
pin_group left [expr {0.55 * $die_height}] [expr {0.95 * $die_height}] \
  [lreverse [concat fe_valid [bits fe_data $data_width]]]
pin_group left [expr {0.05 * $die_height}] [expr {0.35 * $die_height}] \
  [lreverse [concat xbi_valid [bits xbi_data $data_width]]]

# NORTH
# Samples above the reader between the SRAM columns, bins above the rotator lanes.
set ring_east [column_edge $ring_macros xMax]
set table_west [column_edge $table_macros xMin]
set table_east [column_edge $table_macros xMax]
pin_group top [expr {$ring_east + 1}] [expr {$table_west - 1}] \
  [concat te_smp_valid [bits te_smp_data $data_width] te_smp_last te_smp_ready]
pin_group top [expr {$table_east + 1}] [expr {$die_width - 2}] \
  [concat te_bin_valid [bits te_bin_data $data_width] te_bin_last te_bin_ready]

# EAST
# Equalizer beside the rotator lanes, timing correction, crossing bus below,
# lane 0 northmost.
pin_group right [expr {0.55 * $die_height}] [expr {0.95 * $die_height}] \
  [lreverse [concat eq_valid [bits eq_data $data_width] eq_last eq_ready]]
pin_group right [expr {0.40 * $die_height}] [expr {0.52 * $die_height}] \
  [lreverse [concat tc_valid [bits tc_data 24]]]
pin_group right [expr {0.05 * $die_height}] [expr {0.35 * $die_height}] \
  [lreverse [concat xbo_valid [bits xbo_data $data_width]]]

# SOUTH
# Scan, core clock and reset, then AHB-Lite below the control logic.
pin_group bottom [expr {0.10 * $die_width}] [expr {0.24 * $die_width}] \
  [concat scan_en [bits scan_in 8]]
pin_group bottom [expr {0.26 * $die_width}] [expr {0.30 * $die_width}] {rst_n clk}
pin_group bottom [expr {0.32 * $die_width}] [expr {0.75 * $die_width}] \
  [concat hclk hresetn ahb_hsel [bits ahb_haddr 12] [bits ahb_htrans 2] ahb_hwrite \
    [bits ahb_hsize 3] ahb_hready [bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bits ahb_hrdata 32]]
pin_group bottom [expr {0.80 * $die_width}] [expr {0.92 * $die_width}] [bits scan_out 8]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -min_distance 2 -min_distance_in_tracks
