# =============================================================================
# eco.tcl : repair on the routed database, global route held
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The flow's stages apply the dont-use list themselves, and a session of its
# own does not. Without it the ECO of run R9 chose the HB4xp67 delay cell for
# all its 2,025 hold buffers.
set_dont_use $::env(DONT_USE_CELLS)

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

# The port budgets count from the register at the mean arrival of each
# clock. The tree stage chose those registers on placement parasitics, and
# sign-off chooses them on the routed wires, which in run R28 put a scan
# input's hold 16 ps apart and left it 6.2 ps short in shift. The ECO starts
# from the constraints of the floorplan and chooses them as sign-off does.
set ::clock_tree_built 1
source $::env(IQEQ_SDC)

# Each net that the repair edits is estimated again from its placement, and
# every other net keeps its extracted parasitics. With no source of estimates
# the repair warned EST-0027 and an edited net kept part of its extracted
# wire: in a probe on the flow's gcd example, a net split from 14 pins to 3
# kept 1.39 to 1.65 fF of its 2.90 fF, and with this source it read 0.03 fF.
# In run R23 the repair's view gave +10.0 ps of hold at FF and the extracted
# layout -1.0 ps, on a path launched from a net that slew repair had split.
est::set_parasitics_src placement

iqeq_stage_report 6_0_eco_before.rpt "Routed database before the ECO, extracted parasitics" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}

# -----------------------------------------------------------------------------
# Global route held
# -----------------------------------------------------------------------------

remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# The global router follows every edit from here and routes only the changed
# nets again at the end. Every other net keeps the guides of the first global
# route, which the detailed router follows.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Registers on clock trunk nets
# -----------------------------------------------------------------------------

# The tree builder can leave a register on a net that also feeds leaf buffers.
# In run R22 u_engine0/u_update/base_re[13] hung on such a net beside seven
# BUFx12 inputs, 44 um from its driver, and its clock pin slew was 102.7 ps at
# TT against 60 ps. Each such register moves to the output of the nearest leaf
# buffer on the same net, which clocks the registers around it.
set trunk_moves 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] < 3} {
        continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        if {$pin eq "A" && [string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        } elseif {$pin eq "CLK" && [regexp {^(SDFH|DFF)} $cell] && ![iqeq_is_spare $inst]} {
            lappend registers $iterm
        }
    }
    if {[llength $leaves] == 0} {
        continue
    }
    foreach iterm $registers {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        set leaf_net [[$nearest findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        incr trunk_moves
        puts "eco: [$inst getName] moved from [$net getName] to [$leaf_net getName] of [$nearest getName]"
    }
}
puts "eco: $trunk_moves registers moved off clock trunk nets"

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
# Port register clocks
# -----------------------------------------------------------------------------

# The clock plan puts every clk port register within 30 ps of the mean
# arrival of clk (specification, clock plan). In run R30 the leaf buffers of
# the east output registers sat at the far ends of trunk nets that run about
# 80 to 130 um east from their drivers, and eq_index arrived 41.9 ps after
# the mean at SS, 41 ps of it wire on the trunk. Another trunk of that
# level would be as long. The leaf buffers whose port registers lie more
# than 28 ps after the mean at SS are therefore taken off their trunks and
# driven by one new buffer among them, fed from the net one level up, at
# the input of the trunk driver of the latest of them. That replaces a long
# trunk wire with one buffer and the upper net's branch.
set port_trigger 28

# Clock pins of the port registers
set port_pins {}
foreach path [find_timing_paths -from [get_ports fft_*] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $path endpoint] instance]
    dict set port_pins "[get_full_name $inst]/CLK" [[sta::sta_to_db_inst $inst] findITerm CLK]
}
foreach path [find_timing_paths -to [get_ports eq_*] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $path startpoint] instance]
    dict set port_pins "[get_full_name $inst]/CLK" [[sta::sta_to_db_inst $inst] findITerm CLK]
}

# Latest port register offset of each leaf net at SS
proc iqeq_port_leaves {pins} {
    iqeq_update
    set mean [mean_clock_arrival clk slow]
    set leaves {}
    dict for {pin iterm} $pins {
        set net [$iterm getNet]
        set offset [expr {[iqeq_arrival $pin slow] - $mean}]
        if {![dict exists $leaves $net] || $offset > [dict get $leaves $net]} {
            dict set leaves $net $offset
        }
    }
    return $leaves
}

proc iqeq_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set late {}
set latest_offset -1e9
set latest_driver ""
dict for {leaf offset} [iqeq_port_leaves $port_pins] {
    if {$offset <= $port_trigger} {
        continue
    }
    set driver [iqeq_net_driver $leaf]
    if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]] || [iqeq_clock_root $leaf] ne "clk"} {
        puts [format "eco: port registers on %s %.1f ps late at SS, not on a leaf buffer of clk" [$leaf getName] $offset]
        continue
    }
    lappend late $driver $offset
    if {$offset > $latest_offset} {
        set latest_offset $offset
        set latest_driver $driver
    }
}

set port_clock_buffers 0
if {[llength $late]} {
    set trunk_driver [iqeq_net_driver [[$latest_driver findITerm A] getNet]]
    if {$trunk_driver eq "" || [$trunk_driver findITerm A] eq "NULL"} {
        error "the trunk of [$latest_driver getName] has no buffer as its driver"
    }
    set upper [[$trunk_driver findITerm A] getNet]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set xs {}
    set ys {}
    foreach {driver offset} $late {
        lassign [$driver getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set buffer [odb::dbInst_create $block $master clkbuf_port_trunk]
    set branch [odb::dbNet_create $block clknet_port_trunk]
    $branch setSigType CLOCK
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule ne "NULL"} {
        $branch setNonDefaultRule $rule
    }
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {round([iqeq_mean $xs])}] [expr {round([iqeq_mean $ys])}]
    $buffer setPlacementStatus PLACED
    foreach {driver offset} $late {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $branch
        puts [format "eco: %s moved from %s to clknet_port_trunk, port registers %.1f ps late at SS" \
            [$driver getName] [$old getName] $offset]
    }
    set port_clock_buffers 1
    puts "eco: clkbuf_port_trunk fed from [$upper getName] at [$trunk_driver getName]"

    # On run R30's routed database the new trunk as BUFx12 took those
    # registers from 41 ps late to 29 ps early at SS on estimated wires, and
    # as BUFx2 to 17 ps early. The size that brings the latest of them
    # nearest the mean is kept.
    set best ""
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} {
        $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        set trial -1e9
        dict for {leaf offset} [iqeq_port_leaves $port_pins] {
            if {[iqeq_net_driver $leaf] in [dict keys $late]} {
                set trial [expr {max($trial, $offset)}]
            }
        }
        puts [format "eco: clkbuf_port_trunk as %s, port registers behind it up to %.1f ps late at SS" $size $trial]
        if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
            set best [list $size $trial]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]_ASAP7_75t_L]
    puts [format "eco: clkbuf_port_trunk kept as %s, %.1f ps late at SS on estimated wires" {*}$best]
}
puts "eco: [expr {[llength $late] / 2}] leaf buffers on the new port trunk"

# -----------------------------------------------------------------------------
# SRAM clock leads
# -----------------------------------------------------------------------------

# The tree stage sets each SRAM's lead on placement parasitics, and the routed
# wires move it by a few ps (run R28: three of seven just outside the window
# at FF). The lead does not follow the buffer size in order: on run R30's
# final database at FF, u_corr1's buffer gave 52.3 ps as BUFx2, 62.1 ps as
# BUFx3 and 57.9 ps as BUFx4. A buffer outside the window therefore tries
# every size, and keeps the one that brings the lead nearest the middle of
# the window.
set early_corner $::env(IQEQ_SRAM_EARLY_CORNER)
set early_min    $::env(IQEQ_SRAM_EARLY_MIN)
set early_max    $::env(IQEQ_SRAM_EARLY_MAX)
set early_target [expr {($early_min + $early_max) / 2.0}]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
dict for {macro pins} [iqeq_sram_slice_pins] {
    set buffer [$block findInst clkbuf_sram_[string map {/ _} $macro]]
    if {$buffer eq "NULL"} {
        error "no clock buffer of $macro"
    }
    set early [lindex [dict get [iqeq_sram_offsets $early_corner] $macro] 2]
    if {$early >= $early_min && $early <= $early_max} {
        continue
    }
    set size [regsub {_ASAP7_75t_L$} [[$buffer getMaster] getName] {}]
    set best [list $size $early]
    foreach trial_size $buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster ${trial_size}_ASAP7_75t_L]
        set trial [lindex [dict get [iqeq_sram_offsets $early_corner] $macro] 2]
        if {abs($trial - $early_target) < abs([lindex $best 1] - $early_target)} {
            set best [list $trial_size $trial]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]_ASAP7_75t_L]
    lassign $best best_size best_early
    puts [format "eco: %s clock buffer %s to %s, %.1f to %.1f ps early at %s" $macro $size \
        $best_size $early $best_early $early_corner]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold is repaired to 10 ps. Along the held global route, hold at FF fell by
# at most 8.3 ps from the repair's view to the final report (run R13), and the
# 15 ps used before added 1,383 more buffers for no gain at sign-off (run R14).
set setup_margin 30
set hold_margin  10

# Slew is repaired to 25% below the limit. Every wire is drawn again after the
# repair, and in run R22 a 48-load net of u_engine0/u_gain read 287.1 ps at
# FF before it and 352.8 ps after it, against 320 ps.
set slew_margin 25

set hold_before [iqeq_count_insts hold*]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

# Hold repair leaves alone any path that its buffer would take below the
# setup margin, so the engine's multiplier paths keep what setup repair won.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -skip_buffer_removal -verbose
set hold_added [expr {[iqeq_count_insts hold*] - $hold_before}]
puts "eco: $hold_added hold buffers added"

# Slew once more, since timing repair moves loads between drivers
repair_design -slew_margin $slew_margin -cap_margin 10

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Cells that kept their master and place are locked, so that the placer moves
# only new and resized cells and no old wire loses its pins.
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
foreach inst $lockups {
    $inst setDoNotTouch 0
}

# Slack as the repair leaves it, before any wire is drawn
iqeq_stage_report 6_0_eco_repair.rpt "Repaired database, parasitics of the unchanged wires" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}
set endpoints [file join $::env(REPORTS_DIR) 6_0_eco_repair_endpoints.rpt]
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -format end > $endpoints
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
        -format end >> $endpoints
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion.rpt]

# Every signal wire is destroyed and drawn again along the guides. Routed over
# kept wires, with or without the kept nets' guides, the router's first pass
# took up the kept wires inside its windows and left 2,621,085 markers and
# 12,869 nets with unconnected pins, then crashed.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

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
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] w]
puts $report "lockup latches restored to DLLx1: $lockups_restored"
puts $report "port buffers added: $port_buffers"
puts $report "port clock trunk buffers added: $port_clock_buffers"
puts $report "hold buffers added: $hold_added"
puts $report "antenna rounds: $antenna_rounds"
close $report

orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
