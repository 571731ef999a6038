source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster $::env(SCAN_TIE)]

# FLOP SWAP
# Every DFFHQNx* becomes the SDFHx* of the same size and threshold, under the
# same name. SI and SE are tied low through a tie cell of each flop's own
# until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size threshold]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] disconnect
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name

  set tie [odb::dbInst_create $block $tie_master "scan_tie_$swapped"]
  set tie_net [odb::dbNet_create $block "scan_tie_$swapped"]
  [$tie findITerm L] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  [$scan_flop findITerm SE] connect $tie_net
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

# CHECKS AND REPORTS
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "[llength $left] flops or latches have no scan: [lrange $left 0 9]"
}
check_supplies
check_constraints scan
report_stage scan
save_stage 3_scan.odb
