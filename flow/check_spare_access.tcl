set_thread_count $::env(THREADS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# PIN ACCESS
# The router's own pin access analysis, on the spares where they stand among
# the routed block's cells. A metal-only change rewires the metal, so the
# wires routed today do not count as blockages.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
pin_access

set pins 0
set blocked {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    if {![llength [$iterm getPrefAccessPoints]]} {
      lappend blocked [$iterm getName]
    }
  }
}
if {$pins == 0} {
  puts "check-spare-access: FAIL, no spare pin in $::env(CHECK_DB)"
  exit 1
}
if {[llength $blocked]} {
  puts "check-spare-access: FAIL, [llength $blocked] of $pins spare pins have no access point: [lrange $blocked 0 9]"
  exit 1
}
puts "check-spare-access: PASS, every one of $pins spare pins has an access point"
