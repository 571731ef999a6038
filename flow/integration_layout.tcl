set_thread_count $::env(THREADS)
read_db $::env(RESULT)/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set figures {}

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
lappend figures "die [microns [$die dx]] x [microns [$die dy]] um" "core [microns [$core dx]] x [microns [$core dy]] um"

# SUPPLY PINS AND STRAPS
# Straps are grouped by layer, direction and width. The steps between
# neighbouring centres are counted, and the three most frequent are given.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pins "[[$box getTechLayer] getName] [microns [$box getDX]] x [microns [$box getDY]] um"
      }
    }
  }
  if {![dict size $pins]} {
    error "$name has no pins"
  }
  dict for {key count} $pins {
    lappend figures "$name pins $count on $key"
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set width [microns [expr {min([$box getDX], [$box getDY])}]]
      set centre [microns [expr {($vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0}]]
      dict lappend straps "[[$box getTechLayer] getName] [expr {$vertical ? {vertical} : {horizontal}}] $width um" $centre
    }
  }
  if {![dict size $straps]} {
    error "$name has no straps"
  }
  foreach key [lsort [dict keys $straps]] {
    set centres [lsort -real -unique [dict get $straps $key]]
    set steps {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
      dict incr steps [format %.3f [expr {[lindex $centres $index] - [lindex $centres $index-1]}]]
    }
    set common [lmap {step count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $steps] 0 5] {string cat "$step um x$count"}]
    lappend figures "$name straps $key, [llength $centres] tracks from [lindex $centres 0] um, steps [join $common {, }]"
  }
}

# SIGNAL PINS
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [expr {$y >= [$die yMax] - $dbu ? "north" : $y <= [$die yMin] + $dbu ? "south" :
        $x <= [$die xMin] + $dbu ? "west" : "east"}]
      dict incr pins "$edge [[$box getTechLayer] getName] [regsub {\[.*} [$bterm getName] {}]"
    }
  }
}
foreach key [lsort [dict keys $pins]] {
  lappend figures "pins $key [dict get $pins $key]"
}
foreach name {clk hclk rst_n hresetn scan_en} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend figures "port $name on [[$box getTechLayer] getName] at x [microns [expr {([$box xMin] + [$box xMax]) / 2}]] um,\
 y [microns [expr {([$box yMin] + [$box yMax]) / 2}]] um"
}

set channel [open $::env(INTEGRATION)/layout_summary.rpt w]
puts $channel [join $figures "\n"]
close $channel
