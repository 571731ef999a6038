# The router tapers a clock net to the LEF width and spacing where it meets a
# cell pin. The database marks those wires TAPER, but the router ignores the
# mark when it reads routing back, so an ECO route held the pin connections
# to the double spacing (422 markers on M1 and M2 in run 5). The clock rules
# therefore keep the LEF spacing on the cells' pin layers and on the layer
# above them, where the pin-access vias land.
proc clock_rules_fix {} {
  set block [ord::get_db_block]

  # Pin layers and the one above
  set pin_level 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $masters [$master getName]]} continue
    dict set masters [$master getName] 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            set pin_level [expr {max($pin_level, [$layer getRoutingLevel])}]
          }
        }
      }
    }
  }
  if {$pin_level == 0} {
    error "no cell pin found on a routing layer"
  }
  set pin_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $pin_level + 1} {
      lappend pin_layers $layer
    }
  }

  # Clock rules
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getSigType] eq "CLOCK" && $rule ni $rules} {
      lappend rules $rule
    }
  }
  foreach rule $rules {
    foreach layer $pin_layers {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        $layer_rule setSpacing [$layer getSpacing]
        $layer_rule setWidth [$layer getWidth]
      }
    }
  }
  puts "[llength $rules] clock rules keep the LEF width and spacing on [lmap layer $pin_layers {$layer getName}]"
}
