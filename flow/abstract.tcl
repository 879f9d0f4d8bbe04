# =============================================================================
# abstract.tcl : abstract LEF with the keep-out corner open
# =============================================================================

source [file join [file dirname [info script]] lookup.tcl]

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set die     [$block getDieArea]
set keepout [iqeq_keepout]

# The M1 to M4 obstruction of the keep-out runs out to the die edge, so the
# open corner does too.
set corner_lx [$keepout xMin]
set corner_ly [$keepout yMin]
set corner_ux [$die xMax]
set corner_uy [$die yMax]
set corner [odb::new_Rect $corner_lx $corner_ly $corner_ux $corner_uy]

proc overlaps {box corner} {
    expr {[$box xMax] > [$corner xMin] && [$box xMin] < [$corner xMax]
        && [$box yMax] > [$corner yMin] && [$box yMin] < [$corner yMax]}
}

# -----------------------------------------------------------------------------
# Corner empty on M1 to M4
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $corner]} {
        error "instance [$inst getName] lies in the keep-out corner"
    }
}

set hits [lindex [iqeq_wire_census $corner] 1]
if {[llength $hits]} {
    error "[llength $hits] signal wires on M1 to M4 in the keep-out corner, first [lindex $hits 0]"
}

# -----------------------------------------------------------------------------
# Shapes of M5 to M9 over the corner
# -----------------------------------------------------------------------------

set upper {M5 M6 M7 M8 M9 V5 V6 V7 V8}
set found {}

# Vias are taken as their whole box on both metals and the cut.
proc add_shape {box layer} {
    upvar found found corner corner upper upper
    if {$layer ni $upper} {
        error "block shape on $layer in the keep-out corner"
    }
    dict lappend found $layer [list \
        [expr {max([$box xMin], [$corner xMin])}] [expr {max([$box yMin], [$corner yMin])}] \
        [expr {min([$box xMax], [$corner xMax])}] [expr {min([$box yMax], [$corner yMax])}]]
}

proc add_via {box via} {
    upvar found found corner corner upper upper
    set bottom [$via getBottomLayer]
    foreach layer [list $bottom [$bottom getUpperLayer] [$via getTopLayer]] {
        add_shape $box [$layer getName]
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box $corner]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                add_via $box $via
            } else {
                add_shape $box [[$box getTechLayer] getName]
            }
        }
    }
}

set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {![overlaps $segment $corner]} {
                continue
            }
            if {[$segment isVia]} {
                set via [$segment getVia]
                if {$via eq "NULL"} {
                    set via [$segment getTechVia]
                }
                add_via $segment $via
            } else {
                add_shape $segment [[$segment getTechLayer] getName]
            }
        }
    }
}

# Pin shapes stay pins, so a shape inside a pin of its own layer is dropped,
# and so is one inside another shape.
proc contains {outer inner} {
    lassign $outer outer_lx outer_ly outer_ux outer_uy
    lassign $inner inner_lx inner_ly inner_ux inner_uy
    expr {$inner_lx >= $outer_lx && $inner_ly >= $outer_ly && $inner_ux <= $outer_ux && $inner_uy <= $outer_uy}
}

set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set kept {}
dict for {layer rects} $found {
    set rects [lsort -unique $rects]
    set outers $rects
    if {[dict exists $pins $layer]} {
        lappend outers {*}[dict get $pins $layer]
    }
    foreach rect $rects {
        set inside 0
        foreach outer $outers {
            if {$outer ne $rect && [contains $outer $rect]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            dict lappend kept $layer $rect
        }
    }
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The tool writes the outline, the pins and a full obstruction on every layer
# in use, and only its obstruction section is replaced.
set abstract [file join $output iqeq.lef]
write_abstract_lef -bloat_occupied_layers $abstract
set stream [open $abstract]
set text [read $stream]
close $stream

if {![regexp -indices {\n  OBS\n.*?\n  END\nEND iqeq\n} $text section]} {
    error "no obstruction section in $abstract"
}
set used [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]]
if {![llength $used]} {
    error "no obstructed layer in $abstract"
}

proc microns {values} {
    set words {}
    foreach value $values {
        lappend words [format %.3f [ord::dbu_to_microns $value]]
    }
    return [join $words]
}

# L-shaped outline without the corner, south part then west part
set outline [list \
    [list [$die xMin] [$die yMin] [$die xMax] $corner_ly] \
    [list [$die xMin] $corner_ly $corner_lx [$die yMax]]]

set lines {"  OBS"}
lappend lines "    LAYER OVERLAP ;"
foreach rect $outline {
    lappend lines "      RECT [microns $rect] ;"
}
foreach {match layer} $used {
    lappend lines "    LAYER $layer ;"
    foreach rect $outline {
        lappend lines "      RECT [microns $rect] ;"
    }
    if {[dict exists $kept $layer]} {
        foreach rect [dict get $kept $layer] {
            lappend lines "      RECT [microns $rect] ;"
        }
    }
}
foreach layer [dict keys $kept] {
    if {$layer ni $used} {
        lappend lines "    LAYER $layer ;"
        foreach rect [dict get $kept $layer] {
            lappend lines "      RECT [microns $rect] ;"
        }
    }
}
lappend lines "  END" "END iqeq" ""

set stream [open $abstract w]
puts -nonewline $stream [string replace $text {*}$section "\n[join $lines \n]"]
close $stream

set counts {}
dict for {layer rects} $kept {
    lappend counts "$layer [llength $rects]"
}
puts [format "abstract: corner %s open on M1 to M4, obstructions over it %s" \
    [microns [list $corner_lx $corner_ly $corner_ux $corner_uy]] [join $counts ", "]]
