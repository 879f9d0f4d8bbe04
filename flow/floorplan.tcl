# =============================================================================
# floorplan.tcl : core outline from the synthesized design
# =============================================================================

source [file join [file dirname [info script]] spare_lookup.tcl]

# Spares and revision cells are held before tie fanout repair, which would
# otherwise give each of their tie loads a tie cell of its own.
puts "floorplan: [iqeq_hold_spares] spare and revision cells held"

# Cell and macro area of the netlist, spares included
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core size at the starting utilization, wider than tall
set utilization $::env(IQEQ_UTILIZATION)
set aspect      $::env(IQEQ_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set height      [expr {sqrt($core_area / $aspect)}]
set width       [expr {$aspect * $height}]

# Width on 0.432 um (8 sites, 9 M5 tracks). Height on 2.16 um (8 rows, 45 M4
# tracks), so that macros flush with the north edge keep their pins on track.
set width_grid  0.432
set height_grid 2.16
set width  [expr {round($width / $width_grid) * $width_grid}]
set height [expr {round($height / $height_grid) * $height_grid}]

# Outline
set margin $::env(IQEQ_CORE_MARGIN)
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

# Derivation report
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach {label value} [list \
        "standard cells (um2)" [format %.1f $cell_area] \
        "macros (um2)"         [format %.1f $macro_area] \
        "utilization"          $utilization \
        "aspect (W:H)"         $aspect \
        "core target (um2)"    [format %.1f $core_area] \
        "core width (um)"      [format %.3f $width] \
        "core height (um)"     [format %.3f $height] \
        "core area (um2)"      [format %.1f [expr {$width * $height}]] \
        "core box"             $::env(CORE_AREA) \
        "die box"              $::env(DIE_AREA)] {
    puts $report [format "%-22s %s" $label $value]
    puts [format "outline: %-22s %s" $label $value]
}
close $report
