# =============================================================================
# eco1_finish.tcl : fill and checks after the ECO 1 routing
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_routed.odb 6_0_eco1_start.sdc

set block [ord::get_db_block]

# Layers, keep-out and router markers, as after the first routing. The
# markers are those of the ECO's own routing, which eco1_route.tcl wrote.
file copy -force [file join $::env(RESULTS_DIR) 6_0_eco1_routed_drc.rpt] \
    [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
source [file join [file dirname [info script]] route_check.tcl]

if {[check_antennas -report_file [file join $::env(REPORTS_DIR) 6_0_eco1_antennas.log]]} {
    error "ECO 1 left antenna violations"
}
if {![design_is_routed]} {
    error "ECO 1 left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
