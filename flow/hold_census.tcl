# =============================================================================
# hold_census.tcl : hold buffers of a database by the paths they serve
# =============================================================================

set report_file $::env(IQEQ_CENSUS_REPORT)
set database    $::env(IQEQ_CENSUS_DB)
set spef        [expr {[info exists ::env(IQEQ_CENSUS_SPEF)] ? $::env(IQEQ_CENSUS_SPEF) : ""}]

foreach file [concat $database $spef] {
    if {![file readable $file]} {
        error "hold_census: cannot read $file"
    }
}

# The netlist alone gives the classes. Libraries and the flow's constraints
# are read only for the timing section, which needs extracted parasitics.
if {$spef ne ""} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $database
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

# Hold repair names its buffers hold<N> inside the hierarchy it joins
proc census_is_hold {inst} {
    regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]
}

proc census_is_buffer {inst} {
    regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc census_is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && ![string match TIE* [$master getName]]}
}

proc census_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock group of a register: the clock gate or clock port at the root of
# the branch that clocks it
proc census_clock_group {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm clk]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "hold_census: [$inst getName] has no clock pin on a net"
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [census_driver $net]
        if {$driver eq ""} {
            error "hold_census: clock net [$net getName] of [$inst getName] has no driver"
        }
        if {[string match *BTerm* $driver]} {
            return [$driver getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            return [$source getName]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            error "hold_census: clock of [$inst getName] passes $master"
        }
        set net [[$source findITerm A] getNet]
    }
    error "hold_census: clock of [$inst getName] is deeper than 64 cells"
}

proc census_clock_root {group} {
    if {$group in {clk hclk}} {
        return $group
    }
    return [census_clock_root [census_clock_group [[ord::get_db_block] findInst $group]]]
}

# Sources of a net through logic, as a set of kinds: a clock root for a
# register or latch, a port with its bus name, sram or const. Memoized on
# the net.
proc census_sources {net} {
    upvar #0 census_source_memo memo
    set stack [list $net]
    while {[llength $stack]} {
        set top [lindex $stack end]
        set id [$top getId]
        if {[info exists memo($id)] && $memo($id) ne "open"} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set driver [census_driver $top]
        if {$driver eq ""} {
            error "hold_census: net [$top getName] has no driver"
        }
        if {[string match *BTerm* $driver]} {
            set memo($id) [list "port [regsub {\[.*} [$driver getName] {}]"]
            set stack [lrange $stack 0 end-1]
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set memo($id) [list sram]
        } elseif {[string match TIE* [$master getName]]} {
            set memo($id) [list const]
        } elseif {[$master isSequential]} {
            set memo($id) [list [census_clock_root [census_clock_group $inst]]]
        } else {
            set pending {}
            set kinds {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set input [[$iterm getNet] getId]
                if {![info exists memo($input)]} {
                    lappend pending [$iterm getNet]
                } elseif {$memo($input) eq "open"} {
                    error "hold_census: loop through [$inst getName]"
                } else {
                    lappend kinds {*}$memo($input)
                }
            }
            if {[llength $pending]} {
                set memo($id) open
                lappend stack {*}$pending
                continue
            }
            set memo($id) [lsort -unique $kinds]
        }
        set stack [lrange $stack 0 end-1]
    }
    return $memo([$net getId])
}

# Timing ends reached from a net through logic, as {kind pin group}, where
# kind is si, lockup, se, data, sram_in or port_out
proc census_ends {net} {
    set ends {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list port_out [$bterm getName] -]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set name "[$inst getName]/$pin"
            if {[$master isBlock]} {
                lappend ends [list sram_in $name [census_clock_group $inst]]
            } elseif {[$master isSequential]} {
                set kind data
                if {$pin eq "SI"} {
                    set kind si
                } elseif {$pin eq "SE"} {
                    set kind se
                } elseif {[string match DLL* [$master getName]] && [string match *lockup* [$inst getName]]} {
                    set kind lockup
                }
                lappend ends [list $kind $name [census_clock_group $inst]]
            } elseif {[census_is_logic $inst]} {
                if {[dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                if {[dict size $seen] > 400} {
                    error "hold_census: the cone after [$net getName] passes more than 400 cells"
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend frontier [$out getNet]
                    }
                }
            } else {
                error "hold_census: [$inst getName] ([$master getName]) ends a hold chain"
            }
        }
    }
    if {[llength $ends] == 0} {
        error "hold_census: nothing is timed after [$net getName]"
    }
    return [lsort -unique $ends]
}

# First pin of a chain of buffers, walking back from a buffer's input
proc census_chain_start {inst} {
    set length 1
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [census_driver $net]
        if {$driver eq "" || [string match *BTerm* $driver]} {
            return [list $driver $length]
        }
        set inst [$driver getInst]
        if {![census_is_buffer $inst]} {
            return [list $driver $length]
        }
        incr length
    }
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Checked in this order, the first that holds wins
set classes {
    scan     "scan shift, into SI or a lockup latch"
    sram_in  "SRAM inputs"
    sram_out "SRAM outputs"
    port_out "output ports"
    port_in  "input ports"
    shared   "scan shift and register path on one chain"
    crossing "crossings between hclk and clk"
    register "register paths, one clock"
    other    "other"
}

proc census_classify {start ends sources} {
    set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    set roots [lsort -unique [lmap end $ends {
        expr {[lindex $end 2] eq "-" ? "-" : [census_clock_root [lindex $end 2]]}
    }]]
    if {[llength [lsearch -all -inline -not -regexp $kinds {^(si|lockup)$}]] == 0} {
        return [list scan ""]
    }
    if {"sram_in" in $kinds} {
        return [list sram_in ""]
    }
    if {$start ne "" && ![string match *BTerm* $start] && [[[$start getInst] getMaster] isBlock]} {
        return [list sram_out ""]
    }
    if {"port_out" in $kinds} {
        return [list port_out ""]
    }
    if {[lsearch -glob $sources "port *"] >= 0} {
        return [list port_in ""]
    }
    if {[llength [lsearch -all -inline -regexp $kinds {^(si|lockup)$}]] > 0} {
        return [list shared ""]
    }
    set registers [lsearch -all -inline -regexp $sources {^(clk|hclk)$}]
    if {[llength [lsort -unique [concat $registers $roots]]] > 1} {
        return [list crossing ""]
    }
    if {[llength $registers] == 1 && [lsearch -all -inline -not -regexp $sources {^(clk|hclk|const)$}] eq ""} {
        return [list register ""]
    }
    return [list other "sources [join $sources ,], ends [join $kinds ,]"]
}

proc census_ports {sources} {
    join [lmap source [lsearch -all -inline -glob $sources "port *"] {lindex $source 1}] ,
}

# -----------------------------------------------------------------------------
# Census
# -----------------------------------------------------------------------------

set masters    {}
set counts     {}
set reasons    {}
set served     {}
set hops       {}
set ports      {}
set longest    {}
set delay_only {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![census_is_hold $inst]} {
        if {[string match HB* $master]} {
            dict incr delay_only $master
        }
        continue
    }
    if {![census_is_buffer $inst]} {
        error "hold_census: [$inst getName] is named as a hold buffer but is $master"
    }
    dict incr masters $master

    lassign [census_chain_start $inst] start length
    set ends [census_ends [[$inst findITerm Y] getNet]]
    set sources [census_sources [[$inst findITerm A] getNet]]
    lassign [census_classify $start $ends $sources] class reason

    dict incr counts "$class $master"
    if {$reason ne ""} {
        dict incr reasons $reason
    }
    if {![dict exists $longest $class] || $length > [dict get $longest $class]} {
        dict set longest $class $length
    }
    foreach end $ends {
        dict set served $class [lindex $end 1] $master 1
    }
    if {$class eq "port_in"} {
        dict incr ports [census_ports $sources]
    }

    # Scan hops by the clock groups of launch and capture, from the chain's
    # start to each scan end
    if {$class eq "scan"} {
        if {[string match *BTerm* $start]} {
            set launch "port [$start getName]"
        } else {
            set launch [census_clock_group [$start getInst]]
        }
        set hop "$launch -> [lindex $ends 0 2]"
        dict set hops $hop buffers [expr {[dict exists $hops $hop buffers] ? [dict get $hops $hop buffers] + 1 : 1}]
        foreach end $ends {
            dict set hops "$launch -> [lindex $end 2]" ends [lindex $end 1] 1
        }
    }
}
if {[dict size $masters] == 0} {
    error "hold_census: no hold buffers in $database"
}

# -----------------------------------------------------------------------------
# Timing of the served ends
# -----------------------------------------------------------------------------

# Each served end is timed at each corner under the flow's own constraints,
# with scan_en free and the same-edge checks between the clocks kept, since
# repair worked to those. Of its ten worst hold paths the first that passes
# a hold buffer is kept, and the slack without the buffers is estimated by
# taking their cell delays off that path.
proc census_arrival {pin corner} {
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach clock [dict keys $found] {
        if {[dict exists $found $clock $corner]} {
            return [expr {[dict get $found $clock $corner] * 1e12}]
        }
    }
    return ""
}

proc census_median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return ""
    }
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc census_db_pin {pin} {
    set object [sta::sta_to_db_pin $pin]
    if {$object eq "NULL" || $object eq ""} {
        return ""
    }
    return $object
}

proc census_end_name {pin} {
    set object [census_db_pin $pin]
    if {$object eq ""} {
        return [get_full_name $pin]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc census_hold_delay {path} {
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [census_db_pin [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne "" && $pin ne "" && [$pin isOutputSignal] && [census_is_hold [$pin getInst]]} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $delay
}

set timing {}
set off_path {}
if {$spef ne ""} {
    set repo [file normalize [file join [file dirname [info script]] ..]]
    set ::clock_tree_built 1
    source [file join $repo constraints iqeq_func.sdc]
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    sta::worst_slack_cmd min

    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 \
                       -endpoint_path_count 10 -unique_paths_to_endpoint]
        if {[llength $paths] == 0} {
            error "hold_census: no hold paths at $corner"
        }
        set by_end {}
        foreach path $paths {
            dict lappend by_end [census_end_name [get_property $path endpoint]] $path
        }
        dict for {name candidates} $by_end {
            set end_classes {}
            dict for {class ends} $served {
                if {[dict exists $ends $name]} {
                    lappend end_classes $class
                }
            }
            set candidates [lsort -real -command {apply {{a b} {
                expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $candidates]
            set chosen [lindex $candidates 0]
            set hold_delay 0.0
            if {[llength $end_classes]} {
                foreach path $candidates {
                    set delay [census_hold_delay $path]
                    if {$delay > 0} {
                        set chosen $path
                        set hold_delay $delay
                        break
                    }
                }
                if {$hold_delay == 0} {
                    foreach class $end_classes {
                        dict incr off_path "$class $corner"
                    }
                }
            } else {
                set end_classes [list -]
            }
            set start [get_property $chosen startpoint]
            set launch ""
            set pair "port"
            if {[census_db_pin $start] ne ""} {
                set launch [census_arrival [[$start instance] find_pin CLK] $corner]
                set pair [census_clock_group [[census_db_pin $start] getInst]]
            }
            set capture [census_arrival [get_property $chosen endpoint_clock_pin] $corner]
            set end_pin [census_db_pin [get_property $chosen endpoint]]
            if {$end_pin eq ""} {
                append pair " -> port"
            } else {
                append pair " -> [census_clock_group [$end_pin getInst]]"
            }
            set slack [get_property $chosen slack]
            foreach class $end_classes {
                set by [expr {$class eq "-" ? "-" : [join [dict keys [dict get $served $class $name]] ,]}]
                dict lappend timing "$class $corner" [list $name $slack $hold_delay $launch $capture $by $pair]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines {}
lappend lines "Hold buffers of $database"
lappend lines ""
set columns [lsort [dict keys $masters]]
set header [format "%-44s" class]
foreach master $columns {
    append header [format " %20s" [regsub {_ASAP7_75t_L$} $master {}]]
}
append header [format " %8s %8s %8s" total ends chain]
lappend lines $header
set grand 0
dict for {class title} $classes {
    set row [format "%-44s" $title]
    set total 0
    foreach master $columns {
        set count [expr {[dict exists $counts "$class $master"] ? [dict get $counts "$class $master"] : 0}]
        append row [format " %20d" $count]
        incr total $count
    }
    set ends [expr {[dict exists $served $class] ? [dict size [dict get $served $class]] : 0}]
    set chain [expr {[dict exists $longest $class] ? [dict get $longest $class] : 0}]
    append row [format " %8d %8d %8d" $total $ends $chain]
    lappend lines $row
    incr grand $total
}
set row [format "%-44s" total]
foreach master $columns {
    append row [format " %20d" [dict get $masters $master]]
}
append row [format " %8d" $grand]
lappend lines $row
if {$grand != [tcl::mathop::+ {*}[dict values $masters]]} {
    error "hold_census: $grand buffers classed of [tcl::mathop::+ {*}[dict values $masters]]"
}
lappend lines ""
lappend lines "ends: timing ends served, chain: most buffers in series, port buffers included"
dict for {reason count} $reasons {
    lappend lines "other: $count buffers, $reason"
}
dict for {master count} $delay_only {
    lappend lines "not from hold repair: $count $master"
}

lappend lines ""
lappend lines "Scan hops with hold buffers, by clock group of launch and capture"
lappend lines [format "%-72s %8s %8s" "launch -> capture" buffers ends]
foreach hop [lsort [dict keys $hops]] {
    set buffers [expr {[dict exists $hops $hop buffers] ? [dict get $hops $hop buffers] : 0}]
    lappend lines [format "%-72s %8d %8d" $hop $buffers [dict size [dict get $hops $hop ends]]]
}

lappend lines ""
lappend lines "Input port hold buffers by the ports in their fan-in"
lappend lines [format "%-72s %8s" ports buffers]
dict for {names count} $ports {
    lappend lines [format "%-72s %8d" $names $count]
}

if {$spef ne ""} {
    lappend lines ""
    lappend lines "Worst hold path to each served end, flow constraints, $spef (ps)"
    lappend lines "slack: now; buffers: hold buffer cell delay on the path; without: slack less that delay"
    lappend lines "skew: capture clock less launch clock, registers only"
    lappend lines "off: ends whose ten worst paths pass no hold buffer, timed on their worst path"
    lappend lines [format "%-10s %-8s %6s %6s %8s %8s %8s %8s %8s %8s %8s" class corner ends off \
        "slack" "min" buffers without "min" skew "max"]
    foreach corner {slow fast} {
        foreach class [dict keys $classes] {
            if {![dict exists $timing "$class $corner"]} {
                continue
            }
            set rows [dict get $timing "$class $corner"]
            set slacks  [lmap row $rows {lindex $row 1}]
            set delays  [lmap row $rows {lindex $row 2}]
            set without [lmap row $rows {expr {[lindex $row 1] - [lindex $row 2]}}]
            set skews {}
            foreach row $rows {
                lassign $row name slack delay launch capture
                if {$launch ne "" && $capture ne ""} {
                    lappend skews [expr {$capture - $launch}]
                }
            }
            set skew_median [census_median $skews]
            set skew_max [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]
            set off [expr {[dict exists $off_path "$class $corner"] ? [dict get $off_path "$class $corner"] : 0}]
            lappend lines [format "%-10s %-8s %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8s %8s" $class $corner \
                [llength $rows] $off [census_median $slacks] [tcl::mathfunc::min {*}$slacks] \
                [census_median $delays] [census_median $without] [tcl::mathfunc::min {*}$without] \
                [expr {$skew_median eq "" ? "-" : [format %.1f $skew_median]}] \
                [expr {$skew_max eq "" ? "-" : [format %.1f $skew_max]}]]
        }
    }
    lappend lines ""
    lappend lines "Served ends at fast by clock group of launch and capture (ps)"
    lappend lines [format "%-10s %-72s %6s %8s %8s" class "launch -> capture" ends skew without]
    foreach class [dict keys $classes] {
        if {![dict exists $timing "$class fast"]} {
            continue
        }
        set pairs {}
        foreach row [dict get $timing "$class fast"] {
            dict lappend pairs [lindex $row 6] $row
        }
        foreach pair [lsort [dict keys $pairs]] {
            set rows [dict get $pairs $pair]
            set skews {}
            foreach row $rows {
                lassign $row name slack delay launch capture
                if {$launch ne "" && $capture ne ""} {
                    lappend skews [expr {$capture - $launch}]
                }
            }
            set skew [census_median $skews]
            lappend lines [format "%-10s %-72s %6d %8s %8.1f" $class $pair [llength $rows] \
                [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
                [census_median [lmap row $rows {expr {[lindex $row 1] - [lindex $row 2]}}]]]
        }
    }

    set served_count 0
    set found 0
    foreach class [dict keys $served] {
        incr served_count [dict size [dict get $served $class]]
        if {[dict exists $timing "$class fast"]} {
            incr found [llength [dict get $timing "$class fast"]]
        }
    }
    lappend lines ""
    lappend lines "served ends with a hold path at fast: $found of $served_count"
}

set file [open $report_file w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Per-end figures for comparison between databases
if {$spef ne "" && [info exists ::env(IQEQ_CENSUS_ENDS)]} {
    set file [open $::env(IQEQ_CENSUS_ENDS) w]
    puts $file "# class\tcorner\tend\tslack\tbuffers\tlaunch\tcapture\tmasters\tgroups"
    dict for {key rows} $timing {
        lassign $key class corner
        foreach row $rows {
            puts $file [join [concat $class $corner $row] \t]
        }
    }
    close $file
}
