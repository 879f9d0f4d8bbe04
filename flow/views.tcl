# =============================================================================
# views.tcl : hand-off views of one corner or mode
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb

set view   $::env(IQEQ_VIEW)
set output $::env(IQEQ_VIEWS_DIR)
set repo   [file normalize [file join [file dirname [info script]] ..]]
set spef   [file join $::env(RESULTS_DIR) 6_final.spef]

# Mode constraints as sign-off reads them, on the built tree. The SPEF comes
# first, because the SDC takes its port budgets from the mean clock arrival
# at the moment it is sourced.
read_spef $spef
set mode [expr {$view eq "shift" ? "shift" : "func"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [file join $repo constraints iqeq_$mode.sdc]

switch $view {
    slow {
        write_sdc -no_timestamp [file join $output iqeq_func.sdc]
        source [file join $repo flow abstract.tcl]
    }
    shift {
        write_sdc -no_timestamp [file join $output iqeq_shift.sdc]
        exit
    }
}

# -----------------------------------------------------------------------------
# Model as the tool writes it
# -----------------------------------------------------------------------------

# The model is written in a session of its own for each corner, because with
# several corners loaded a fast model can take the slow clock-to-output
# delays.
set names   {slow ss fast ff}
set library iqeq_[dict get $names $view]

# The chip drives the pins with its own cells, so the SDC's driving cell is
# taken off every input. OpenSTA has no command that removes one, and
# set_drive leaves it in place, so the cell is cleared through the command
# behind set_driving_cell. write_sdc fails on a port left this way, which is
# why this follows the SDC written above.
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

# A load set after the parasitics are reduced is not timed, and the SDC's
# 5 fF would then stay in every output table of the model. Reading the SPEF
# again clears it.
read_spef $spef

set written [file join $::env(RESULTS_DIR) 7_${library}_written.lib]
write_timing_model -library_name $library $written

set stream [open $written]
set lines [split [read -nonewline $stream] \n]
close $stream

# Arcs of the model by pin, each as related pin and timing type
set arcs {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
        dict lappend arcs $pin [list $related $type]
    }
}

# -----------------------------------------------------------------------------
# Block figures with and without the derates
# -----------------------------------------------------------------------------

# write_timing_model ignores set_timing_derate, so every arc comes out
# without the block's OCV. A chip derate scales delay arcs but not the setup
# and hold arcs, and not the clock tree path either. The block's own figure
# behind each arc is therefore measured here with the derates and without,
# and the arc is moved by the difference.
proc port_figure {pin related type edge side} {
    set port [get_ports $pin]
    set clock [get_clocks $related]
    if {$type eq "rising_edge"} {
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side]
    } else {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side]
    }
    if {![llength $ends]} {
        return {}
    }
    if {[llength $ends] > 1} {
        error "views: $pin has [llength $ends] $side paths for its $type arc ($edge), not one"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    switch $type {
        setup_rising { return [expr {[get_property [lindex $points 0] arrival] + [get_property $end slack]}] }
        hold_rising  { return [expr {[get_property [lindex $points 0] arrival] - [get_property $end slack]}] }
        rising_edge  { return [get_property [lindex $points end] arrival] }
    }
}

proc clock_latency {clock edge} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 5
    set text [sta::redirect_string_end]
    set pattern [string map [list EDGE $edge] {EDGE -> EDGE.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n}]
    if {![regexp $pattern $text -> low high]} {
        error "views: no $edge latency for $clock in:\n$text"
    }
    return [list $low $high]
}

proc block_figures {arcs} {
    set figures {}
    dict for {pin pin_arcs} $arcs {
        foreach arc $pin_arcs {
            lassign $arc related type
            foreach edge {rise fall} {
                switch $type {
                    setup_rising { set sides max }
                    hold_rising  { set sides min }
                    rising_edge  { set sides {max min} }
                    min_clock_tree_path - max_clock_tree_path {
                        lassign [clock_latency $pin $edge] low high
                        dict set figures $pin $type $edge [expr {$type eq "min_clock_tree_path" ? $low : $high}]
                        continue
                    }
                    default { error "views: $pin has a $type arc, which the derating does not know" }
                }
                foreach side $sides {
                    dict set figures $pin $type $edge $side [port_figure $pin $related $type $edge $side]
                }
            }
        }
    }
    return $figures
}

set derated [block_figures $arcs]
unset_timing_derate
set plain [block_figures $arcs]

# -----------------------------------------------------------------------------
# Derated models
# -----------------------------------------------------------------------------

# Check arcs and clock tree paths move by the block's own change. Delay
# tables are scaled by the block's derate on their path and shifted, so that
# at the sign-off load they give the block's late arrival in the model and
# its early arrival in the min model. OpenSTA keeps one clock-to-output arc
# for both analyses, so the early arcs need a library of their own, read
# with read_liberty -min.
#
# The mode's constraints leave some paths untimed (the hold checks of the
# scan inputs into the fabric clock, for one). Their arcs are kept as the
# tool wrote them and listed in the log.
set untimed {}

proc derate_values {values pin type table early} {
    upvar derated derated plain plain untimed untimed
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    foreach figures [list $derated $plain] {
        if {"" in [dict get $figures $pin $type $edge]} {
            dict set untimed "$pin $type" 1
            return $values
        }
    }
    switch $type {
        setup_rising {
            set shift [expr {[dict get $plain $pin $type $edge max] - [dict get $derated $pin $type $edge max]}]
            set scale 1.0
        }
        hold_rising {
            set shift [expr {[dict get $derated $pin $type $edge min] - [dict get $plain $pin $type $edge min]}]
            set scale 1.0
        }
        min_clock_tree_path - max_clock_tree_path {
            set shift [expr {[dict get $derated $pin $type $edge] - [dict get $plain $pin $type $edge]}]
            set scale 1.0
        }
        rising_edge {
            set side [expr {$early ? "min" : "max"}]
            set scale [expr {[dict get $derated $pin $type $edge $side] / [dict get $plain $pin $type $edge $side]}]
            set shift [expr {[dict get $derated $pin $type $edge $side] - $scale * [dict get $plain $pin $type $edge max]}]
        }
    }
    return [join [lmap value [split $values ,] {format %.5f [expr {$scale * [string trim $value] + $shift}]}] ,]
}

foreach {suffix early} {"" 0 _min 1} {
    set text {}
    set changed 0
    foreach line $lines {
        if {[regexp {^library \((\S+)\)} $line -> name]} {
            set line "library ($name$suffix) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((?:scalar|\w+)\) \{} $line -> table]} {
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]
                  && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
            set moved [derate_values $values $pin $type $table $early]
            if {$moved ne $values} {
                incr changed
            }
            set line "${indent}values(\"$moved\");"
        }
        lappend text $line
    }
    set stream [open [file join $output $library$suffix.lib] w]
    puts $stream [join $text \n]
    close $stream
    puts "views: $library$suffix.lib written with $changed tables derated"
}
puts "views: [dict size $untimed] arcs untimed in mode $mode, kept as written: [join [dict keys $untimed] {, }]"
