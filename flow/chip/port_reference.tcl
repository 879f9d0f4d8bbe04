# =============================================================================
# port_reference.tcl : block's own port timing at one corner
# =============================================================================

set views    $::env(CHIP_VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set corner   $::env(CHIP_CORNER)
set repo     [file normalize [file join [file dirname [info script]] .. ..]]

read_db $::env(CHIP_BLOCK_DB)

set library_corner [dict get {ss SS ff FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${library_corner}_nldm_*]
}
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Mode constraints as sign-off reads them, on the built tree. The SPEF comes
# first, because the SDC takes its port budgets from the mean clock arrival
# at the moment it is sourced.
read_spef $::env(CHIP_BLOCK_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file join $repo constraints iqeq_func.sdc]

# The models carry no driving cell, so the block is timed from its pins in
# the same way. OpenSTA has no command that removes the SDC's driving cell,
# so it is cleared through the command behind set_driving_cell, and the SPEF
# is read again so that the pins are timed without it.
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
read_spef $::env(CHIP_BLOCK_SPEF)

# -----------------------------------------------------------------------------
# Figures at the named ports
# -----------------------------------------------------------------------------

# The latest and earliest external arrival an input takes, the output's
# arrival at its 5 fF load, the clock's rise latency range, all with the
# sign-off derates.
set named {
    fft_i[0]    input
    haddr[2]    input
    eq_pos_i[0] output
    hrdata[0]   output
}

proc path_end {port side direction} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $key [get_ports $port] -path_delay $side]
    if {[llength $ends] != 1} {
        error "$port has [llength $ends] $side paths, not one"
    }
    return [lindex $ends 0]
}

set lines {}
foreach {port direction} $named {
    foreach side {max min} {
        set end [path_end $port $side $direction]
        set points [get_property $end points]
        set slack [get_property $end slack]
        if {$direction eq "input"} {
            set external [get_property [lindex $points 0] arrival]
            set figure [expr {$side eq "max" ? "setup_limit" : "hold_limit"}]
            set value  [expr {$side eq "max" ? $external + $slack : $external - $slack}]
        } else {
            set figure ${side}_arrival
            set value [get_property [lindex $points end] arrival]
        }
        lappend lines [format "%s\t%s\t%.2f" $port $figure $value]
    }
}

foreach clock {clk hclk} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text -> low high]} {
        error "no rise latency for $clock in:\n$text"
    }
    lappend lines [format "%s\tinsertion_min\t%.2f" $clock $low] [format "%s\tinsertion_max\t%.2f" $clock $high]
}

set table [file join $views iqeq_ports_$corner.tsv]
set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts "port_reference: [llength $lines] figures at $corner in $table"
puts [join $lines \n]
