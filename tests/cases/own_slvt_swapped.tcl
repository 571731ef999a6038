# EVERY CELL WITH AN SLVT TWIN SWAPPED TO IT, THE DONT_TOUCH SPARES ASIDE
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(DAMAGED_DB)
