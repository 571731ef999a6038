# THE FIRST SPARE GROUP UNDER M1 TO M3 OBSTRUCTIONS
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_g0_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "spare group 0 obstructed on M1 to M3"
write_db $::env(DAMAGED_DB)
