# =============================================================================
# eco1_image.tcl : ECO 1 layout picture, new cells marked
# =============================================================================

read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set block [ord::get_db_block]
set image $::env(IQEQ_IMAGE)

source [file join [file dirname [info script]] eco1_names.tcl]

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Cells that the start database lacks, written by eco1_nets.py, and the
# registers whose cones were replaced.
set added   [read_names [file join $::env(RESULTS_DIR) eco1_added_cells.txt]]
set changed [read_names [file join $::env(RESULTS_DIR) eco1_reconnected_cells.txt]]

set classes {
    registers 4 #ec2020 "new registers"
    logic     1 #ebeb21 "new logic of the copied cones"
    buffers   6 #862886 "buffers of new loads and of the repair"
    changed   2 #21ebeb "start registers with new connections"
}
foreach {class group colour title} $classes {
    dict set members $class {}
}
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1_image: added cell $name is not in 6_final.odb"
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict lappend members registers $inst
    } elseif {[string match eco1_cell* $name]} {
        dict lappend members logic $inst
    } else {
        dict lappend members buffers $inst
    }
}
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1_image: reconnected cell $name is not in 6_final.odb"
    }
    dict lappend members changed $inst
}

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Background" color black

foreach {class group colour title} $classes {
    foreach inst [dict get $members $class] {
        gui::highlight_inst [$inst getName] $group
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set name [lindex [split [$inst getName] /] end-1]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color white -size 14 $name
    }
}

# The legend takes a band below the die, two columns of entries.
set die   [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set x_min [ord::dbu_to_microns [$die xMin]]
set y_min [ord::dbu_to_microns [$die yMin]]
set scale [expr {$width / 1200.0}]
set row   [expr {24 * $scale}]
set band  [expr {4 * $row}]
set entry 0
foreach {class group colour title} $classes {
    set x [expr {$x_min + ($entry % 2) * $width / 2.0 + 2.0}]
    set y [expr {$y_min - (1 + $entry / 2) * $row}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 16 "\u2588\u2588"
    add_label -position [list [expr {$x + 40 * $scale}] $y] -anchor "left center" -color white -size 14 \
        "$title  [llength [dict get $members $class]]"
    puts "eco1_image: $title [llength [dict get $members $class]]"
    incr entry
}

set area [list $x_min [expr {$y_min - $band}] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
file delete $image
save_image -area $area -resolution $scale $image
if {![file exists $image]} {
    error "eco1_image: no image written to $image"
}
