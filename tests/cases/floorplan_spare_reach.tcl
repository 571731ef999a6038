# THE SPARE GROUPS EAST OF THE TABLE COLUMN REMOVED
# symptom: registers lies within
read_db $::env(SOURCE_DB)
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[string match spare_* [$object getName]]} {
    $object setDoNotTouch 0
  }
}
set block [ord::get_db_block]
set east [expr {110 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lindex [$inst getLocation] 0] > $east} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed spare cells removed"
write_db $::env(DAMAGED_DB)
