# LAYOUT PICTURE
# Cells, macros, blockages, pins and, once the block is routed, its wires. The offscreen view writes
# no image unless area and width are given.
read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[string match 6_* $::env(PICTURE_STAGE)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
}

# Spare groups, or other cells named by a pattern, in the highlight colour
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
