# =============================================================================
# stage_report.tcl : timing and clock figures of a back-end stage
# =============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] spare_lookup.tcl]

# Arrivals are read from the timing graph, which is brought up to date first.
proc iqeq_update {} {
    sta::worst_slack_cmd max
}

# Clock arrival in ps at a pin, midway between early and late, of one corner
proc iqeq_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    foreach clock [dict keys $found] {
        if {[dict exists $found $clock $corner]} {
            return [expr {[dict get $found $clock $corner] * 1e12}]
        }
    }
    error "no clock arrives at $pin in corner $corner"
}

proc iqeq_mean {values} {
    if {[llength $values] == 0} {
        error "mean of an empty list"
    }
    return [expr {[tcl::mathfunc::sum {*}$values 0.0] / [llength $values]}]
}

proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

# Dict from SRAM instance to the clock pins of its scripted slice registers
proc iqeq_sram_slice_pins {} {
    set sites [file join $::env(RESULTS_DIR) bitslice_sites.tsv]
    set file [open $sites]
    set slices {}
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        lassign [split $line "\t"] instance slice bit column macro
        if {$macro eq "-"} {
            continue
        }
        set inst [[ord::get_db_block] findInst $instance]
        if {$inst eq "NULL"} {
            close $file
            error "slice register $instance of $macro is not in the database"
        }
        dict lappend slices $macro "[$inst getName]/CLK"
    }
    close $file
    if {[dict size $slices] != 7} {
        error "$sites names slices for [dict size $slices] SRAMs, not 7"
    }
    return $slices
}

# Mean arrival of each SRAM's slice registers less that of its clock pin
proc iqeq_sram_offsets {corner} {
    iqeq_update
    set offsets {}
    dict for {macro pins} [iqeq_sram_slice_pins] {
        set slices {}
        foreach pin $pins {
            lappend slices [iqeq_arrival $pin $corner]
        }
        set sram [iqeq_arrival $macro/clk $corner]
        dict set offsets $macro [list [iqeq_mean $slices] $sram [expr {[iqeq_mean $slices] - $sram}]]
    }
    return $offsets
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

proc iqeq_slack_lines {} {
    set lines {}
    lappend lines [format "%-8s %12s %14s %12s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
            lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        }
        lappend lines [format "%-8s %12.1f %14.1f %12.1f %14.1f" $corner {*}$values]
    }
    return $lines
}

# Repair names its cells by the hierarchy they join, so the pattern is
# matched against the last part of the name.
proc iqeq_count_insts {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [lindex [split [$inst getName] /] end]]} {
            incr count
        }
    }
    return $count
}

proc iqeq_cell_lines {} {
    set count 0
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [format "cells %d, cell area %.1f um2 (no macros, taps or fill)" $count [expr {$area / double($dbu * $dbu)}]]]
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

proc iqeq_clock_lines {} {
    set lines {}
    set early_corner $::env(IQEQ_SRAM_EARLY_CORNER)
    set early_min $::env(IQEQ_SRAM_EARLY_MIN)
    set early_max $::env(IQEQ_SRAM_EARLY_MAX)

    lappend lines "SRAM clocks against their slice registers (ps, window $early_min to $early_max at $early_corner)"
    lappend lines [format "%-32s %-6s %9s %9s %9s" macro corner slices sram early]
    foreach corner {slow fast} {
        dict for {macro values} [iqeq_sram_offsets $corner] {
            lassign $values slices sram early
            set mark ""
            if {$corner eq $early_corner && ($early < $early_min || $early > $early_max)} {
                set mark "  outside"
            }
            lappend lines [format "%-32s %-6s %9.1f %9.1f %9.1f%s" $macro $corner $slices $sram $early $mark]
        }
    }

    # Registers by clock source: free on clk, behind each gate, on hclk
    lappend lines ""
    lappend lines [format "%-44s %-6s %6s %9s %9s %9s" group corner count mean min max]
    set groups {}
    # The spare flops' clocks are tied, and no clock arrives there.
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [iqeq_is_spare $inst]} {
            continue
        }
        set root [iqeq_clock_root [[$inst findITerm CLK] getNet]]
        dict lappend groups $root [get_full_name $pin]
    }
    dict for {root pins} $groups {
        foreach corner {slow fast} {
            set times {}
            foreach pin $pins {
                lappend times [iqeq_arrival $pin $corner]
            }
            lappend lines [format "%-44s %-6s %6d %9.1f %9.1f %9.1f" $root $corner [llength $times] \
                [iqeq_mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }

    # Port registers against the mean arrival of their clock. Scan and reset
    # inputs reach every register or only a synchronizer, so they are left out.
    set limit $::env(IQEQ_PORT_SKEW)
    set interfaces {
        clk  {inputs {fft_*} outputs {eq_*}}
        hclk {inputs {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}
              outputs {hreadyout hresp hrdata*}}
    }
    lappend lines ""
    lappend lines "Port registers against the mean arrival of their clock (ps, limit $limit)"
    lappend lines [format "%-6s %-6s %9s %6s %9s %9s %8s" clock corner mean count early late outside]
    dict for {clock ports} $interfaces {
        set port_pins {}
        foreach end [find_timing_paths -from [get_ports [dict get $ports inputs]] -path_delay max \
                         -group_path_count 100000 -endpoint_path_count 1] {
            lappend port_pins "[get_full_name [[get_property $end endpoint] instance]]/CLK"
        }
        foreach end [find_timing_paths -to [get_ports [dict get $ports outputs]] -path_delay max \
                         -group_path_count 100000 -endpoint_path_count 1] {
            lappend port_pins "[get_full_name [[get_property $end startpoint] instance]]/CLK"
        }
        set clock_pins {}
        dict for {root pins} $groups {
            if {($clock eq "hclk") == ($root eq "hclk")} {
                lappend clock_pins {*}$pins
            }
        }
        set port_pins [lsort -unique $port_pins]
        foreach corner {slow fast} {
            set all {}
            foreach pin $clock_pins {
                lappend all [iqeq_arrival $pin $corner]
            }
            set mean [iqeq_mean $all]
            set deltas {}
            set outside 0
            foreach pin $port_pins {
                if {[lsearch -exact $clock_pins $pin] < 0} {
                    continue
                }
                set delta [expr {[iqeq_arrival $pin $corner] - $mean}]
                lappend deltas $delta
                if {abs($delta) > $limit} {
                    incr outside
                }
            }
            if {[llength $deltas] == 0} {
                lappend lines [format "%-6s %-6s no port register found (%d path ends)" $clock $corner [llength $port_pins]]
                continue
            }
            lappend lines [format "%-6s %-6s %9.1f %6d %9.1f %9.1f %8d" $clock $corner $mean [llength $deltas] \
                [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas] $outside]
        }
    }
    return $lines
}

# Clock port or clock gate whose tree a net belongs to
proc iqeq_clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "undriven [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return "[$inst getName] ([[$inst getMaster] getName])"
        }
        set net [$input getNet]
    }
}

# -----------------------------------------------------------------------------
# Report file
# -----------------------------------------------------------------------------

proc iqeq_worst_lines {count} {
    set lines {}
    foreach corner {slow fast} side {max min} {
        lappend lines "Worst endpoints, [expr {$side eq "max" ? "setup" : "hold"}] at $corner"
        set scratch [file join $::env(REPORTS_DIR) iqeq_worst.tmp]
        report_checks -path_delay $side -scenes $corner -group_path_count $count \
            -endpoint_path_count 1 -format end > $scratch
        set file [open $scratch]
        lappend lines {*}[split [string trim [read $file]] "\n"]
        close $file
        file delete $scratch
        lappend lines ""
    }

    # scan_en reaches every scan flop and gate, and its paths lead the
    # groups above, so register paths are listed apart.
    lappend lines "Worst register to register endpoints, setup at slow"
    set scratch [file join $::env(REPORTS_DIR) iqeq_worst.tmp]
    report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] \
        -to [all_registers -data_pins] -group_path_count $count -endpoint_path_count 1 -format end > $scratch
    set file [open $scratch]
    lappend lines {*}[split [string trim [read $file]] "\n"]
    close $file
    file delete $scratch
    return $lines
}

proc iqeq_stage_report {name title sections} {
    iqeq_update
    set file [open [file join $::env(REPORTS_DIR) $name] w]
    puts $file $title
    puts $file ""
    foreach section $sections {
        foreach line [{*}$section] {
            puts $file $line
        }
        puts $file ""
    }
    close $file
    puts "stage report: [file join $::env(REPORTS_DIR) $name]"
}
