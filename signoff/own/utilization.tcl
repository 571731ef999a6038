read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# Fill and decap cells (LEF class CORE SPACER) are left out; taps count.
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $square}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
puts [format "utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f over a core of %.1f x %.1f um)" \
  [expr {100.0 * $used / $core_area}] [dict get $area cells] [dict get $area taps] [dict get $area macros] \
  [expr {[$core dx] / sqrt($square)}] [expr {[$core dy] / sqrt($square)}]]
