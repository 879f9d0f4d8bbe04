# =============================================================================
# chip_flat.tcl : the block's own paths, alone and flat in the chip, one corner
# =============================================================================
#
# Reads the block's netlist and SPEF either alone with its func SDC (scope
# block) or as both instances of the routed chip, each with the block's SPEF
# under its instance path (scope chip), and writes the slack of the worst
# internal endpoints for setup and hold. compare_flat.py sets the two side by
# side. OpenSTA alone is used, so neither figure carries signoff's crosstalk.

set views    $::env(CHIP_VIEWS_DIR)
set output   $::env(CHIP_OUT)
set platform $::env(PLATFORM_DIR)
set corner   $::env(CHIP_CORNER)
set scope    $::env(CHIP_FLAT_SCOPE)
set count    $::env(CHIP_FLAT_ENDPOINTS)

set library_corner [dict get {ss SS ff FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${library_corner}_nldm_*]
}
set macros {fakeram7_2048x39 fakeram7_256x256 fakeram_256x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog [file join $views iqeq.v]

switch $scope {
    block {
        link_design iqeq
        read_spef [file join $views iqeq.spef]
        read_sdc [file join $views iqeq_func.sdc]
        set instances {""}
    }
    chip {
        read_verilog [file join $output chip.v]
        link_design chip
        read_spef [file join $output chip.spef]
        set instances {u_rx0/ u_rx1/}
        foreach instance $instances {
            read_spef -path [string trimright $instance /] [file join $views iqeq.spef]
        }

        # The block's func constraints that bear on its own paths, at the
        # chip's clock ports. The chip leaves scan_en open, so its loads in
        # each instance are held at 0 as the block's case analysis holds the
        # port.
        source [file join [file dirname [info script]] chip_clocks.tcl]
        foreach macro $macros {
            set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
            set_timing_derate -cell_delay -late  1.10 [get_lib_cells $macro/$macro]
        }
        set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] 1000
        set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  1000
        set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
        set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
        foreach instance $instances {
            set loads {}
            foreach pin [get_pins -of_objects [get_nets ${instance}scan_en]] {
                if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                    lappend loads $pin
                }
            }
            if {![llength $loads]} {
                error "chip_flat: no loads on ${instance}scan_en"
            }
            set_case_analysis 0 $loads
        }
    }
    default {
        error "chip_flat: scope $scope is neither block nor chip"
    }
}

# -----------------------------------------------------------------------------
# Worst internal endpoints
# -----------------------------------------------------------------------------

# Endpoints are flops and macros of the block: paths that start or end at a
# port are the models' part and are left out.
set table [file join $output chip_flat_${scope}_$corner.tsv]
set stream [open $table w]
puts $stream "side\tinstance\tendpoint\tslack_ps"
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -endpoint_path_count 1 \
        -group_path_count [expr {$count * [llength $instances]}]]
    set kept {}
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set pin   [get_full_name [get_property $end endpoint]]
        if {[string first / $start] < 0 || [string first / $pin] < 0} {
            continue
        }
        foreach instance $instances {
            if {[string match $instance* $pin]} {
                puts $stream [format "%s\t%s\t%s\t%.3f" $side [string trimright $instance /] \
                    [string range $pin [string length $instance] end] [get_property $end slack]]
                dict incr kept $instance
            }
        }
    }
    foreach instance $instances {
        set name [expr {$instance eq "" ? "the block" : [string trimright $instance /]}]
        if {![dict exists $kept $instance]} {
            error "chip_flat: no internal $side endpoint in $name"
        }
        puts "chip_flat: $scope $corner $side $name: [dict get $kept $instance] endpoints"
    }
}
close $stream
puts "chip_flat: $table"
