# CORE AND DIE FIVE PERCENT LARGER AT THE SAME 1.4:1
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {round(1.05 * [$core dx])}]
set height [expr {round(1.05 * [$core dy])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $width - [$core dx]}] \
  [expr {[$die yMax] + $height - [$core dy]}]]
puts "core grown from [$core dx] x [$core dy] to $width x $height database units"
write_db $::env(DAMAGED_DB)
