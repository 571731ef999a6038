set design $::env(DESIGN)
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS)/$design.lef

set master NULL
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  error "$design.lef holds no macro $design"
}
set width [$master getWidth]
set height [$master getHeight]

# PINS
# Signal pins must sit on the outline on a pin layer, and the supplies on
# both strap layers.
set pin_layers [list $::env(PIN_LAYER_HORIZONTAL) $::env(PIN_LAYER_VERTICAL)]
set problems {}
set signals 0
foreach terminal [$master getMTerms] {
  set name [$terminal getName]
  set layers {}
  set on_edge 0
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
        set on_edge 1
      }
    }
  }
  if {[$terminal getSigType] in {POWER GROUND}} {
    foreach layer {M8 M9} {
      if {$layer ni $layers} {
        lappend problems "$name has no shape on $layer"
      }
    }
    set supply($name) [llength $layers]
  } else {
    incr signals
    foreach layer $layers {
      if {$layer ni $pin_layers} {
        lappend problems "$name has a shape on $layer"
      }
    }
    if {!$on_edge} {
      lappend problems "$name is not on the outline"
    }
  }
}
foreach net {VDD VSS} {
  if {![info exists supply($net)]} {
    lappend problems "no $net pin"
  }
}

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstructed} {
    lappend obstructed $layer
  }
}
if {[lsort $obstructed] ne [lsort {M1 M2 M3 M4 M5 M6 M7}]} {
  lappend problems "obstructions on $obstructed, expected M1 to M7"
}

if {[llength $problems]} {
  error "[llength $problems] problems in $design.lef, first: [join [lrange $problems 0 9] {; }]"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set summary [format "views_read_lef: %s %.3f x %.3f um, %d signal pins on the outline, VDD %d and VSS %d shapes on M8 and M9, obstructions on %s" \
  $design [expr {double($width) / $micron}] [expr {double($height) / $micron}] $signals $supply(VDD) $supply(VSS) [lsort $obstructed]]
puts $summary
set channel [open $::env(REPORTS)/views_read_lef_summary.rpt w]
puts $channel $summary
close $channel
