# ONE FRONT-END PIN MOVED TO THE EAST EDGE
read_db $::env(SOURCE_DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {fe_data[0]} -layer M4 -pin_size {0.2 0.024} -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu / 2 + 0.012}]]
puts "fe_data\[0\] moved to the east edge"
write_db $::env(DAMAGED_DB)
