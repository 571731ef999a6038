# EVERY SECOND SPARE GROUP REMOVED
# symptom: spares take
read_db $::env(SOURCE_DB)
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[string match spare_* [$object getName]]} {
    $object setDoNotTouch 0
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group] && $group % 2} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed spare cells removed"
write_db $::env(DAMAGED_DB)
