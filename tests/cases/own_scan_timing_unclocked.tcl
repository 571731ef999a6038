# ONE SCAN FLOP'S CLOCK PIN DISCONNECTED
read_db $::env(SOURCE_DB)
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flop [lindex [lsort -index 0 $flops] 0]
[[lindex $flop 1] findITerm CLK] disconnect
puts "[lindex $flop 0]/CLK disconnected"
write_db $::env(DAMAGED_DB)
