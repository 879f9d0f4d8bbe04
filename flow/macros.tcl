# =============================================================================
# macros.tcl : SRAM row along the north core edge
# =============================================================================

source [file join [file dirname [info script]] lookup.tcl]

set block  [ord::get_db_block]
set macros [iqeq_sram_macros]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

# -----------------------------------------------------------------------------
# Slice columns
# -----------------------------------------------------------------------------

# Columns that a data bus of the macro needs: its bits over the rows that its
# pin span covers, one register a row.
proc bus_columns {inst bus row_height} {
    set low  ""
    set high ""
    set bits 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![string match "${bus}\\\[*" [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
        incr bits
    }
    if {$bits == 0} {
        error "[$inst getName] has no $bus pins"
    }
    set rows [expr {max(1, int(($high - $low) / $row_height) + 1)}]
    return [expr {($bits + $rows - 1) / $rows}]
}

proc slice_columns {inst row_height} {
    return [expr {[bus_columns $inst rd_out $row_height] + [bus_columns $inst wd_in $row_height]}]
}

# Registers of the bit-slice instances whose path matches a pattern
proc slice_bits {pattern} {
    set bits 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [file dirname [$inst getName]]]} {
            incr bits
        }
    }
    if {$bits == 0} {
        error "no slice register matches $pattern"
    }
    return $bits
}

# Pipeline and operand slices share a strip with the SRAM slices. A column of
# them holds one register for each row beside the pins of a 2048x39 array.
set coef0 [dict get $macros u_coef0]
set pin_rows [expr {int(([ord::dbu_to_microns [[$coef0 getMaster] getHeight]]) / $row_height)}]
proc pipe_columns {patterns pin_rows} {
    set bits 0
    foreach pattern $patterns {
        incr bits [slice_bits $pattern]
    }
    return [expr {($bits + $pin_rows - 1) / $pin_rows}]
}

# The profile SRAM sits under the buffer and shares its columns. S_f holds
# the filter operands and the coefficient pipelines into the engines, S_e the
# engines' write-back pipelines, and S_x the output pipeline.
set columns [dict create \
    S_in [expr {max([slice_columns [dict get $macros u_buf] $row_height], \
                    [slice_columns [dict get $macros u_prof] $row_height])}] \
    S_f  [expr {[slice_columns [dict get $macros u_coef0] $row_height] \
              + [slice_columns [dict get $macros u_coef1] $row_height] \
              + [pipe_columns {*/u_op_slice_* */u_coef_pipe[0-9]} $pin_rows]}] \
    S_e  [expr {[slice_columns [dict get $macros u_coef2] $row_height] \
              + [slice_columns [dict get $macros u_corr0] $row_height] \
              + [pipe_columns {*/u_coef_pipe_out* */u_corr_pipe*} $pin_rows]}] \
    S_x  [expr {[slice_columns [dict get $macros u_corr1] $row_height] \
              + [pipe_columns {*u_pipe_slice} $pin_rows]}]]

# -----------------------------------------------------------------------------
# Strip widths
# -----------------------------------------------------------------------------

# Widths are counted in sites, so every macro lands on the site grid. A column
# is 50 sites wide: the scan flop (25 sites) and room for its load mux and hold
# buffers.
proc site_count {width site_width} {
    return [expr {int(ceil($width / $site_width - 1e-6))}]
}

set column_sites 50
set halo_sites [site_count $::env(MACRO_ROWS_HALO_X) $site_width]

# P1's pin edge stays 6 um west of the keep-out, for one slice column and the
# M4 escape of its upper pins.
set keepout_clearance 6.0
set keepout_sites [site_count [expr {$::env(IQEQ_KEEPOUT) + $keepout_clearance}] $site_width]

set minimum {}
set total_columns 0
dict for {strip count} $columns {
    set width [expr {2 * $halo_sites + $count * $column_sites}]
    if {$strip eq "S_x"} {
        set width [expr {max($width, $keepout_sites)}]
    }
    dict set minimum $strip $width
    incr total_columns $count
}

set core_sites [expr {int(round(($core_ux - $core_lx) / $site_width))}]
set spare [expr {$core_sites - [tcl::mathop::+ {*}[dict values $minimum]]}]
foreach wrapper {u_buf u_coef0 u_coef1 u_coef2 u_corr0 u_corr1} {
    incr spare -[site_count [macro_width [dict get $macros $wrapper]] $site_width]
}
if {$spare < 0} {
    error [format "macro row is %.3f um wider than the core" [expr {-$spare * $site_width}]]
}

# The core width left over is shared in proportion to the columns, and S_x
# takes what rounding leaves.
set strips {}
set used 0
dict for {strip count} $columns {
    if {$strip eq "S_x"} {
        continue
    }
    set width [expr {[dict get $minimum $strip] + ($spare * $count) / $total_columns}]
    dict set strips $strip $width
    incr used [expr {$width - [dict get $minimum $strip]}]
}
dict set strips S_x [expr {[dict get $minimum S_x] + $spare - $used}]

# -----------------------------------------------------------------------------
# Placement, west to east
# -----------------------------------------------------------------------------

# y on the M4 track grid (0.048 um), so that every macro pin is on a track
proc track_y {y} {
    return [expr {floor(round($y / 0.048 * 1000) / 1000.0) * 0.048}]
}

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc top_y {inst core_uy} {
    return [track_y [expr {$core_uy - [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]]
}

set buf  [dict get $macros u_buf]
set prof [dict get $macros u_prof]
set buf_y [top_y $buf $core_uy]
set prof_y [track_y [expr {$buf_y - [ord::dbu_to_microns [[$prof getMaster] getHeight]]}]]
place_sram $buf  $core_lx $buf_y  MY
place_sram $prof $core_lx $prof_y MY

set layout {
    S_in    {}
    u_coef0 MY
    S_f     {}
    u_coef1 R0
    u_coef2 MY
    S_e     {}
    u_corr0 R0
    u_corr1 MY
}
set offset [site_count [macro_width $buf] $site_width]
foreach {item orient} $layout {
    if {[dict exists $strips $item]} {
        incr offset [dict get $strips $item]
        continue
    }
    set inst [dict get $macros $item]
    place_sram $inst [expr {$core_lx + $offset * $site_width}] [top_y $inst $core_uy] $orient
    incr offset [site_count [macro_width $inst] $site_width]
}

# DR-4 clearance, checked on the placed pin edge
set pin_edge [ord::dbu_to_microns [[[dict get $macros u_corr1] getBBox] xMax]]
set keepout_lx [ord::dbu_to_microns [[iqeq_keepout] xMin]]
if {$keepout_lx - $pin_edge < $keepout_clearance - 1e-6} {
    error [format "u_corr1 pin edge %.3f is %.3f um from the keep-out" $pin_edge [expr {$keepout_lx - $pin_edge}]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/2_macros.txt w]
puts $report [format "%-8s %8s %10s %10s" strip columns "min (um)" "width (um)"]
dict for {strip width} $strips {
    puts $report [format "%-8s %8d %10.3f %10.3f" $strip [dict get $columns $strip] \
        [expr {[dict get $minimum $strip] * $site_width}] [expr {$width * $site_width}]]
}
puts $report ""
puts $report [format "%-8s %-18s %-6s %10s %10s %10s" macro master orient "x (um)" "y (um)" "pins (um)"]
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set pins [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
    puts $report [format "%-8s %-18s %-6s %10.3f %10.3f %10.3f" $wrapper [[$inst getMaster] getName] $orient \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $pins]]
}
puts $report [format "\nu_corr1 pin edge to keep-out: %.3f um" [expr {$keepout_lx - $pin_edge}]]
close $report
