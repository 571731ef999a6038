source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 10_droute.odb
set block [ord::get_db_block]

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ROUTED TIMING
# Extraction drops the router's patches from the database that it runs on, so
# the routed layout is extracted in a session of its own.
set ::env(EXTRACT_DB) 10_droute.odb
set ::env(EXTRACT_SPEF) $result/10_droute.spef
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_parasitics $result/10_droute.spef
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Routed: worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] $worst_hold]

# HOLD ECO
# Hold is repaired on estimated parasitics before routing, and the extracted
# layout can miss it by a few ps. Such misses get hold buffers as an ECO: the
# fill is taken out, the buffers are placed, the fill goes back, and only the
# nets whose pins changed or moved are routed again.
if {$worst_hold < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  # Plain fillers only, since a decap's M1 obstruction beside a moved cell can
  # take away a pin's last access point.
  filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  set dirty {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Hold ECO: [dict size $dirty] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/final_eco_congestion.rpt
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

  # The router can stop on a pin left without an access point (DRT-1231),
  # hemmed in by wires of nets that the ECO did not touch. The wires at that
  # cell are taken out too, and the route is run again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/final_eco_drc.rpt -verbose 1]} message]} break
    if {$attempt >= 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> blocked]} {
      error "the hold ECO's detailed route stopped: $message"
    }
    set inst [$block findInst $blocked]
    if {$inst eq "NULL"} {
      error "the hold ECO's detailed route stopped at $blocked, which is not an instance"
    }
    puts "Hold ECO: no access point at $blocked, its nets are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {![design_is_routed]} {
    error "the hold ECO left nets unrouted"
  }
  global_connect
  check_placement -verbose
}

# HAND-OFF FILES
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $result/final.odb
write_def $result/final.def
write_verilog $result/final.v
write_sdc -no_timestamp $result/final.sdc

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021), so they get the extraction rules' values. Extraction
# fills the database, and timing sees it only once the SPEF is read back.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result/final.spef
read_parasitics $result/final.spef

# POWER GRID
# The flow's own drop estimate, with vectorless activity, is a report only.
# Sign-off judges the drop at the workload's activity.
foreach net {VDD VSS} {
  if {[catch {analyze_power_grid -net $net -corner slow -error_file $reports/final_grid_$net.rpt} message]} {
    puts "Power grid analysis of $net stopped: $message"
  }
}

# CHECKS AND REPORTS
tee -quiet -file $reports/final_skew.rpt {report_clock_skew -setup -digits 1}
tee -quiet -append -file $reports/final_skew.rpt {report_clock_skew -hold -digits 1}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_supplies
check_constraints final
report_stage final
