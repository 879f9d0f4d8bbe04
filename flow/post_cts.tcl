# =============================================================================
# post_cts.tcl : SRAM clocks, timing repair and trunk rules
# =============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
iqeq_update

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# point of the free clk tree that brings the pin the wanted time ahead of the
# SRAM's slice registers at the corner of the window, FF, where the SRAM's
# input hold is checked. Taps are tried in order of the predicted arrival
# (tap arrival, buffer delay and wire), and the buffer delay is taken again
# from each trial. The buffer size then trims the rest.
set early_corner $::env(IQEQ_SRAM_EARLY_CORNER)
set early_min    $::env(IQEQ_SRAM_EARLY_MIN)
set early_max    $::env(IQEQ_SRAM_EARLY_MAX)
set early_target [expr {($early_min + $early_max) / 2.0}]
set reach        [expr {200 * $dbu}]
set wire_delay   0.15

# Taps: outputs of clock buffers on the ungated clk tree
set taps {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [iqeq_clock_root $net] eq "clk"} {
            lappend taps [list $net [$inst getName]/Y {*}[$inst getLocation]]
        }
    }
}
puts "post_cts: [llength $taps] taps on the free clk tree"

proc iqeq_buffer_master {size} {
    return [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}

# Steps the buffer size towards the window, smaller buffers being slower,
# and keeps the best size seen. Returns the time the SRAM is early.
proc iqeq_trim_sram {macro pins buffer} {
    set early_min $::env(IQEQ_SRAM_EARLY_MIN)
    set early_max $::env(IQEQ_SRAM_EARLY_MAX)
    set target [expr {($early_min + $early_max) / 2.0}]
    set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
    set index [lsearch $sizes [regsub {_ASAP7_75t_L$} [[$buffer getMaster] getName] {}]]
    set seen {}
    for {set step 0} {$step < 4} {incr step} {
        estimate_parasitics -placement
        set early [iqeq_sram_early $macro $pins]
        dict set seen $index $early
        if {$early >= $early_min && $early <= $early_max} {
            return $early
        }
        set next [expr {$early > $target ? $index - 1 : $index + 1}]
        if {$next < 0 || $next >= [llength $sizes] || [dict exists $seen $next]} {
            break
        }
        set index $next
        $buffer swapMaster [iqeq_buffer_master [lindex $sizes $index]]
    }
    set best [lindex [dict keys $seen] 0]
    dict for {size value} $seen {
        if {abs($value - $target) < abs([dict get $seen $best] - $target)} {
            set best $size
        }
    }
    if {$best != $index} {
        $buffer swapMaster [iqeq_buffer_master [lindex $sizes $best]]
        estimate_parasitics -placement
        set early [iqeq_sram_early $macro $pins]
    }
    return $early
}

proc iqeq_sram_early {macro pins} {
    set corner $::env(IQEQ_SRAM_EARLY_CORNER)
    iqeq_update
    set slices [iqeq_mean [lmap pin $pins {iqeq_arrival $pin $corner}]]
    return [expr {$slices - [iqeq_arrival $macro/clk $corner]}]
}

set slice_pins [iqeq_sram_slice_pins]

foreach macro [lsort [dict keys $slice_pins]] {
    set inst  [$block findInst $macro]
    set iterm [$inst findITerm clk]
    set pin_y [[$iterm getBBox] yCenter]
    set macro_box [$inst getBBox]
    set master [iqeq_buffer_master BUFx4]
    if {[$inst getOrient] eq "MY"} {
        set buffer_x [expr {[$macro_box xMax] + 3 * $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMin] - 3 * $dbu - [$master getWidth]}]
    }
    set buffer_y [expr {$pin_y - [$master getHeight] / 2}]

    iqeq_update
    set pins [dict get $slice_pins $macro]
    set wanted [expr {[iqeq_mean [lmap pin $pins {iqeq_arrival $pin $early_corner}]] - $early_target}]

    # A tap that arrives after the wanted time can never serve.
    set choices {}
    foreach tap $taps {
        lassign $tap net pin x y
        set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
        set arrival [iqeq_arrival $pin $early_corner]
        if {$distance * $dbu > $reach || $arrival > $wanted - 5} {
            continue
        }
        lappend choices [list $net $arrival $distance]
    }
    if {[llength $choices] == 0} {
        error "no clk tap within reach of $macro/clk"
    }
    set base_delay 15.0

    # The buffer and its net keep one name through the trials.
    set name [string map {/ _} $macro]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$name]
    set branch [odb::dbNet_create $block clknet_sram_$name]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED

    set tried {}
    set best {}
    for {set trial 0} {$trial < 3} {incr trial} {
        set pick ""
        set pick_score 1e9
        foreach choice $choices {
            lassign $choice net arrival distance
            if {[$net getName] in $tried} {
                continue
            }
            set predicted [expr {$arrival + $base_delay + $wire_delay * $distance}]
            set score [expr {abs($predicted - $wanted) + 0.05 * $distance}]
            if {$score < $pick_score} {
                set pick $choice
                set pick_score $score
            }
        }
        if {$pick eq ""} {
            break
        }
        lassign $pick net arrival distance
        lappend tried [$net getName]

        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set early [iqeq_sram_early $macro $pins]
        set sram_arrival [expr {$wanted + $early_target - $early}]
        puts [format "post_cts: %s from %s (%.0f um), %.1f ps early" $macro [$net getName] $distance $early]
        if {$best eq "" || abs($early - $early_target) < abs([lindex $best 1] - $early_target)} {
            set best [list $net $early]
        }
        if {$early >= $early_min + 1 && $early <= $early_max - 1} {
            break
        }

        set base_delay [expr {$sram_arrival - $arrival - $wire_delay * $distance}]
    }

    # Best tap, then the buffer size
    lassign $best net early
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    set early [iqeq_trim_sram $macro $pins $buffer]
    puts [format "post_cts: %s joined at %s with %s, %.1f ps early" $macro [$net getName] \
        [[$buffer getMaster] getName] $early]
}


# -----------------------------------------------------------------------------
# hclk insertion delay
# -----------------------------------------------------------------------------

# In shift both clock ports carry one tester clock, and the handshake payload
# passes between hclk and clk registers. The hclk tree is far shorter than the
# clk tree (116 against 412 ps at SS in run R6), which failed hold in shift by
# 208 ps, so delay buffers at the hclk root bring its mean arrival level with
# that of clk. In func the two clocks are asynchronous, and the AHB budgets
# count from the mean arrival, so the delay costs nothing there.
set hclk_port [$block findBTerm hclk]
set hclk_master [iqeq_buffer_master BUFx2]
set hclk_x [[$hclk_port getBBox] xCenter]
set hclk_y [expr {[[$block getCoreArea] yMin] + $dbu}]
set clk_mean [mean_clock_arrival clk slow]
set hclk_mean [mean_clock_arrival hclk slow]
set hclk_buffers 0
while {$hclk_mean < $clk_mean - 10} {
    if {$hclk_buffers >= 40} {
        error [format "hclk mean arrival %.1f ps still short of clk's %.1f ps after 40 buffers" $hclk_mean $clk_mean]
    }
    set root [$hclk_port getNet]
    set buffer [odb::dbInst_create $block $hclk_master clkbuf_hclk_delay_$hclk_buffers]
    set branch [odb::dbNet_create $block clknet_hclk_delay_$hclk_buffers]
    $branch setSigType CLOCK
    foreach iterm [$root getITerms] {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$hclk_x - [$hclk_master getWidth] / 2}] $hclk_y
    $buffer setPlacementStatus PLACED
    incr hclk_buffers
    estimate_parasitics -placement
    set hclk_mean [mean_clock_arrival hclk slow]
}
puts [format "post_cts: %d delay buffers at the hclk root, hclk %.1f ps against clk %.1f ps at SS" \
    $hclk_buffers $hclk_mean $clk_mean]

# -----------------------------------------------------------------------------
# Clock gate branches
# -----------------------------------------------------------------------------

# The tree builder leaves the gated branches early against the free clk tree
# (window 1 by 41 ps at SS in run R7), and register and scan hops between
# the branches then need hold buffers. Delay buffers ahead of each gate's
# clock input bring its registers' mean arrival within 10 ps of the free
# tree's. A branch that is late is left as it is.
set branch_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    dict lappend branch_pins [iqeq_clock_root [[$inst findITerm CLK] getNet]] [get_full_name $pin]
}

proc iqeq_branch_mean {pins} {
    iqeq_update
    return [iqeq_mean [lmap pin $pins {iqeq_arrival $pin slow}]]
}

set free_mean [iqeq_branch_mean [dict get $branch_pins clk]]
set gate_master [iqeq_buffer_master BUFx2]
dict for {root pins} $branch_pins {
    set gate [$block findInst $root]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gate_clock [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    set mean [iqeq_branch_mean $pins]
    set delays 0
    while {$mean < $free_mean - 10} {
        if {$delays >= 10} {
            error [format "%s still %.1f ps early after 10 delay buffers" $root [expr {$free_mean - $mean}]]
        }
        set name [string map {/ _ \\ {} [ _ ] _} $root]
        set buffer [odb::dbInst_create $block $gate_master clkbuf_gate_delay_${name}_$delays]
        set branch [odb::dbNet_create $block clknet_gate_delay_${name}_$delays]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect [$gate_clock getNet]
        [$buffer findITerm Y] connect $branch
        $gate_clock disconnect
        $gate_clock connect $branch
        $buffer setLocation [expr {$gate_x - [$gate_master getWidth]}] $gate_y
        $buffer setPlacementStatus PLACED
        incr delays
        estimate_parasitics -placement
        set mean [iqeq_branch_mean $pins]
    }
    puts [format "post_cts: %d delay buffers ahead of %s, %.1f ps against the free tree's %.1f ps at SS" \
        $delays $root $mean $free_mean]
}

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(IQEQ_SDC)
estimate_parasitics -placement

# Each join loads a tap that others share, and in run R6 the offsets had
# moved by up to 21 ps once all seven were joined. Every SRAM is therefore
# trimmed again, for at most four rounds, until all are in the window or a
# round changes no buffer (run R7 repeated three rounds without a change).
for {set round 0} {$round < 4} {incr round} {
    set outside 0
    set changed 0
    foreach macro [lsort [dict keys $slice_pins]] {
        set buffer [$block findInst clkbuf_sram_[string map {/ _} $macro]]
        set pins [dict get $slice_pins $macro]
        set early [iqeq_sram_early $macro $pins]
        if {$early >= $early_min && $early <= $early_max} {
            continue
        }
        incr outside
        set size [[$buffer getMaster] getName]
        set early [iqeq_trim_sram $macro $pins $buffer]
        if {[[$buffer getMaster] getName] ne $size} {
            incr changed
        }
        puts [format "post_cts: round %d, %s trimmed to %s, %.1f ps early" $round $macro \
            [[$buffer getMaster] getName] $early]
    }
    if {$outside == 0 || $changed == 0} {
        break
    }
}

iqeq_stage_report 4_cts_tree.rpt "Clock tree before timing repair" \
    {iqeq_slack_lines iqeq_cell_lines iqeq_clock_lines}

# -----------------------------------------------------------------------------
# Timing repair, setup and hold at both corners
# -----------------------------------------------------------------------------

set hold_before [iqeq_count_insts hold*]
repair_timing_helper
set hold_added [expr {[iqeq_count_insts hold*] - $hold_before}]
puts "post_cts: $hold_added hold buffers added"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# Nets of the tree that drive no register are the trunk. Their M5 to M7
# wires get twice the minimum spacing. The tree itself is built without a
# rule, because repair after a tree with one stops with ODB-0445.
create_ndr -name clock_trunk \
    -spacing {M1:M4 *1 M5:M7 *2} \
    -width   {M1:M7 *1}
set trunk_count 0
foreach net [sta::find_all_clk_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            set name [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $name] && ![string match INV* $name] && ![string match ICG* $name]} {
                set leaf 1
                break
            }
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunk_count
    }
}
puts "post_cts: clock_trunk rule on $trunk_count nets"

set counts [list list "hold buffers added by repair: $hold_added" "trunk nets with clock_trunk: $trunk_count"]
iqeq_stage_report 4_cts.rpt "Clock tree after timing repair" \
    [list $counts iqeq_slack_lines iqeq_cell_lines iqeq_clock_lines {iqeq_worst_lines 10}]
