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

# The start's own extraction, read once for each corner, times the kept
# nets and the clock tree as signed off.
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
set closed_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        continue
    }
    lappend start_cells $inst
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $reconnected [$inst getName]]} {
        lappend closed_cells $inst
    }
}
set held_cells [eco1_hold $closed_cells]
set closed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
        lappend closed_nets $net
    }
}
set held_nets [eco1_hold $closed_nets]

# -----------------------------------------------------------------------------
# New loads of start nets
# -----------------------------------------------------------------------------

# A start net that gains loads is routed again with a new branch, which
# loads its start paths. In run R17 the reset net rst gained a branch to the
# new reset logic, and the slew at its first start load rose from 92.6 to
# 133.8 ps (setup -4.7 ps at SS); a start buffer's input reached 382 ps of
# slew. A start net whose start loads have less than 50 ps of setup slack at
# SS gives its new loads to the net below it in its start buffer tree that
# has the most slack, if one clears that bar, and then keeps its own wires:
# behind a buffer of their own, rst's new loads still cost its start path
# 29 ps in run R18's first stage, since a net routed again among held wires
# picked up 9 fF. The new loads then go behind one buffer at the driver of
# the net that takes them when its start loads still have less than 50 ps,
# when its driver's slew at SS is over 150 ps, or when a new load lies more
# than 25 um from every start pin of the net. The start's parasitics time
# it, with the new loads as pin capacitance.
set split_slack    50.0
set split_slew     150.0
set split_distance 25.0
set dbu [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc eco1_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "pin $name is not in the timing graph"
    }
    return $pin
}

proc eco1_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_nets [read_names [file join $::env(RESULTS_DIR) eco1_new_nets.txt]]
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
        dict set start_nets [$net getName] 1
    }
}
set candidates [read_names [file join $::env(RESULTS_DIR) eco1_split_candidates.txt]]
set split_report [open [file join $::env(REPORTS_DIR) 6_0_eco1_split.rpt] w]
puts $split_report "# New loads of start nets, written by flow/eco1_place.tcl"
puts $split_report "# net\tnew loads\tstart loads\tslack ps\tdriver slew ps\tfarthest new load um\ttaken from\tbuffer"
set splits 0
set taps 0
# Driver, new loads, start pins, worst setup slack of the start loads at SS
# and the driver's slew at SS of a net
proc eco1_net_figures {net new_cells} {
    set driver NULL
    set new_loads {}
    set start_points {}
    set start_count 0
    set slack 1e30
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            lappend start_points [eco1_centre $inst]
        } elseif {[$iterm isInputSignal]} {
            if {[dict exists $new_cells [$inst getName]]} {
                lappend new_loads $iterm
            } else {
                lappend start_points [eco1_centre $inst]
                incr start_count
                set value [get_property [eco1_sta_pin $iterm] slack_max]
                if {[string is double -strict $value] && $value < $slack} {
                    set slack $value
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend start_points [list $x $y]
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr start_count
        }
    }
    set slew 0.0
    if {$driver ne "NULL"} {
        set slew [get_property [eco1_sta_pin $driver] slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at the driver of [$net getName]"
        }
    }
    return [dict create driver $driver new_loads $new_loads start_points $start_points \
        start_count $start_count slack $slack slew $slew]
}

# The nets below a net through start buffers, each driven by one
proc eco1_buffer_tree {net new_cells} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $new_cells [$inst getName]]
                || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set below [$output getNet]
                if {[$output isOutputSignal] && $below ne "NULL" && [$below getSigType] eq "SIGNAL"} {
                    lappend found $below
                    lappend queue $below
                }
            }
        }
    }
    return $found
}

dict for {name unused} $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "split candidate $name is not in the patched database"
    }
    set figures [eco1_net_figures $net $new_cells]
    set new_loads [dict get $figures new_loads]

    # Below the slack bar, the new loads move to the net of the start
    # buffer tree below with the most slack, if that one clears the bar.
    # The net then keeps its start pins, and so its wires.
    set tap "-"
    if {[dict get $figures slack] < $split_slack} {
        set best NULL
        set best_slack $split_slack
        foreach below [eco1_buffer_tree $net $new_cells] {
            set below_slack [dict get [eco1_net_figures $below $new_cells] slack]
            if {$below_slack >= $best_slack} {
                set best $below
                set best_slack $below_slack
            }
        }
        if {$best ne "NULL"} {
            if {[$best isDoNotTouch]} {
                $best setDoNotTouch 0
                set held_nets [lsearch -all -inline -not -exact $held_nets $best]
            }
            foreach iterm $new_loads {
                $iterm disconnect
                $iterm connect $best
            }
            set tap [$best getName]
            incr taps
            dict set open_nets $tap 1
            $net setDoNotTouch 1
            lappend held_nets $net
            set net $best
            set figures [eco1_net_figures $net $new_cells]
            set new_loads [dict get $figures new_loads]
        }
    }

    set driver [dict get $figures driver]
    set start_points [dict get $figures start_points]
    set slack [dict get $figures slack]
    set slew [dict get $figures slew]
    set farthest 0.0
    foreach iterm $new_loads {
        lassign [eco1_centre [$iterm getInst]] x y
        set nearest 1e30
        foreach point $start_points {
            lassign $point px py
            set nearest [expr {min($nearest, (abs($x - $px) + abs($y - $py)) / double($dbu))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    set buffer "-"
    if {$slack < $split_slack || $slew > $split_slew || $farthest > $split_distance} {
        incr splits
        set buffer eco1_split$splits
        set inst [odb::dbInst_create $block $split_master $buffer]
        set branch [odb::dbNet_create $block eco1_branch$splits]
        foreach iterm $new_loads {
            $iterm disconnect
            $iterm connect $branch
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $branch
        if {$driver ne "NULL"} {
            lassign [eco1_centre [$driver getInst]] x y
        } else {
            lassign [lindex $start_points end] x y
        }
        $inst setLocation [expr {$x - [$split_master getWidth] / 2}] [expr {$y - [$split_master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set new_cells $buffer 1
        dict set new_nets [$branch getName] 1
        dict set open_nets [$branch getName] 1
    }
    puts $split_report [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s" $name [llength $new_loads] \
        [dict get $figures start_count] $slack $slew $farthest $tap $buffer]
}
close $split_report
puts "eco1_place: [dict size $candidates] start nets gain loads, $taps moved down a buffer tree, $splits behind a buffer"

# -----------------------------------------------------------------------------
# Wires of the new nets
# -----------------------------------------------------------------------------

eco1_legalize $start_cells

# A new net has no wire yet, and with pin loads alone the repair left 14 pins
# over the slew limit in run R17. Each net that the start lacks is given the
# capacitance of a wire as long as its pins' bounding box, at the platform's
# signal wire capacitance, until it is routed; a scale of 0 takes it off.
proc eco1_wire_loads {block start_nets scale} {
    set dbu [$block getDbUnitsPerMicron]
    set wire_cap [expr {$scale * [est::wire_signal_capacitance [sta::cmd_scene]] * 1e15 / 1e6}]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $start_nets [$net getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [eco1_centre [$iterm getInst]] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} {
            continue
        }
        set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
            + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            error "new net [$net getName] is not in the timing graph"
        }
        set_load [expr {$length * $wire_cap}] $sta_net
        incr count
    }
    return $count
}
set estimated [eco1_wire_loads $block $start_nets 1.0]
puts "eco1_place: $estimated new nets given wire capacitance"

iqeq_stage_report 6_0_eco1_before.rpt "ECO 1 cells legalized before repair, new nets with estimated wire capacitance" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only the endpoints of new and reconnected cells are repaired. Kept
# endpoints lie on held cells and nets, where the repair stops with RSZ-3009,
# so they are left out in this session alone. The final report times every
# endpoint.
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
puts "eco1_place: [llength $kept_endpoints] kept endpoints left out of the repair"
set_false_path -to $kept_endpoints
set_false_path -to [all_outputs]

# Setup is repaired to 10 ps, below the +17 ps of the kept engine paths,
# and hold to 10 ps, with the start's parasitics and the new nets' wire
# capacitance.
set setup_margin 10
set hold_margin  10
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -skip_buffer_removal -verbose

eco1_release $held_cells
eco1_release $held_nets
foreach inst $start_cells {
    if {[[$inst getMaster] getName] ne [dict get $start_masters [$inst getName]]} {
        error "repair resized the start cell [$inst getName]"
    }
}

# -----------------------------------------------------------------------------
# Legalization of the repaired cells
# -----------------------------------------------------------------------------

eco1_legalize $start_cells
check_placement -verbose

# The session keeps the false paths above, so this report covers the
# repaired endpoints only.
iqeq_stage_report 6_0_eco1_repair.rpt "ECO 1 cells placed and repaired, new nets with estimated wire capacitance, new and reconnected endpoints only" \
    {iqeq_slack_lines iqeq_cell_lines {iqeq_worst_lines 10}}

orfs_write_db [file join $::env(RESULTS_DIR) 6_0_eco1_placed.odb]
