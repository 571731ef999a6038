# THE FIRST PIN OF LANE 0 AND THE LAST OF LANE 3 OF TE_SMP_DATA TRADE PLACES
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {{te_smp_data[0]} {te_smp_data[127]}}
set places {}
foreach name $names {
  set box [[$block findBTerm $name] getBBox]
  set layer [[[lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $layer [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
}
foreach name $names place [lreverse $places] {
  lassign $place x y layer width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}
puts "te_smp_data\[0\] and te_smp_data\[127\] swapped"
write_db $::env(DAMAGED_DB)
