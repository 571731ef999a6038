# ONE SPARE NAND2 OF THE FIRST GROUP SWAPPED FOR A NOR2
# symptom: spare groups, each of the
read_db $::env(SOURCE_DB)
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[string match spare_* [$object getName]]} {
    $object setDoNotTouch 0
  }
}
set inst [[ord::get_db_block] findInst spare_g0_nand2x1_3]
$inst swapMaster [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R]
puts "[$inst getName] is now a NOR2x1"
write_db $::env(DAMAGED_DB)
