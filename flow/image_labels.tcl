# =============================================================================
# image_labels.tcl : SRAM names and class legend of a picture
# =============================================================================

# SRAM names at their centres
proc iqeq_label_srams {block} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set name [lindex [split [$inst getName] /] end-1]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            add_label -position [list $x $y] -anchor center -color white -size 14 $name
        }
    }
}

# Legend in a band of the given rows below the die, two columns of entries:
# one for each class with its member count, then the plain texts. Returns
# the area and resolution for save_image, 1200 pixels across the die.
proc iqeq_legend {block classes members texts rows} {
    set die   [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set x_min [ord::dbu_to_microns [$die xMin]]
    set y_min [ord::dbu_to_microns [$die yMin]]
    set scale [expr {$width / 1200.0}]
    set row   [expr {24 * $scale}]
    set entry 0
    foreach {class group colour title} $classes {
        set x [expr {$x_min + ($entry % 2) * $width / 2.0 + 2.0}]
        set y [expr {$y_min - (1 + $entry / 2) * $row}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 16 "\u2588\u2588"
        add_label -position [list [expr {$x + 40 * $scale}] $y] -anchor "left center" -color white -size 14 \
            "$title  [llength [dict get $members $class]]"
        incr entry
    }
    foreach text $texts {
        set x [expr {$x_min + ($entry % 2) * $width / 2.0 + 2.0}]
        set y [expr {$y_min - (1 + $entry / 2) * $row}]
        add_label -position [list [expr {$x + 40 * $scale}] $y] -anchor "left center" -color white -size 14 $text
        incr entry
    }
    set area [list $x_min [expr {$y_min - $rows * $row}] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    return [list $area $scale]
}
