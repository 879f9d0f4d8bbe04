# =============================================================================
# chip_timing.tcl : port budgets of both instances at one corner
# =============================================================================

set views    $::env(CHIP_VIEWS_DIR)
set output   $::env(CHIP_OUT)
set platform $::env(PLATFORM_DIR)
set corner   $::env(CHIP_CORNER)

read_db [file join $output chip.odb]

set library_corner [dict get {ss SS ff FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${library_corner}_nldm_*]
}
read_liberty -max [file join $views iqeq_$corner.lib]
read_liberty -min [file join $views iqeq_${corner}_min.lib]

# -----------------------------------------------------------------------------
# Clocks and derates, as the block is signed off
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] chip_clocks.tcl]

# The models carry the block's own derates, so the chip's are taken off the
# two instances.
set blocks [get_cells {u_rx0 u_rx1}]
set_timing_derate -early 1.0 -cell_delay $blocks
set_timing_derate -late  1.0 -cell_delay $blocks

set data_inputs  [get_ports {rx*_fft_* rx*_hsel rx*_hwrite rx*_haddr* rx*_hwdata*}]
set data_outputs [get_ports {rx*_eq_* rx*_hreadyout rx*_hrdata*}]
set_load 5 $data_outputs

# -----------------------------------------------------------------------------
# Insertion delay of the models
# -----------------------------------------------------------------------------

# Rise latency range of a clock, min and max, from report_clock_latency
proc latency_range {clock args} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock {*}$args -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text -> low high]} {
        error "no rise latency for $clock in:\n$text"
    }
    return [list $low $high]
}

# The port budgets count from the mean register arrival, taken here as the
# middle of the model's insertion range. Launch and capture use it late for
# setup and early for hold, as the block's sign-off does with its reference
# register.
set insertion {}
foreach clock {clk hclk} {
    lassign [latency_range $clock -include_internal_latency] low high
    dict set insertion $clock [expr {($low + $high) / 2.0}]
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Each instance's budgets count from the clock's arrival at its own clock
# pin, so that the chip's clock wire to the block delays launch and capture
# alike, as a chip tree balanced to the block would.
set budgets {
    clk  {input 450  output 400  inputs {fft_*}
          outputs {eq_*}}
    hclk {input 2000 output 2000 inputs {hsel hwrite haddr* hwdata*}
          outputs {hreadyout hrdata*}}
}
dict for {clock group} $budgets {
    set late  [expr {1.05 * [dict get $insertion $clock]}]
    set early [expr {0.95 * [dict get $insertion $clock]}]
    foreach instance {rx0 rx1} {
        set reference [get_pins u_$instance/$clock]
        set inputs  [get_ports [lmap pattern [dict get $group inputs] {string cat ${instance}_ $pattern}]]
        set outputs [get_ports [lmap pattern [dict get $group outputs] {string cat ${instance}_ $pattern}]]
        set_input_delay  -clock $clock -reference_pin $reference -max [expr {$late + [dict get $group input]}] $inputs
        set_input_delay  -clock $clock -reference_pin $reference -min $early $inputs
        set_output_delay -clock $clock -reference_pin $reference -max [expr {[dict get $group output] - $late}] $outputs
        set_output_delay -clock $clock -reference_pin $reference -min [expr {-$early}] $outputs
    }
}

# -----------------------------------------------------------------------------
# Model figures at the named ports, wires ideal
# -----------------------------------------------------------------------------

# Same figures as the block's reference table: the latest and earliest
# external arrival an input takes, the output's arrival, the clock's
# insertion range. Like the reference, they are taken without a driving
# cell.
set named {
    fft_i[0]    rx0_fft_i0    input
    haddr[2]    rx0_haddr2    input
    eq_pos_i[0] rx0_eq_pos_i0 output
    hrdata[0]   rx0_hrdata0   output
}

proc path_end {port side direction} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $key [get_ports $port] -path_delay $side]
    if {[llength $ends] != 1} {
        error "$port has [llength $ends] $side paths, not one"
    }
    return [lindex $ends 0]
}

proc port_figures {port direction} {
    set figures {}
    foreach side {max min} {
        set end [path_end $port $side $direction]
        set points [get_property $end points]
        set slack [get_property $end slack]
        if {$direction eq "input"} {
            set external [get_property [lindex $points 0] arrival]
            if {$side eq "max"} {
                dict set figures setup_limit [expr {$external + $slack}]
            } else {
                dict set figures hold_limit [expr {$external - $slack}]
            }
        } else {
            dict set figures ${side}_arrival [get_property [lindex $points end] arrival]
        }
    }
    return $figures
}

set lines {}
foreach {name port direction} $named {
    dict for {figure value} [port_figures $port $direction] {
        lappend lines [format "%s\t%s\t%.2f" $name $figure $value]
    }
}
foreach clock {clk hclk} {
    lassign [latency_range $clock -include_internal_latency] low high
    lappend lines [format "%s\tinsertion_min\t%.2f" $clock $low] [format "%s\tinsertion_max\t%.2f" $clock $high]
}
set stream [open [file join $output chip_ports_$corner.tsv] w]
puts $stream [join $lines \n]
close $stream
puts "chip_timing: model figures of u_rx0 at $corner"
puts [join $lines \n]

# -----------------------------------------------------------------------------
# Chip paths with the routed wires
# -----------------------------------------------------------------------------

# The chip's clock ports are taken as ideal sources, so only data ports get
# a driver.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
read_spef [file join $output chip.spef]

set failures 0
set report {}
set directions {}
foreach port $data_inputs {
    dict set directions [get_full_name $port] input
}
foreach port $data_outputs {
    dict set directions [get_full_name $port] output
}
dict for {port direction} $directions {
    foreach side {max min} {
        set slack [get_property [path_end $port $side $direction] slack]
        if {$slack < 0} {
            incr failures
        }
        dict set worst $port $side $slack
    }
}
foreach instance {rx0 rx1} {
    foreach group {fft eq h} {
        set setup {}
        set hold {}
        dict for {port sides} $worst {
            if {[string match ${instance}_${group}* $port]} {
                lappend setup [dict get $sides max]
                lappend hold  [dict get $sides min]
            }
        }
        lappend report [format "chip_timing: %s %-4s %2d ports, worst setup %8.2f ps, worst hold %8.2f ps" \
            $instance $group [llength $setup] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
    }
}
puts [join $report \n]
report_checks -path_delay max -group_path_count 1 -digits 2 -fields {slew cap}
report_checks -path_delay min -group_path_count 1 -digits 2

if {$failures} {
    error "chip_timing: $failures chip paths fail their budget at $corner"
}
puts "chip_timing: every chip path meets its budget at $corner"
