# =============================================================================
# eco2_taps.tcl : kept paths through the nets that ECO 2 changes
# =============================================================================

# Environment: IQEQ_TAPS_DB, IQEQ_TAPS_PARASITICS (a SPEF, or 'placement'
# for the resizer's estimate), IQEQ_TAPS_NETS (one net a line), IQEQ_MODE,
# CORNERS (one corner), IQEQ_TAPS_REPORT.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set repo [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(IQEQ_MODE)
if {$mode ni {func shift}} {
    error "eco2_taps: unknown mode $mode"
}
if {[llength $::env(CORNERS)] != 1} {
    error "eco2_taps: one corner per session, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

read_db $::env(IQEQ_TAPS_DB)
set parasitics $::env(IQEQ_TAPS_PARASITICS)
if {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [file join $repo constraints iqeq_$mode.sdc]

# -----------------------------------------------------------------------------
# Worst slack through each net
# -----------------------------------------------------------------------------

proc worst {path_delay args} {
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return "-"
    }
    return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

proc max_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach direction {rise fall} {
            set slew [get_property $pin slew_max_$direction]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return [format %.1f $worst]
}

set names {}
set stream [open $::env(IQEQ_TAPS_NETS)]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match {#*} $line]} {
        lappend names $line
    }
}
close $stream

set clock_nets {}
set report [open $::env(IQEQ_TAPS_REPORT) w]
puts $report "Kept paths through changed nets, mode $mode, $corner corner, parasitics [file tail $parasitics]"
puts $report "Database $::env(IQEQ_TAPS_DB), times in ps"
puts $report [format "%-44s %6s %10s %10s %9s" net pins setup hold slew]

foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $report [format "%-44s %6s" $name absent]
        continue
    }
    set pins [get_pins -quiet -of_objects $net]

    # A clock net carries no data path: its registers' paths stand for it
    set clock_pins [get_pins -quiet -of_objects $net -filter "is_clock"]
    if {[llength $clock_pins]} {
        set registers [get_cells -of_objects $clock_pins]
        set setup [worst max -from $registers]
        set setup_in [worst max -to $registers]
        set hold [worst min -from $registers]
        set hold_in [worst min -to $registers]
        set setup [expr {$setup eq "-" ? $setup_in : ($setup_in eq "-" ? $setup : min($setup, $setup_in))}]
        set hold [expr {$hold eq "-" ? $hold_in : ($hold_in eq "-" ? $hold : min($hold, $hold_in))}]
    } else {
        set setup [worst max -through $net]
        set hold [worst min -through $net]
    }
    puts $report [format "%-44s %6d %10s %10s %9s" $name [llength $pins] $setup $hold [max_slew $net]]
    if {[llength $clock_pins]} {
        lappend clock_nets $name $clock_pins
    }
}

# Late clock arrival at the sinks of each clock net, and their spread
foreach {name clock_pins} $clock_nets {
    set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
    set arrivals [lsort -real $arrivals]
    puts $report [format "clock %s: %d sinks, late arrival %.1f to %.1f ps, spread %.1f ps" $name \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $report
