# ONE TABLE SRAM TURNED TO S
read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    puts "[$inst getName] turned to S"
    break
  }
}
write_db $::env(DAMAGED_DB)
