# =============================================================================
# clock_targets.tcl : SRAM clock offsets and port skew at one corner
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database [file join $::env(RESULTS_DIR) 6_final.odb]
set spef     [file join $::env(RESULTS_DIR) 6_final.spef]
foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "clock_targets: cannot read $file"
    }
}
read_db $database

# Sign-off's functional constraints on the built tree. The SPEF goes first,
# because the constraints take the port budgets from the clock arrival at
# the time they are read.
set repo [file normalize [file join [file dirname [info script]] ..]]
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file join $repo constraints iqeq_func.sdc]
source [file join $repo flow stage_report.tcl]

# The timing model of each corner is taken in a session of its own, as for
# the hand-off views.
set scenes [sta::scenes]
if {[llength $scenes] != 1} {
    error "clock_targets: [llength $scenes] corners loaded, run one corner a session"
}
set corner [lindex $scenes 0]
iqeq_update

# -----------------------------------------------------------------------------
# Path queries
# -----------------------------------------------------------------------------

# Worst slack and the hold buffer delay on that path, taken at once since a
# later query frees the path. Empty when nothing is timed.
proc targets_worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [targets_hold_delay $path]]
}

proc targets_arrival {pin corner} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach clock [dict keys $found] {
        if {[dict exists $found $clock $corner]} {
            return [expr {[dict get $found $clock $corner] * 1e12}]
        }
    }
    error "clock_targets: no clock arrives at [get_full_name $pin] at $corner"
}

proc targets_slack {worst} {
    if {$worst eq ""} {
        return "-"
    }
    format %.1f [lindex $worst 0]
}

# Cell delay of the hold buffers (hold<N>) on a path
proc targets_hold_delay {path} {
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [$pin instance]
        if {$previous ne "" && [get_property $pin direction] eq "output"
            && [regexp {(^|/)hold[0-9]+$} [get_full_name $inst]]} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $delay
}

set lines {}
lappend lines "Clock targets at $corner, sign-off constraints of mode func, $spef"
lappend lines ""

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------

# Every figure through an SRAM arc rests on the typical-only SRAM views.
set early_min $::env(IQEQ_SRAM_EARLY_MIN)
set early_max $::env(IQEQ_SRAM_EARLY_MAX)
lappend lines "SRAM clocks against their slice registers (ps, window $early_min to $early_max at $::env(IQEQ_SRAM_EARLY_CORNER))"
lappend lines "early: slice mean less SRAM pin; in: worst slack into the SRAM pins; out: worst slack from rd_out"
lappend lines "hold-buf: hold buffer delay on the worst input hold path; bare: that slack without them"
lappend lines [format "%-30s %6s %8s %8s %7s %8s %8s %8s %8s %8s %8s" macro slices slices sram early \
    "in hold" hold-buf bare "in setup" "out hold" "out set"]
set slice_pins [iqeq_sram_slice_pins]
foreach macro [lsort [dict keys $slice_pins]] {
    set pins [dict get $slice_pins $macro]
    set slices [iqeq_mean [lmap pin $pins {iqeq_arrival $pin $corner}]]
    set sram [iqeq_arrival $macro/clk $corner]

    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "clock_targets: no data pins found on $macro"
    }
    set in_hold   [targets_worst min -to $inputs]
    set in_setup  [targets_worst max -to $inputs]
    set out_hold  [targets_worst min -from $outputs]
    set out_setup [targets_worst max -from $outputs]
    if {$in_hold eq "" || $in_setup eq ""} {
        error "clock_targets: no timed path into $macro"
    }
    set buffers [lindex $in_hold 1]
    lappend lines [format "%-30s %6d %8.1f %8.1f %7.1f %8s %8.1f %8.1f %8s %8s %8s" $macro [llength $pins] \
        $slices $sram [expr {$slices - $sram}] [targets_slack $in_hold] $buffers \
        [expr {[lindex $in_hold 0] - $buffers}] [targets_slack $in_setup] \
        [targets_slack $out_hold] [targets_slack $out_setup]]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The budgets of the fft_ and eq_ ports count from the register that the
# constraints take as the mean arrival of clk.
set mean [mean_clock_arrival clk $corner]
set reference [lindex [at_mean_arrival clk] end]
set reference_arrival [targets_arrival $reference $corner]
set limit $::env(IQEQ_PORT_SKEW)

set registers {}
foreach side {max min} {
    foreach path [find_timing_paths -from [get_ports fft_*] -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set inst [[get_property $path endpoint] instance]
        set name [get_full_name $inst]
        dict set registers $name direction in
        dict set registers $name clock [$inst find_pin CLK]
        set slack [get_property $path slack]
        if {![dict exists $registers $name $side] || $slack < [dict get $registers $name $side]} {
            dict set registers $name $side $slack
        }
    }
    foreach path [find_timing_paths -to [get_ports eq_*] -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set inst [[get_property $path startpoint] instance]
        set name [get_full_name $inst]
        dict set registers $name direction out
        dict set registers $name clock [$inst find_pin CLK]
        set slack [get_property $path slack]
        if {![dict exists $registers $name $side] || $slack < [dict get $registers $name $side]} {
            dict set registers $name $side $slack
        }
    }
}
if {[dict size $registers] == 0} {
    error "clock_targets: no port registers found"
}

set rows {}
dict for {name values} $registers {
    if {![dict exists $values max] || ![dict exists $values min]} {
        error "clock_targets: $name lacks a setup or a hold path to its port"
    }
    if {[dict get $values clock] in {"" NULL}} {
        error "clock_targets: port register $name has no CLK pin"
    }
    set offset [expr {[targets_arrival [dict get $values clock] $corner] - $mean}]
    lappend rows [list $name [dict get $values direction] $offset [dict get $values max] [dict get $values min]]
}
set rows [lsort -real -decreasing -index 2 $rows]

set offsets [lmap row $rows {lindex $row 2}]
set outside [llength [lmap offset $offsets {if {abs($offset) > $limit} {set offset} else continue}]]
lappend lines ""
lappend lines [format "clk port registers against the mean arrival %.1f ps (limit %d ps)" $mean $limit]
lappend lines [format "reference register %s at %.1f ps" [get_full_name $reference] $reference_arrival]
foreach direction {in out} {
    set group [lsearch -all -inline -index 1 $rows $direction]
    if {[llength $group] == 0} {
        error "clock_targets: no $direction port registers"
    }
    set group_offsets [lmap row $group {lindex $row 2}]
    set over [llength [lmap offset $group_offsets {if {abs($offset) > $limit} {set offset} else continue}]]
    lappend lines [format "%-4s %4d registers, offset %.1f to %.1f ps, %d outside, setup slack %.1f ps, hold slack %.1f ps" \
        $direction [llength $group] [tcl::mathfunc::min {*}$group_offsets] [tcl::mathfunc::max {*}$group_offsets] \
        $over [tcl::mathfunc::min {*}[lmap row $group {lindex $row 3}]] \
        [tcl::mathfunc::min {*}[lmap row $group {lindex $row 4}]]]
}
lappend lines "all  [llength $rows] registers, $outside outside"
lappend lines ""
lappend lines [format "%-60s %-4s %8s %8s %8s" register port offset setup hold]
foreach row $rows {
    lassign $row name direction offset setup hold
    lappend lines [format "%-60s %-4s %8.1f %8.1f %8.1f" $name $direction $offset $setup $hold]
}

set file [open $::env(IQEQ_TARGETS_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
