# =============================================================================
# keepout.tcl : northeast keep-out for the process monitor
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set rows  [$block getRows]
set site  [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Keep-out box, at least the specified size, on the site and row grid
set size [ord::microns_to_dbu $::env(IQEQ_KEEPOUT)]
set core_lx [$core xMin]
set core_ly [$core yMin]
set keep_ux [$core xMax]
set keep_uy [$core yMax]
set keep_lx [expr {$core_lx + (($keep_ux - $size - $core_lx) / $site_width) * $site_width}]
set keep_ly [expr {$core_ly + (($keep_uy - $size - $core_ly) / $row_height) * $row_height}]

# Placement
odb::dbBlockage_create $block $keep_lx $keep_ly $keep_ux $keep_uy

# Routing on M1 to M4, out to the die edge beside the corner
set tech [[ord::get_db] getTech]
foreach name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        $keep_lx $keep_ly [$die xMax] [$die yMax]
}

# Rows stop short of the keep-out by the macro row halo, so no rail, tap or
# cell touches its routing obstruction.
set row_lx [expr {$keep_lx - $site_width * int(ceil([ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)] / double($site_width)))}]
set row_ly [expr {$keep_ly - $row_height * int(ceil([ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)] / double($row_height)))}]
foreach row $rows {
    set box [$row getBBox]
    if {[$box yMax] <= $row_ly || [$box xMax] <= $row_lx} {
        continue
    }
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {($row_lx - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

puts [format "keep-out: %.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns $keep_lx] [ord::dbu_to_microns $keep_ly] \
    [ord::dbu_to_microns $keep_ux] [ord::dbu_to_microns $keep_uy]]
