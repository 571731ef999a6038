# ONE SPARE FLOP MOVED BY ONE ROW
# symptom: keep their masters, places and orientations
read_db $::env(SOURCE_DB)
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[string match spare_* [$object getName]]} {
    $object setDoNotTouch 0
  }
}
set inst [[ord::get_db_block] findInst spare_g0_sdfhx1_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 270 * 2}]
$inst setPlacementStatus FIRM
puts "[$inst getName] moved two rows north"
write_db $::env(DAMAGED_DB)
