# TWO LISTED INPUTS OF A USED SPARE SWAPPED
# symptom: the table says
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set channel [open $::env(ECO_MAPPING)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
close $channel

foreach line [lrange $lines 1 end] {
  lassign [split $line \t] gate name cell pins clock
  set inst [$block findInst $name]
  set inputs {}
  foreach pair [split $pins " "] {
    if {[regexp {^([^=]+)=} $pair -> pin] && [[$inst findITerm $pin] isInputSignal]} {
      lappend inputs [$inst findITerm $pin]
    }
  }
  lassign $inputs first second
  if {[llength $inputs] >= 2 && [$first getNet] ne [$second getNet]} break
}
set first_net [$first getNet]
set second_net [$second getNet]
foreach object [list $inst $first_net $second_net] {
  $object setDoNotTouch 0
}
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "[$first getName] and [$second getName] swapped"
write_db $::env(DAMAGED_DB)
