source [file join [file dirname [info script]] common.tcl]

set views $::env(VIEWS)
set design $::env(DESIGN)
read_db $result/final.odb
set block [ord::get_db_block]

# SUPPLY PINS
# The abstract takes its supply pins from the block's supply terminals, and
# without them on both strap layers integration could not connect the grid.
foreach net {VDD VSS} {
  set layers {}
  set terminal [$block findBTerm $net]
  if {$terminal ne "NULL"} {
    foreach pin [$terminal getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      error "$net has no pin shape on $layer in final.odb"
    }
  }
}

# NETLISTS
# Fill, decap and tap cells have no function, so simulation goes without them.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_lvs.v

# PARASITICS
# The platform's extraction rules hold one corner, so the flow's SPEF is the
# only RC corner there is.
set source [open $result/final.spef]
set target [open $views/$design.spef w]
fcopy $source $target
close $source
close $target

# ABSTRACT
# Every layer that holds a shape is written as one obstruction over the whole
# block. Only M1 to M7 are kept, so the M8 and M9 straps stay reachable as the
# supply pins, and the threshold implants are left to the layout.
write_abstract_lef -bloat_occupied_layers $views/$design.full.lef
set channel [open $views/$design.full.lef]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set in_obstruction 0
set keep_layer 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep_layer [regexp {^M[1-7]$} $layer]
  }
  if {!$in_obstruction || $keep_layer} {
    lappend kept $line
  }
}
set channel [open $views/$design.lef.tmp w]
puts -nonewline $channel [join $kept "\n"]
close $channel
file delete $views/$design.full.lef
file rename -force $views/$design.lef.tmp $views/$design.lef

set summary "views: abstract, netlists and SPEF written, [llength $physical] physical-only cell types left out of $design.v"
puts $summary
set channel [open $reports/views_summary.rpt w]
puts $channel $summary
close $channel
