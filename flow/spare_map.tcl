# =============================================================================
# spare_map.tcl : spare and revision cells for metal-only changes
# =============================================================================

source [file join [file dirname [info script]] spare_lookup.tcl]

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
}
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 30]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Signal pins of a cell with the cells their nets reach besides itself
proc pin_reach {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set cells {}
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend cells [$other getInst]
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend cells port
            }
        }
        dict set pins $iterm [lsort -unique $cells]
    }
    return $pins
}

# -----------------------------------------------------------------------------
# Free spare cells
# -----------------------------------------------------------------------------

# A gate is free while its outputs are open and its inputs see its own tie
# only. A tie is free while it reaches its own gate only, or nothing.
set groups [iqeq_spare_groups]
set free {}
dict for {group cells} $groups {
    set by_part {}
    foreach part $::iqeq_spare_cells inst $cells {
        dict set by_part $part $inst
    }
    foreach part $::iqeq_spare_cells inst $cells {
        if {[string match u_tie_* $part]} {
            set partner [dict get $by_part u_[string range $part 6 end]]
        } else {
            set partner [dict get $by_part u_tie_[string range $part 2 end]]
        }
        set unused 1
        dict for {iterm reached} [pin_reach $inst] {
            if {[$iterm isOutputSignal] && [string match u_tie_* $part]} {
                set unused [expr {$unused && [lsort -unique [concat $reached $partner]] eq $partner}]
            } elseif {[$iterm isOutputSignal]} {
                set unused [expr {$unused && [llength $reached] == 0}]
            } else {
                set unused [expr {$unused && $reached eq $partner}]
            }
        }
        if {$unused} {
            dict set free $inst 1
        }
    }
}

# -----------------------------------------------------------------------------
# Cells of a metal change
# -----------------------------------------------------------------------------

# With a patch table, a spare cell that it names is in use, and both cells
# of a revision bit that it names are changed.
set pairs [iqeq_revision_pairs]
set changes {}
if {[info exists ::env(SPARE_TABLE)]} {
    set names {}
    dict for {group cells} $groups {
        foreach inst $cells {
            dict set names [plain [$inst getName]] $inst
        }
    }
    set stream [open $::env(SPARE_TABLE)]
    foreach line [split [read $stream] \n] {
        set name [lindex [split $line \t] 0]
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        } elseif {[regexp {^u_regfile/g_revision\[(\d+)\]\.u_bit/u_(high|low)$} $name -> bit]} {
            dict set changes [dict get $pairs $bit high] changed
            dict set changes [dict get $pairs $bit low] changed
        } elseif {[string match {g_spare*} $name]} {
            if {![dict exists $names $name]} {
                error "$::env(SPARE_TABLE) names $name, which is no spare cell"
            }
            if {[dict exists $free [dict get $names $name]]} {
                error "$::env(SPARE_TABLE) names $name, which is free in this layout"
            }
            dict set changes [dict get $names $name] used
        }
    }
    close $stream
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

# A spare cell lists the other groups with a free cell of its master within
# 30 um, nearest first. A revision cell lists the other cell of its pair.
set offers {}
dict for {group cells} $groups {
    foreach inst $cells {
        if {[dict exists $free $inst]} {
            dict lappend offers [[$inst getMaster] getName] [list [plain $group] {*}[centre $inst]]
        }
    }
}
set entries {}
dict for {group cells} $groups {
    foreach inst $cells {
        lassign [centre $inst] x y
        set master [[$inst getMaster] getName]
        set candidates [expr {[dict exists $offers $master] ? [dict get $offers $master] : {}}]
        set nearest {}
        foreach offer $candidates {
            lassign $offer other other_x other_y
            set distance [expr {hypot($other_x - $x, $other_y - $y)}]
            if {$other eq [plain $group] || $distance > $reach} {
                continue
            }
            if {![dict exists $nearest $other] || $distance < [dict get $nearest $other]} {
                dict set nearest $other $distance
            }
        }
        set neighbours [join [dict keys [lsort -real -stride 2 -index 1 $nearest]] ,]
        lappend entries [list $inst [plain $group] [expr {$neighbours eq "" ? "-" : $neighbours}]]
    }
}
dict for {bit pair} $pairs {
    lappend entries [list [dict get $pair high] revision [[dict get $pair low] getName]]
    lappend entries [list [dict get $pair low] revision [[dict get $pair high] getName]]
}

set columns {instance cell group x_um y_um centre_x_um centre_y_um orient neighbours}
set summary [format "# %d cells: %d in %d spare groups (%d free), %d in %d revision pairs" \
    [llength $entries] [expr {[llength $entries] - 2 * [dict size $pairs]}] [dict size $groups] \
    [dict size $free] [expr {2 * [dict size $pairs]}] [dict size $pairs]]
if {[info exists ::env(SPARE_TABLE)]} {
    lappend columns change
    set counts {used 0 changed 0}
    foreach mark [dict values $changes] {
        dict incr counts $mark
    }
    append summary [format ", %d spare cells used and %d revision cells changed by %s" \
        [dict get $counts used] [dict get $counts changed] [file tail $::env(SPARE_TABLE)]]
}

set stream [open $::env(IQEQ_SPARE_MAP) w]
puts $stream "# iqeq spare map: spare and revision cells of the final layout, written by flow/spare_map.tcl"
puts $stream $summary
puts $stream "# [join $columns \t]"
foreach entry $entries {
    lassign $entry inst group neighbours
    lassign [$inst getLocation] x y
    lassign [centre $inst] centre_x centre_y
    set fields [list [$inst getName] [[$inst getMaster] getName] $group \
        [um $x] [um $y] [um $centre_x] [um $centre_y] [$inst getOrient] $neighbours]
    if {[info exists ::env(SPARE_TABLE)]} {
        lappend fields [expr {[dict exists $changes $inst] ? [dict get $changes $inst] : "-"}]
    }
    puts $stream [join $fields \t]
}
close $stream
puts "spare_map: [llength $entries] cells, [dict size $free] free spare cells, written to $::env(IQEQ_SPARE_MAP)"
