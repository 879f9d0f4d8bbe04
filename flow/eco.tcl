# =============================================================================
# eco.tcl : slew, setup and hold repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics from the routed wires
# -----------------------------------------------------------------------------

# One set of RC rules serves both corners. The SPEF is read once for each
# corner, because one read for all of them left the fast corner's hold off by
# several ps against sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_0_eco_start.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

iqeq_stage_report 6_0_eco_before.rpt "Routed database before the ECO, extracted parasitics" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port must meet a buffer. The scan stitch joins each chain
# end to its flop's output net, and in run R7 scan_out[4] and scan_out[7] were
# left on such nets with logic loads. Clock and constant ports are left as
# they are.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $iterms] == 0 || [lsearch -glob $masters TIE*] >= 0} {
        continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [lindex $masters 0]]} {
        continue
    }
    # The port keeps its net, whose name the netlist writes as the port
    # itself, and every cell pin moves to the new net behind the buffer.
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
    set branch [odb::dbNet_create $block port_net_$name]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
    } else {
        [$buffer findITerm A] connect $branch
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
    puts "eco: port buffer on [$bterm getName]"
}

# -----------------------------------------------------------------------------
# Lockup latches
# -----------------------------------------------------------------------------

# Timing repair upsized the lockup latch to DLLx3 in run R7, and the chains
# use DLLx1. It is set back and held out of this repair.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups {}
set lockups_restored 0
foreach inst [$block getInsts] {
    if {![string match *lockup* [$inst getName]] || ![string match DLL* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst getMaster] ne $lockup_master} {
        $inst swapMaster $lockup_master
        incr lockups_restored
    }
    $inst setDoNotTouch 1
    lappend lockups $inst
}
puts "eco: [llength $lockups] lockup latches, $lockups_restored set back to DLLx1"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers

set hold_before [iqeq_count_insts hold*]
repair_design -slew_margin 10 -cap_margin 10
# The new routing moved setup slack by up to 21.6 ps and hold by 4.1 ps
# against the margins of 10 ps (run R8), so the ECO repairs to wider ones.
repair_timing -setup -setup_margin 30 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 15 -skip_buffer_removal -verbose
set hold_added [expr {[iqeq_count_insts hold*] - $hold_before}]
puts "eco: $hold_added hold buffers added"

# Slew once more, since timing repair moves loads between drivers
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
check_placement -verbose
foreach inst $lockups {
    $inst setDoNotTouch 0
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The design is routed again from a fresh global route. Routed on top of the
# old wires, the changed nets left the detailed router with over two million
# markers in its first pass, where a whole routing converges.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(FASTROUTE_TCL)

set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file [file join $::env(REPORTS_DIR) congestion.rpt] \
    {*}$::env(GLOBAL_ROUTE_ARGS)

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] \
    -output_maze [file join $::env(RESULTS_DIR) maze.log] -verbose 1]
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
check_antennas -report_file [file join $::env(REPORTS_DIR) drt_antennas.log]
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

# Layers, keep-out and router markers, as after the first routing
source [file join [file dirname [info script]] route_check.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# The variant's final report extracts the layout again and gives the figures.
# A second extraction in this session, read back from the SPEF just written,
# stopped with STA-0341 in run R8.
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] w]
puts $report "lockup latches restored to DLLx1: $lockups_restored"
puts $report "port buffers added: $port_buffers"
puts $report "hold buffers added: $hold_added"
close $report

orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
