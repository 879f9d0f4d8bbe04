# =============================================================================
# eco1_place.tcl : place and repair the cells of ECO 1
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_cones.odb 6_0_eco1_start.sdc
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco1_names.tcl]

# -----------------------------------------------------------------------------
# Parasitics of the kept wires
# -----------------------------------------------------------------------------

# The start's own extraction, read once for each corner. New nets have no
# wire yet and are timed with pin loads alone, so their setup is optimistic
# and their hold pessimistic until the final report.
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_0_eco1_start.spef]
}

remove_fillers

# -----------------------------------------------------------------------------
# Repair of the new paths
# -----------------------------------------------------------------------------

# Only the new cells, the start cells whose pins the ECO moved to other nets
# (changed registers and the flops after each new scan flop) and the nets
# whose connections changed are open to the repair. Every other start cell and
# net is held, so that no kept path changes.
set new_cells   [read_names [file join $::env(RESULTS_DIR) eco1_new_cells.txt]]
set reconnected [read_names [file join $::env(RESULTS_DIR) eco1_reconnected_cells.txt]]
set open_nets   [read_names [file join $::env(RESULTS_DIR) eco1_touched_nets.txt]]

set start_cells {}
set start_masters {}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        continue
    }
    lappend start_cells $inst
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $reconnected [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

iqeq_stage_report 6_0_eco1_before.rpt "ECO 1 cells before repair, new nets without wires" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}

# Setup is repaired to 10 ps, below the +17 ps of the kept engine paths,
# which the repair may not touch.
set setup_margin 10
set hold_margin  10
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
# Hold repair sees only the endpoints of new and reconnected cells. Kept
# endpoints below the margin lie on held cells and nets, where the repair
# stops with RSZ-3009. This constraint lives in this session alone.
set open_endpoints {}
foreach name [concat [dict keys $new_cells] [dict keys $reconnected]] {
    dict set open_endpoints [string map {\\ ""} $name] 1
}
set kept_endpoints {}
foreach pin [all_registers -data_pins] {
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {![dict exists $open_endpoints $name]} {
        lappend kept_endpoints $pin
    }
}
puts "eco1_place: [llength $kept_endpoints] kept endpoints left out of hold repair"
set_false_path -hold -to $kept_endpoints
set_false_path -hold -to [all_outputs]

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -skip_buffer_removal -verbose

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach inst $start_cells {
    if {[[$inst getMaster] getName] ne [dict get $start_masters [$inst getName]]} {
        error "repair resized the start cell [$inst getName]"
    }
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Start cells are locked, so that the placer moves only the new ones.
set held {}
foreach inst $start_cells {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose

# The session keeps the false paths above, so this report's hold covers the
# repaired endpoints only. The final report times every endpoint.
iqeq_stage_report 6_0_eco1_repair.rpt "ECO 1 cells placed and repaired, new nets without wires, hold at the repaired endpoints only" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}

orfs_write_db [file join $::env(RESULTS_DIR) 6_0_eco1_placed.odb]
