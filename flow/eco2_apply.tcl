# =============================================================================
# eco2_apply.tcl : ECO 2 pin connections from the patch table
# =============================================================================

# Environment: ECO2_START_DB (release 2.0's final database), ECO2_TABLE,
# ECO2_CHAINS_IN and ECO2_CHAINS_OUT (scan chain files), ECO2_OUTPUT_DB,
# ECO2_CHANGED_NETS, ECO2_REPORT.

proc fail {message} {
    puts "eco2_apply: FAIL $message"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Instance or net by name, with or without escaped brackets
proc find_named {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    fail "no [string tolower $kind] $name"
}

proc find_inst {name} {
    return [find_named Inst $name]
}

proc find_net {name} {
    return [find_named Net $name]
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[plain [$inst getName]] has no pin $pin"
    }
    return $iterm
}

# INSTANCE or drv(INSTANCE/PIN)
proc resolve_inst {text} {
    if {[regexp {^drv\((.+)/(\w+)\)$} $text -> name pin]} {
        set net [[find_iterm [find_inst $name] $pin] getNet]
        if {$net eq "NULL"} {
            fail "$name/$pin is on no net"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        fail "the net on $name/$pin has no driving cell"
    }
    return [find_inst $text]
}

# INSTANCE/PIN, the instance possibly drv(...)
proc resolve_pin {text} {
    if {![regexp {^(.+)/(\w+)$} $text -> name pin]} {
        fail "'$text' is not INSTANCE/PIN"
    }
    return [find_iterm [resolve_inst $name] $pin]
}

proc distance_um {inst iterm} {
    set here [$inst getLocation]
    set there [[$iterm getInst] getLocation]
    return [expr {hypot([lindex $here 0] - [lindex $there 0], [lindex $here 1] - [lindex $there 1]) \
        / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_buffer {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
}

# Nets of a buffer tree from its root net, through BUF cells only
proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Net of the tree with a sink (no buffer, no clock load cell) nearest inst
proc nearest_leaf {root inst} {
    set best ""
    set best_distance 1e30
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || [is_buffer $sink] || [string match clkload* [$sink getName]]} {
                continue
            }
            set distance [distance_um $inst $iterm]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        fail "no leaf with a sink under [plain [$root getName]]"
    }
    return $best
}

# Root of a register's clock: up through BUF cells from its CLK net, so the
# root is the clock port's net or a clock gate's output
proc clock_root {register} {
    set net [[find_iterm $register CLK] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[find_iterm $driver A] getNet]
    }
}

# Net reference of the table, resolved on the start database
proc resolve_net {text inst} {
    switch -regexp -matchvar parts -- $text {
        {^none$}            { return {} }
        {^tie$}             { return tie }
        {^new (\S+)$}       { return [list new [lindex $parts 1]] }
        {^net (\S+)$}       { return [list net [find_net [lindex $parts 1]]] }
        {^pin (\S+)$}       {
            set net [[resolve_pin [lindex $parts 1]] getNet]
            if {$net eq "NULL"} {
                fail "[lindex $parts 1] is on no net"
            }
            return [list net $net]
        }
        {^leaf (\S+)$}      { return [list net [nearest_leaf [find_net [lindex $parts 1]] $inst]] }
        {^clock (\S+)$}     { return [list net [nearest_leaf [clock_root [find_inst [lindex $parts 1]]] $inst]] }
        default             { fail "unknown net reference '$text'" }
    }
}

proc describe {reference} {
    switch [lindex $reference 0] {
        ""      { return open }
        tie     { return tie }
        new     { return "new [lindex $reference 1]" }
        net     { return [plain [[lindex $reference 1] getName]] }
    }
}

# -----------------------------------------------------------------------------
# Start database and table
# -----------------------------------------------------------------------------

read_db $::env(ECO2_START_DB)
set block [ord::get_db_block]

set rows {}
set stream [open $::env(ECO2_TABLE)]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        fail "$::env(ECO2_TABLE):$number: [llength $fields] fields, not 4"
    }
    lappend rows [list $number {*}$fields]
}
close $stream

# -----------------------------------------------------------------------------
# Every reference resolved before any change
# -----------------------------------------------------------------------------

set resolved {}
foreach row $rows {
    lassign $row number inst_text pin net_text was_text
    set inst [resolve_inst $inst_text]
    set iterm [find_iterm $inst $pin]
    set current [$iterm getNet]
    set target [resolve_net $net_text $inst]

    # The pin must be where the table says it was
    set was [resolve_net $was_text $inst]
    switch [lindex $was 0] {
        "" {
            if {$current ne "NULL"} {
                fail "line $number: [plain [$inst getName]]/$pin is on [plain [$current getName]], not open"
            }
        }
        tie {
            set tie ""
            if {$current ne "NULL"} {
                foreach other [$current getITerms] {
                    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
                        set tie [$other getInst]
                    }
                }
            }
            if {$tie eq "" || [file dirname [plain [$tie getName]]] ne [file dirname [plain [$inst getName]]]} {
                fail "line $number: [plain [$inst getName]]/$pin is not on its group's TIELO"
            }
        }
        net {
            if {$current ne [lindex $was 1]} {
                fail "line $number: [plain [$inst getName]]/$pin is not on [plain [[lindex $was 1] getName]]"
            }
        }
        default {
            fail "line $number: 'was' may not be a new net"
        }
    }
    lappend resolved [list $number $inst $iterm $current $target]
}

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

# Spares and revision ties are dont_touch, which odb enforces on every
# connection. It is lifted for the edit and set again afterwards.
set held {}
foreach item $resolved {
    set inst [lindex $item 1]
    if {[$inst isDoNotTouch]} {
        dict set held [$inst getName] $inst
        $inst setDoNotTouch 0
    }
    set current [lindex $item 3]
    if {$current ne "NULL" && [$current isDoNotTouch]} {
        $current setDoNotTouch 0
    }
}

set touched {}
set new_nets {}
set report {}
foreach item $resolved {
    lassign $item number inst iterm current target
    if {$current ne "NULL"} {
        dict set touched [$current getName] $current
        $iterm disconnect
    }
    switch [lindex $target 0] {
        new {
            set name [lindex $target 1]
            if {![dict exists $new_nets $name]} {
                if {[$block findNet $name] ne "NULL"} {
                    fail "line $number: new net $name exists already"
                }
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            set net [dict get $new_nets $name]
        }
        net {
            set net [lindex $target 1]
        }
        default {
            set net ""
        }
    }
    if {$net ne ""} {
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    set from [expr {$current eq "NULL" ? "open" : [plain [$current getName]]}]
    set to [expr {$net eq "" ? "open" : [plain [$net getName]]}]
    lappend report [format "%-4d %-46s %-4s %-40s -> %s" $number [plain [$inst getName]] [[$iterm getMTerm] getName] $from $to]
}

# A tie net keeps its TIELO after its loads have left, as the unused
# revision ties of release 2.0 do, since the layout keeps every cell on a
# net. A net left with no pin at all is removed.
set removed {}
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed [plain $name]
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

foreach inst [dict values $held] {
    $inst setDoNotTouch 1
}

# Every net left with pins has one driver and a load
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    set tie_only [expr {$loads == 0 && [string match {TIE*} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]}]
    if {$drivers != 1 || ($loads == 0 && !$tie_only)} {
        fail "net [plain $name] has $drivers drivers and $loads loads"
    }
}

# -----------------------------------------------------------------------------
# Scan chain file: a flop whose SI now comes from a spare flop's QN goes
# after that flop in its chain
# -----------------------------------------------------------------------------

set inserted {}
foreach item $resolved {
    lassign $item number inst iterm current target
    if {[[$iterm getMTerm] getName] ne "SI" || [string match {g_spare*} [$inst getName]]} {
        continue
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "QN"} {
            dict set inserted [plain [$inst getName]] [list [plain [[$other getInst] getName]] [[[$other getInst] getMaster] getName]]
        }
    }
}

set chains_in [open $::env(ECO2_CHAINS_IN)]
set chains_out [open $::env(ECO2_CHAINS_OUT) w]
set shift {}
set placed {}
while {[gets $chains_in line] >= 0} {
    if {[string match {#*} $line]} {
        puts $chains_out $line
        continue
    }
    lassign [split $line \t] chain position instance cell clock
    if {![dict exists $shift $chain]} {
        dict set shift $chain 0
    }
    if {[dict exists $inserted $instance]} {
        lassign [dict get $inserted $instance] spare spare_cell
        puts $chains_out [join [list $chain [expr {$position + [dict get $shift $chain]}] $spare $spare_cell $clock] \t]
        dict incr shift $chain
        dict set placed $instance $chain
    }
    if {$position ne "-"} {
        set position [expr {$position + [dict get $shift $chain]}]
    }
    puts $chains_out [join [list $chain $position $instance $cell $clock] \t]
}
close $chains_in
close $chains_out
foreach instance [dict keys $inserted] {
    if {![dict exists $placed $instance]} {
        fail "$instance takes a spare flop's QN on SI but is in no chain"
    }
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

write_db $::env(ECO2_OUTPUT_DB)

set stream [open $::env(ECO2_CHANGED_NETS) w]
foreach name [lsort [dict keys $touched]] {
    puts $stream [plain $name]
}
close $stream

set stream [open $::env(ECO2_REPORT) w]
puts $stream "ECO 2 connections applied to [file tail $::env(ECO2_START_DB)]"
puts $stream ""
puts $stream [format "%-4s %-46s %-4s %-40s    %s" line instance pin "net before" "net after"]
foreach line $report {
    puts $stream $line
}
puts $stream ""
puts $stream "Nets whose connections changed: [dict size $touched] ([dict size $new_nets] new)"
puts $stream "Nets removed: [llength $removed]"
foreach name $removed {
    puts $stream "  $name"
}
foreach instance [dict keys $inserted] {
    puts $stream "Scan: [lindex [dict get $inserted $instance] 0] enters chain [dict get $placed $instance] ahead of $instance"
}
close $stream
puts "eco2_apply: [llength $resolved] pins, [dict size $touched] nets changed, [llength $removed] removed"
