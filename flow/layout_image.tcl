# =============================================================================
# layout_image.tcl : layout picture of a flow stage
# =============================================================================

set image_db 3_4_place_resized.odb
if {[info exists ::env(IQEQ_IMAGE_DB)]} {
    set image_db $::env(IQEQ_IMAGE_DB)
}
read_db [file join $::env(RESULTS_DIR) $image_db]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true

# A routed layout shows its wires, and its fill cells are hidden.
if {[[ord::get_db_block] designIsRouted 0]} {
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}

# About 1200 pixels across the die. Without -area this build writes nothing.
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 1200.0}] $::env(IQEQ_IMAGE)
if {![file exists $::env(IQEQ_IMAGE)]} {
    error "no image written to $::env(IQEQ_IMAGE)"
}
