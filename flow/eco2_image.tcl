# =============================================================================
# eco2_image.tcl : ECO 2 layout picture, used spares marked
# =============================================================================

# Environment: IQEQ_IMAGE, ECO2_APPLY_REPORT (the pins that the change
# connected, as eco2_apply.tcl lists them)

read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set block [ord::get_db_block]
set image $::env(IQEQ_IMAGE)

proc plain {name} {
    return [string map {\\ {}} $name]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Instances of the applied connections, read from the stage's report
set connected {}
set stream [open $::env(ECO2_APPLY_REPORT)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\d+\s+(\S+)\s+\S+\s+\S+\s+->} $line -> name]} {
        dict set connected $name 1
    }
}
close $stream
if {[dict size $connected] == 0} {
    error "eco2_image: no connection in $::env(ECO2_APPLY_REPORT)"
}

set classes {
    spares   4 #ec2020 "spare cells in use"
    revision 6 #862886 "revision bit 0"
    kept     2 #21ebeb "kept cells with a new connection"
}
foreach {class group colour title} $classes {
    dict set members $class {}
}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $connected $name]} {
        continue
    }
    if {[string match {g_spare*} $name]} {
        dict lappend members spares $inst
    } elseif {[string match {u_regfile/g_revision*} $name]} {
        dict lappend members revision $inst
    } else {
        dict lappend members kept $inst
    }
}
set found 0
foreach {class group colour title} $classes {
    incr found [llength [dict get $members $class]]
}
if {$found != [dict size $connected]} {
    error "eco2_image: $found of [dict size $connected] connected cells found in 6_final.odb"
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

# The cells are a few hundred nanometres wide, so each also gets a ring
# that shows at the picture's scale.
foreach {class group colour title} $classes {
    foreach inst [dict get $members $class] {
        gui::highlight_inst [$inst getName] $group
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color $colour -size 18 "\u25cb"
    }
}

source [file join [file dirname [info script]] image_labels.tcl]
iqeq_label_srams $block
lassign [iqeq_legend $block $classes $members {} 3] area scale
foreach {class group colour title} $classes {
    puts "eco2_image: $title [llength [dict get $members $class]]"
}

file delete $image
save_image -area $area -resolution $scale $image
if {![file exists $image]} {
    error "eco2_image: no image written to $image"
}
