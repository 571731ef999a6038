# ONE SPARE INPUT LEFT FLOATING
# symptom: every spare input is tied within its group
read_db $::env(SOURCE_DB)
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[string match spare_* [$object getName]]} {
    $object setDoNotTouch 0
  }
}
set iterm [[[ord::get_db_block] findInst spare_g0_aoi22x1_9] findITerm A1]
$iterm disconnect
puts "[$iterm getName] disconnected"
write_db $::env(DAMAGED_DB)
