# The lane is the one index in the instance's name (escaped in the database).
proc lane_of {name} {
  set indices [lsort -unique [regexp -all -inline -- {[0-9]+(?=\\?\])} $name]]
  if {[llength $indices] != 1} {
    error "cannot tell the lane of macro $name"
  }
  return [lindex $indices 0]
}

# place_macro snaps each macro onto the routing tracks, which can lift it past
# the row above, so a macro is lowered one M4 pitch at a time until it fits.
proc place_below {inst x top orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$top - double([[$inst getMaster] getHeight]) / $dbu}]
  while 1 {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] yMax] <= round($top * $dbu)} break
    set y [expr {$y - 0.048}]
  }
}

# Lanes 0 and 1 form the northern pair of a column, lanes 2 and 3 the pair
# below it. The even lane is mirrored, so that both pin edges face the channel.
# A pair stands 0.2 um below the one above it: abutted, the table macro's
# lowest M4 pin (rd_out[0]) lay too close to the obstruction of the macro
# below, and the router left a spacing violation beside each.
proc place_column {macros west} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
  foreach lane [lsort -integer [dict keys $macros]] {
    set inst [dict get $macros $lane]
    if {$lane % 2 == 0} {
      place_below $inst $west $top MY
    } else {
      set east [expr {double([[[dict get $macros [expr {$lane - 1}]] getBBox] xMax]) / $dbu}]
      place_below $inst [expr {$east + $::env(MACRO_CHANNEL)}] $top R0
      set top [expr {double(min([[$inst getBBox] yMin], [[[dict get $macros [expr {$lane - 1}]] getBBox] yMin])) / $dbu \
        - $::env(MACRO_STACK_GAP)}]
    }
  }
}

# SRAMS BY LANE
set ring_macros {}
set table_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { dict set ring_macros [lane_of [$inst getName]] $inst }
    fakeram7_256x32 { dict set table_macros [lane_of [$inst getName]] $inst }
  }
}
set lanes [lsort -integer [dict keys $ring_macros]]
if {![llength $lanes] || $lanes ne [lsort -integer [dict keys $table_macros]]} {
  error "ring lanes {$lanes} and table lanes {[dict keys $table_macros]} differ"
}

# COLUMNS
# Both columns stand flush with the north edge. The ring column leaves the
# framer its strip at the west edge, and the table column sits where the plan
# puts it in a 150 um core (80 um), so that the reader lies between the columns
# and the rotator lanes east of the tables.
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set ring_west [expr {$core_west + max($::env(MACRO_CHANNEL), 0.10 * $core_width)}]
set table_west [expr {$core_west + $site_width * round(0.533 * $core_width / $site_width)}]
place_column $ring_macros $ring_west
place_column $table_macros $table_west
