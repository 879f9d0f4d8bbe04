# =============================================================================
# place_check.tcl : constraint, macro and supply checks after placement
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_4_place_resized.odb
source [file join [file dirname [info script]] lookup.tcl]
source [file join [file dirname [info script]] spare_lookup.tcl]

set block    [ord::get_db_block]
set failures 0
set report   [open $::env(IQEQ_CHECK_REPORT) w]

proc section {title} {
    upvar report report
    puts $report "\n$title\n[string repeat - [string length $title]]"
}

proc fail {message} {
    upvar report report failures failures
    puts $report "FAIL $message"
    puts "place_check: FAIL $message"
    incr failures
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The original file is read, not the flow's rewrite, so that an object that
# matches nothing still shows as a warning.
section "Constraints as read ($::env(SDC_FILE))"
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        fail "sdc: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

section "check_setup"
utl::redirectStringBegin
check_setup -verbose
set messages [string trim [utl::redirectStringEnd]]

# The spare flops' clock pins are tied until a change uses them, so they are
# the only unclocked register pins allowed.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {[iqeq_is_spare $inst] && [[$inst getMaster] isSequential]} {
        lappend spare_clocks "[string map {\\ {}} [$inst getName]]/CLK"
    }
}
set lines [split $messages \n]
set unclocked {}
if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} [lindex $lines 0] -> count]} {
    set unclocked [lmap line [lrange $lines 1 $count] {string trim $line}]
    set lines [lrange $lines [expr {$count + 1}] end]
}
if {[lsort $unclocked] ne [lsort $spare_clocks]} {
    fail "check_setup: [llength $unclocked] unclocked register pins, [llength $spare_clocks] of them allowed on spare flops"
    foreach pin $unclocked {
        if {$pin ni $spare_clocks} {
            fail "check_setup: unclocked $pin"
        }
    }
}
set lines [lsearch -all -inline -not -exact $lines {}]
foreach line $lines {
    fail "check_setup: $line"
}
if {[llength $lines] == 0} {
    puts $report "clean: no unconstrained endpoint, missing port delay or loop; [llength $unclocked] unclocked pins, each a spare flop's tied clock"
}

# Every exception must cover at least one path. Each one is read back from
# the timer's own copy and replayed as a path search with the same -from,
# -through and -to.
section "Timing exceptions"
set written [file join $::env(OBJECTS_DIR) place_check.sdc]
write_sdc -no_timestamp $written
set text [string map [list "\\\n" " "] [read [set channel [open $written]]]]
close $channel
proc exception_paths {args} {
    set search {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-from -to -through}} {
            lappend search $word [lindex $args [incr i]]
        }
    }
    return [llength [find_timing_paths {*}$search -path_delay max -group_path_count 1]]
}
set exceptions 0
foreach line [split $text \n] {
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line -> command]} {
        continue
    }
    incr exceptions
    set paths [eval [string map [list $command exception_paths] $line]]
    if {$paths == 0} {
        fail "exception matches no path: $line"
    } else {
        puts $report "matched: $line"
    }
}
if {$exceptions == 0} {
    fail "no timing exception read back from the constraints"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

section "SRAM macros"
set core    [$block getCoreArea]
set keepout [iqeq_keepout]
set site    [[lindex [$block getRows] 0] getSite]
set grid    [[[ord::get_db] getTech] getManufacturingGrid]
set boxes   {}
set macros  [iqeq_sram_macros]
dict for {wrapper inst} $macros {
    set box    [$inst getBBox]
    set name   [$inst getName]
    set orient [$inst getOrient]
    puts $report [format "%-8s %-18s %-3s %-6s %10.3f %10.3f" $wrapper [[$inst getMaster] getName] $orient \
        [$inst getPlacementStatus] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    if {$orient ni {R0 MY}} {
        fail "$name is not upright ($orient)"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
        fail "$name is off the site grid"
    }
    if {$wrapper eq "u_prof"} {
        if {[$box yMax] != [[[dict get $macros u_buf] getBBox] yMin]} {
            fail "$name is not directly below the buffer SRAM"
        }
    } elseif {[$core yMax] - [$box yMax] >= [ord::microns_to_dbu 0.048]} {
        fail "$name is not flush with the north core edge"
    }
    if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        fail "$name overlaps the keep-out"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# -----------------------------------------------------------------------------
# Constant nets
# -----------------------------------------------------------------------------

# Constants must fold away in synthesis. A tie cell, or a buffer or inverter
# behind one, that reaches many gates marks arithmetic that computes a
# constant, and its slow net broke the slew limit in run R9.
section "Constant nets"
set constant_limit 4
set tie_cells 0
set constant_buffers 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    incr tie_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $constant_limit} {
            fail "tie net [$net getName] reaches $loads loads"
        }
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                continue
            }
            incr constant_buffers
            foreach output [$cell getITerms] {
                set branch [$output getNet]
                if {![$output isOutputSignal] || $branch eq "NULL"} {
                    continue
                }
                set fanout [expr {[llength [$branch getITerms]] - 1}]
                if {$fanout > $constant_limit} {
                    fail "[$cell getName] ([[$cell getMaster] getName]) behind a tie cell reaches $fanout loads"
                }
            }
        }
    }
}
puts $report "tie cells: $tie_cells, buffers and inverters behind them: $constant_buffers"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

section "Supply pins"
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 20} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
puts $report "supply pins off their net: $unconnected"
if {$unconnected > 20} {
    fail "[expr {$unconnected - 20}] more supply pins off their net"
}

# The grid is traced with the macros, taps and endcaps alone, because cells
# from global placement are not yet on their rows. Timing is done, so they
# can be dropped from this session, held spares too.
iqeq_hold_spares 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ne "BLOCK" && ![string match "CORE_WELLTAP" $type] && ![string match "ENDCAP*" $type]} {
        odb::dbInst_destroy $inst
    }
}
foreach net {VDD VSS} {
    utl::redirectStringBegin
    set status [catch {check_power_grid -net $net} message]
    set trace [utl::redirectStringEnd]
    if {$status} {
        fail "power grid $net: $message"
        foreach line [lrange [split $trace \n] 0 20] {
            puts $report "  $line"
        }
    } else {
        puts $report "power grid $net: every macro, tap and endcap reaches the supply pins"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

section "Verdict"
puts $report [expr {$failures ? "FAIL ($failures)" : "PASS"}]
close $report
if {$failures} {
    error "place_check: $failures failures, see $::env(IQEQ_CHECK_REPORT)"
}
