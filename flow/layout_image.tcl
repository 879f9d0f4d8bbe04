# =============================================================================
# place_image.tcl : layout picture after global placement
# =============================================================================

read_db $::env(RESULTS_DIR)/3_4_place_resized.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true

# About 1200 pixels across the die. Without -area this build writes nothing.
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 1200.0}] $::env(IQEQ_IMAGE)
if {![file exists $::env(IQEQ_IMAGE)]} {
    error "no image written to $::env(IQEQ_IMAGE)"
}
