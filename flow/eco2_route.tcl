# =============================================================================
# eco2_route.tcl : metal-only routing of the ECO 2 nets
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set work     $::env(ECO2_ROUTE_WORK)
set output   $::env(ECO2_ROUTE_OUTPUT)
set report   $::env(ECO2_ROUTE_REPORT)
if {![info exists ::env(ECO2_ROUTE_THREADS)]} {
    set ::env(ECO2_ROUTE_THREADS) 8
}
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

foreach name {ECO2_ROUTE_START ECO2_ROUTE_INPUT ECO2_ROUTE_NETS} {
    if {![file readable $::env($name)]} {
        error "eco2_route: $name ($::env($name)) cannot be read"
    }
}
file mkdir $work
file delete -force $output {*}[glob -nocomplain -directory $work routed.odb held.def keepouts.json rules_*.txt check_*.rpt]
set started [clock seconds]
if {![info exists ::env(ECO2_ROUTE_ROUNDS)]} {
    set ::env(ECO2_ROUTE_ROUNDS) 3
}

# Each step runs in a session of its own, and its log stays in the work
# folder. A step that fails stops the stage.
proc eco2_step {name args} {
    global work
    set log [file join $work $name.log]
    set begin [clock seconds]
    if {[catch {exec {*}$args >& $log} message]} {
        puts [exec tail -n 20 $log]
        error "eco2_route: step $name failed, see $log"
    }
    puts "eco2_route: $name done in [expr {[clock seconds] - $begin}] s"
    return $log
}

# -----------------------------------------------------------------------------
# Held wires, routing, splice and rule check
# -----------------------------------------------------------------------------

# The router's checker is run again on the spliced result, where every net
# is a regular one, and its new markers are compared with release 2.0's in
# the same boxes. A corner that came too near a held wire becomes a keepout,
# and the round is repeated.
eco2_step cells $openroad -python -exit [file join $flow_dir eco2_route_cells.py]
set rounds {}
set checked_boxes {}
for {set round 1} {$round <= $::env(ECO2_ROUTE_ROUNDS)} {incr round} {
    set ::env(ECO2_ROUTE_ROUND) $round
    eco2_step hold_$round $openroad -python -exit [file join $flow_dir eco2_route_hold.py]
    set route_log [eco2_step route_$round $openroad -exit -no_init [file join $flow_dir eco2_route_drt.tcl]]

    # The router's own count of violations, from its last pass
    set stream [open $route_log]
    set route_text [read $stream]
    close $stream
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_text]
    if {[llength $counts] == 0} {
        error "eco2_route: no violation count in $route_log"
    }
    set violations [lindex $counts end]
    if {$violations != 0} {
        error "eco2_route: $violations routing violations left, see [file join $work route_drc.rpt]"
    }

    eco2_step splice_$round $openroad -python -exit [file join $flow_dir eco2_route_splice.py]

    # Release 2.0 is checked again only when the boxes moved.
    set stream [open [file join $work check_boxes.txt]]
    set boxes [read $stream]
    close $stream
    set checks [list result $output]
    if {$boxes ne $checked_boxes} {
        lappend checks start $::env(ECO2_ROUTE_START)
    }
    set checked_boxes $boxes
    foreach {name database} $checks {
        set ::env(ECO2_CHECK_DB) $database
        set ::env(ECO2_CHECK_REPORT) [file join $work check_$name.rpt]
        eco2_step check_${name}_$round $openroad -exit -no_init [file join $flow_dir eco2_route_check.tcl]
    }
    file delete -force [file join $work rules_status.txt]
    eco2_step rules_$round $openroad -python -exit [file join $flow_dir eco2_route_rules.py]
    set stream [open [file join $work rules_status.txt]]
    set keepouts [string trim [read $stream]]
    close $stream
    lappend rounds $round
    if {$keepouts == 0} {
        break
    }
}
if {$keepouts != 0} {
    error "eco2_route: new rule markers left after $::env(ECO2_ROUTE_ROUNDS) rounds, see [file join $work rules_[expr {$round - 1}].txt]"
}

# -----------------------------------------------------------------------------
# Checks on the result
# -----------------------------------------------------------------------------

read_db $output
set_thread_count $::env(ECO2_ROUTE_THREADS)
set antenna_report [file join $work antennas.rpt]
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets eq "" || ![string is integer $antenna_nets]} {
    error "eco2_route: check_antennas gave no count"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set summary {}
set start [string last {[INFO DRT-0198] Complete detail routing.} $route_text]
if {$start < 0} {
    error "eco2_route: no closing summary in $route_log"
}
foreach line [split [string range $route_text $start end] \n] {
    if {[string match {*DRT-0267*} $line]} {
        break
    }
    if {[string trim $line] ne ""} {
        lappend summary "  $line"
    }
}

set stream [open [file join $work splice.txt]]
set splice [read -nonewline $stream]
close $stream

set stream [open $report w]
puts $stream "ECO 2 metal-only routing of iqeq"
puts $stream ""
puts $stream "Start      $::env(ECO2_ROUTE_START)"
puts $stream "Connected  $::env(ECO2_ROUTE_INPUT)"
puts $stream "Nets       $::env(ECO2_ROUTE_NETS)"
puts $stream "Result     $output"
puts $stream "Threads    $::env(ECO2_ROUTE_THREADS)"
puts $stream "Run time   [expr {[clock seconds] - $started}] s"
puts $stream ""
puts $stream $splice
puts $stream ""
puts $stream "Detailed router, last pass: $violations violations"
puts $stream [join $summary \n]
puts $stream ""
puts $stream "Router rule check of the result against release 2.0, in the boxes of the change"
puts $stream ""
foreach round $rounds {
    set rules [open [file join $work rules_$round.txt]]
    puts $stream [string trimright [read $rules]]
    close $rules
}
puts $stream ""
puts $stream "check_antennas: $antenna_nets nets in violation"
close $stream

puts "eco2_route: $output written, report $report"
if {$antenna_nets != 0} {
    error "eco2_route: $antenna_nets nets break the antenna rules, see $antenna_report"
}
