# =============================================================================
# spares.tcl : spare groups fixed at their grid sites
# =============================================================================

source [file join [file dirname [info script]] spare_lookup.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Grid of about 30 um over the core. A point that falls on a macro or the
# keep-out moves to the nearest room within half a pitch, and one that then
# lies within 12 um of a kept group is dropped.
set pitch      [ord::microns_to_dbu 30]
set max_shift  [ord::microns_to_dbu 15]
set min_apart  [ord::microns_to_dbu 12]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($core_width) / $pitch))}]
set rows    [expr {max(1, round(double($core_height) / $pitch))}]

set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list \
            [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}] \
            [expr {[$core yMin] + round(($row + 0.5) * $core_height / $rows)}]]
    }
}

# Groups of the netlist, in index order
set groups [iqeq_spare_groups]
set layout [iqeq_spare_layout [lindex [dict values $groups] 0]]
set width  [dict get $layout width]

# Sites for every point, nearest first
set occupancy [iqeq_row_occupancy]
set found {}
foreach point $points {
    lassign $point x y
    set site [iqeq_free_site $occupancy $x $y $width 2 $max_shift]
    if {$site ne ""} {
        lappend found [list {*}$site $x $y]
    }
}
set kept {}
foreach candidate [lsort -real -index 2 $found] {
    lassign $candidate site_x site_y
    set clash 0
    foreach other $kept {
        if {hypot([lindex $other 0] - $site_x, [lindex $other 1] - $site_y) < $min_apart} {
            set clash 1
            break
        }
    }
    if {!$clash} {
        lappend kept $candidate
    }
}

# Groups follow the grid, south to north and west to east
set kept [lsort -integer -index 4 [lsort -integer -index 3 $kept]]
foreach candidate $kept {
    lassign $candidate site_x site_y distance grid_x grid_y
    puts [format "spares: site %8.3f %8.3f um for grid point %8.3f %8.3f, %.1f um away" \
        [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $site_y] \
        [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y] [ord::dbu_to_microns [expr {round($distance)}]]]
}
if {[llength $kept] != [dict size $groups]} {
    utl::error FLW 961 "spares: [llength $kept] grid sites in the standard-cell area, [dict size $groups] spare groups in the netlist"
}

# Placement, fixed (FIRM in the database, FIXED in DEF)
set sites_file [open $::env(RESULTS_DIR)/spare_sites.tsv w]
puts $sites_file "# spare_sites.tsv : fixed sites of the spare and revision cells"
puts $sites_file "# Written by flow/spares.tcl and flow/revision.tcl, read by signoff/scripts/spare_check.tcl."
puts $sites_file "# instance\tcell\tgroup\tgrid_x_um\tgrid_y_um\tx_um\ty_um\torient"
foreach group [dict keys $groups] candidate $kept {
    lassign $candidate site_x site_y distance grid_x grid_y
    set cells [dict get $groups $group]
    foreach {inst offset_x offset_y} [dict get [iqeq_spare_layout $cells] places] {
        set x [expr {$site_x + $offset_x}]
        set y [expr {$site_y + $offset_y}]
        set row [iqeq_row_at $x $y]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        iqeq_occupy occupancy $row $x [expr {$x + [[$inst getMaster] getWidth]}]
        puts $sites_file [join [list [$inst getName] [[$inst getMaster] getName] $group \
            [format %.3f [ord::dbu_to_microns $grid_x]] [format %.3f [ord::dbu_to_microns $grid_y]] \
            [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$row getOrient]] "\t"]
    }
}
close $sites_file
puts [format "spares: %d groups fixed, grid of %d x %d points at %.1f x %.1f um" \
    [dict size $groups] $columns $rows \
    [ord::dbu_to_microns [expr {$core_width / $columns}]] [ord::dbu_to_microns [expr {$core_height / $rows}]]]
