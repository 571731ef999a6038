set limit 35.0

if {![file exists $::env(OWN_ODB)]} {
  puts "own-slvt: FAIL, $::env(OWN_ODB) does not exist"
  exit 1
}
read_db $::env(OWN_ODB)
set block [ord::get_db_block]

# COUNT BY THRESHOLD
# Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) carry
# no logic and are left out, as are the SRAM macros.
set counts [dict create L 0 R 0 SL 0]
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $threshold
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {[llength $unknown] || $total == 0} {
  puts "own-slvt: FAIL, [llength $unknown] cells of no known threshold ([lsort -unique $unknown]), $total counted"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set figures [format "SLVT %.1f%% of %d cells (limit %.0f%%), LVT %d, RVT %d, SLVT %d, %d fill, decap and tap cells left out, on %s" \
  $share $total $limit [dict get $counts L] [dict get $counts R] [dict get $counts SL] $left_out $::env(OWN_ODB)]
if {$share <= $limit} {
  puts "own-slvt: PASS, $figures"
} else {
  puts "own-slvt: FAIL, $figures"
  exit 1
}
