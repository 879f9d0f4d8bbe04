# =============================================================================
# eco1_slew.tcl : slew and capacitance of ECO 1's own nets, wires estimated
# =============================================================================

# The placement step times the new nets with the start's parasitics and a
# wire capacitance of their own, without resistance. In run R18's first stage
# a new net of 122 um from an OR3x1 passed that repair and reached 353 ps of
# slew at SS once routed, against 320. Here every net's wire is estimated
# from the placement, resistance included, and only the ECO's own nets and
# cells may change. A session of its own, since the start's parasitics, once
# read, stood in place of the estimate for these nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_placed.odb 6_0_eco1_start.sdc
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] eco1_names.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Names of the start's cells and nets
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [file join $::env(RESULTS_DIR) 6_0_eco1_start.odb]
set start_block [[$start_db getChip] getBlock]
set start_cells {}
foreach inst [$start_block getInsts] {
    dict set start_cells [$inst getName] 1
}
set start_nets {}
foreach net [$start_block getNets] {
    dict set start_nets [$net getName] 1
}
odb::dbDatabase_destroy $start_db

# The start cells whose pins the ECO moved stay open, as in the placement
# step: a buffer before a new scan flop's successor needs its pin. None of
# them may change its master.
set reconnected [read_names [file join $::env(RESULTS_DIR) eco1_reconnected_cells.txt]]
set kept_cells {}
set closed_cells {}
set masters {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend kept_cells $inst
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {![dict exists $reconnected [$inst getName]]} {
            lappend closed_cells $inst
        }
    }
}
set held_cells [eco1_hold $closed_cells]
set kept_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
        lappend kept_nets $net
    }
}
set held_nets [eco1_hold $kept_nets]
puts "eco1_slew: [llength $held_cells] start cells and [llength $held_nets] start nets held"

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

eco1_release $held_cells
eco1_release $held_nets
foreach inst $kept_cells {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
        error "repair resized the start cell $name"
    }
}

eco1_legalize $kept_cells
check_placement -verbose

iqeq_stage_report 6_0_eco1_slew.rpt "ECO 1 cells after the slew repair of the new nets" \
    {iqeq_cell_lines}

orfs_write_db [file join $::env(RESULTS_DIR) 6_0_eco1_sized.odb]
