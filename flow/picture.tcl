read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [$block dbuToMicrons [$die xMin]] [$block dbuToMicrons [$die yMin]] \
  [$block dbuToMicrons [$die xMax]] [$block dbuToMicrons [$die yMax]]]

# DISPLAY
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
# Routing on the named layers, signal and clock nets alone
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) ne ""} {
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach kind {Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible true
  }
}

# Instances to mark, such as the spare groups
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
