# A USED SPARE FLOP'S SCAN INPUT ON ITS OWN OUTPUT
# symptom: /SI is on
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set channel [open $::env(ECO_MAPPING)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
close $channel

foreach line [lrange $lines 1 end] {
  lassign [split $line \t] gate name cell pins clock
  if {[string match SDF* $cell]} break
}
set inst [$block findInst $name]
set scan_in [$inst findITerm SI]
set output [[$inst findITerm QN] getNet]
foreach object [list $inst [$scan_in getNet]] {
  $object setDoNotTouch 0
}
$scan_in disconnect
$scan_in connect $output
puts "[$scan_in getName] moved onto [$output getName]"
write_db $::env(DAMAGED_DB)
