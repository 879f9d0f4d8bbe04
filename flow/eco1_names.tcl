# =============================================================================
# eco1_names.tcl : name lists and shared procedures of the ECO 1 steps
# =============================================================================

# One name a line, returned as a dict for lookups
proc read_names {path} {
    set stream [open $path]
    set names {}
    foreach line [split [read $stream] \n] {
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $stream
    return $names
}

# dont_touch on each object that lacks it, and the list of those set, for
# eco1_release to clear again
proc eco1_hold {objects} {
    set held {}
    foreach object $objects {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held $object
        }
    }
    return $held
}

proc eco1_release {objects} {
    foreach object $objects {
        $object setDoNotTouch 0
    }
}

# Detailed placement with the start cells locked, so that the placer moves
# only the new ones; each goes back to its own status afterwards.
proc eco1_legalize {start_cells} {
    set held {}
    foreach inst $start_cells {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}
