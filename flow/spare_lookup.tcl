# =============================================================================
# spare_lookup.tcl : spare groups, revision cells and free row space
# =============================================================================

# Cells of a spare group, west to east in placement order, ties beside
# their gates
set ::iqeq_spare_cells {
    u_tie_nand2_a u_nand2_a u_tie_nand2_b u_nand2_b
    u_tie_nor2_a  u_nor2_a  u_tie_nor2_b  u_nor2_b
    u_tie_inv_a   u_inv_a   u_tie_inv_b   u_inv_b   u_tie_inv_c u_inv_c
    u_tie_aoi22   u_aoi22   u_tie_oai22   u_oai22
    u_tie_xor2    u_xor2    u_tie_buf     u_buf     u_tie_flop  u_flop
}

proc iqeq_is_spare {inst} {
    return [string match {g_spare*} [$inst getName]]
}

proc iqeq_is_revision {inst} {
    return [string match {u_regfile/g_revision*} [$inst getName]]
}

# Dict from group name (g_spare[N].u_group) to its cells in placement order,
# in index order. Fails on a missing or unknown cell.
proc iqeq_spare_groups {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![iqeq_is_spare $inst]} {
            continue
        }
        if {![regexp {^(g_spare\\?\[(\d+)\\?\]\.u_group)/(\w+)$} [$inst getName] -> group index cell]} {
            error "spare [$inst getName] is not named g_spare\[N\].u_group/CELL"
        }
        if {$cell ni $::iqeq_spare_cells} {
            error "spare [$inst getName] is no cell of a spare group"
        }
        dict set found $index $cell $inst
        dict set found $index name $group
    }
    set groups {}
    foreach index [lsort -integer [dict keys $found]] {
        set cells {}
        foreach cell $::iqeq_spare_cells {
            if {![dict exists $found $index $cell]} {
                error "spare group $index has no $cell"
            }
            lappend cells [dict get $found $index $cell]
        }
        dict set groups [dict get $found $index name] $cells
    }
    if {[dict size $groups] == 0} {
        error "no spare group in the netlist"
    }
    return $groups
}

# Revision pairs by bit: high and low tie cells
proc iqeq_revision_pairs {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_regfile/g_revision\\?\[(\d+)\\?\]\.u_bit/u_(high|low)$} [$inst getName] -> bit side]} {
            dict set pairs $bit $side $inst
        }
    }
    if {[dict size $pairs] != 8} {
        error "[dict size $pairs] revision bits in the netlist, not 8"
    }
    return $pairs
}

# Offsets of a group's cells on two lines of about equal width
proc iqeq_spare_layout {cells} {
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set row_height [[$inst getMaster] getHeight]
    set places {}
    set x 0
    set line 0
    set widths {0 0}
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$line == 0 && [string match u_tie* [lindex [split [$inst getName] /] end]] && 2 * $x >= $total} {
            set line 1
            set x 0
        }
        lappend places $inst $x [expr {$line * $row_height}]
        incr x $cell_width
        lset widths $line $x
    }
    return [dict create places $places width [tcl::mathfunc::max {*}$widths] lines 2]
}

# -----------------------------------------------------------------------------
# Free row space
# -----------------------------------------------------------------------------

# Row segments by lower edge, each with the spans that fixed or firm cells
# take on it
proc iqeq_row_occupancy {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth] {}]
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        foreach y [dict keys $rows] {
            if {$y + $height <= [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            set segments {}
            foreach segment [dict get $rows $y] {
                lassign $segment row lx ux step taken
                if {[$box xMax] > $lx && [$box xMin] < $ux} {
                    lappend taken [list [$box xMin] [$box xMax]]
                }
                lappend segments [list $row $lx $ux $step $taken]
            }
            dict set rows $y $segments
        }
    }
    return $rows
}

proc iqeq_occupy {occupancy_name row lx ux} {
    upvar 1 $occupancy_name rows
    set y [[$row getBBox] yMin]
    set segments {}
    foreach segment [dict get $rows $y] {
        lassign $segment other row_lx row_ux step taken
        if {$other eq $row} {
            lappend taken [list $lx $ux]
        }
        lappend segments [list $other $row_lx $row_ux $step $taken]
    }
    dict set rows $y $segments
}

proc iqeq_row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return $row
        }
    }
    error "no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# Free spans of the rows at one lower edge, with their site step and origin
proc iqeq_free_spans {rows y} {
    set spans {}
    if {![dict exists $rows $y]} {
        return $spans
    }
    foreach segment [dict get $rows $y] {
        lassign $segment row lx ux step taken
        set start $lx
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span taken_lx taken_ux
            if {$taken_lx > $start} {
                lappend spans [list $start [expr {min($taken_lx, $ux)}] $step $lx]
            }
            set start [expr {max($start, $taken_ux)}]
        }
        if {$start < $ux} {
            lappend spans [list $start $ux $step $lx]
        }
    }
    return $spans
}

# Lower-left corner of the free box of a width over a number of rows whose
# centre lies nearest a point, within a distance: {x y distance}, or empty
proc iqeq_free_site {rows x y width lines max_distance} {
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set best ""
    foreach row_y [lsort -integer [dict keys $rows]] {
        set centre_y [expr {$row_y + $lines * $height / 2}]
        if {abs($centre_y - $y) > $max_distance} {
            continue
        }
        set spans [iqeq_free_spans $rows $row_y]
        for {set line 1} {$line < $lines} {incr line} {
            set upper [iqeq_free_spans $rows [expr {$row_y + $line * $height}]]
            set common {}
            foreach span $spans {
                lassign $span lx ux step origin
                foreach other $upper {
                    set both_lx [expr {max($lx, [lindex $other 0])}]
                    set both_ux [expr {min($ux, [lindex $other 1])}]
                    if {$both_ux > $both_lx && [lindex $other 3] % $step == $origin % $step} {
                        lappend common [list $both_lx $both_ux $step $origin]
                    }
                }
            }
            set spans $common
        }
        foreach span $spans {
            lassign $span lx ux step origin
            set low  [expr {$origin + (($lx - $origin + $step - 1) / $step) * $step}]
            set high [expr {$origin + (($ux - $width - $origin) / $step) * $step}]
            if {$high < $low} {
                continue
            }
            set want [expr {$x - $width / 2}]
            set site_x [expr {$origin + round(double($want - $origin) / $step) * $step}]
            set site_x [expr {min(max($site_x, $low), $high)}]
            set distance [expr {hypot($site_x + $width / 2 - $x, $centre_y - $y)}]
            if {$distance <= $max_distance && ($best eq "" || $distance < [lindex $best 2])} {
                set best [list $site_x $row_y $distance]
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Held from repair
# -----------------------------------------------------------------------------

# Spare and revision cells and their nets keep their drivers, loads and
# sizes, so no tie fanout repair, buffering or sizing reaches them. A value
# of 0 lets them go, for commands that skip held cells.
proc iqeq_hold_spares {{value 1}} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![iqeq_is_spare $inst] && ![iqeq_is_revision $inst]} {
            continue
        }
        $inst setDoNotTouch $value
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $net setDoNotTouch $value
            }
        }
        incr held
    }
    return $held
}
