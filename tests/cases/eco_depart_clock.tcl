# A USED SPARE FLOP ON ANOTHER CLOCK LEAF THAN THE TABLE'S
# symptom: the table's clock is
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set channel [open $::env(ECO_MAPPING)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
close $channel

foreach line [lrange $lines 1 end] {
  lassign [split $line \t] gate name cell pins clock
  if {$clock ne "-"} break
}
set pin [[$block findInst $name] findITerm CLK]
set wanted [$pin getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![string match spare_* [$inst getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne "NULL" && $leaf ne $wanted} break
  }
}
foreach object [list [$pin getInst] $wanted $leaf] {
  $object setDoNotTouch 0
}
$pin disconnect
$pin connect $leaf
puts "[$pin getName] moved from [$wanted getName] to [$leaf getName]"
write_db $::env(DAMAGED_DB)
