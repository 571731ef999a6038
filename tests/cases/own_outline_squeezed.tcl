# CORE TEN PERCENT LOWER, SO ITS ASPECT LEAVES 1.4:1
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [expr {round(0.9 * [$core dy])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
puts "core height cut from [$core dy] to $height database units"
write_db $::env(DAMAGED_DB)
