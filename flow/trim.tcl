# =============================================================================
# trim.tcl : setup repair on the ECO's extracted wires
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_trim_start.odb 6_0_trim_start.sdc
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Parasitics from the ECO's wires
# -----------------------------------------------------------------------------

# The ECO repairs setup on placement estimates of the nets that it edits, and
# draws every wire again. A net that its slew repair split can come out much
# longer than estimated: in run R30 a 115-load net of u_coef_store's queue
# slice read 96 ps of wire delay and setup at SS fell from +30.9 ps in the
# repair's view to -15.2 ps. Here every net is extracted, so only the few nets
# that this repair edits are estimated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_0_trim_start.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(IQEQ_SDC)
est::set_parasitics_src placement

iqeq_stage_report 6_0_trim_before.rpt "ECO database before the setup repair, extracted parasitics" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Setup only, to the same margin as the ECO. Hold and slew stand as the ECO
# left them on every net that this repair does not edit.
set setup_margin 30
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

# Only new and resized cells move, as in the ECO.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose

iqeq_stage_report 6_0_trim_repair.rpt "Repaired database, parasitics of the unchanged wires" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "trim: $changed cells new, resized or moved, [dict size $touched] nets with new guides"

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_trim.rpt]

# Every signal wire is drawn again along the guides, which change only for
# the edited nets. With the other wires kept, the router's first pass put
# 1,000,197 markers on kept wires inside its windows (run R30a), as it did
# in the ECO before.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc_trim.rpt] \
    -output_maze [file join $::env(RESULTS_DIR) maze_trim.log] -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file [file join $::env(REPORTS_DIR) drt_antennas_trim.log]
if {![design_is_routed]} {
    error "the setup repair left unrouted nets"
}

source [file join [file dirname [info script]] route_check.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set report [open [file join $::env(REPORTS_DIR) 6_0_trim.rpt] w]
puts $report "cells new, resized or moved: $changed"
puts $report "nets with new guides: [dict size $touched]"
puts $report "antenna rounds: $antenna_rounds"
close $report

orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
