# =============================================================================
# place_timing.tcl : slow-corner timing of the placed design
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_4_place_resized.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner slow
set report [open $::env(IQEQ_TIMING_REPORT) w]

# One line per path from the timer's JSON report: slack, launch delay (clock
# to output, or the input delay), logic depth, cell and wire delay, start and
# end. Times in ps.
proc path_lines {json} {
    set lines {}
    set starts {}
    foreach check [regexp -all -inline -indices {"type":} $json] {
        lappend starts [lindex $check 0]
    }
    lappend starts [string length $json]
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
        set text [string range $json [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
        regexp {"startpoint": "([^"]*)"} $text -> start
        regexp {"endpoint": "([^"]*)"} $text -> end
        regexp {"slack": ([-+0-9.eE]+)} $text -> slack
        set path [string range $text [string first {"source_path"} $text] [string first {"target_clock"} $text]]
        set depth -1
        set cell_delay 0.0
        set wire_delay 0.0
        set last ""
        foreach entry [lrange [split $path "\}"] 0 end-1] {
            if {![regexp {"pin": "([^"]*)"} $entry -> pin] || ![regexp {"arrival": ([-+0-9.eE]+)} $entry -> arrival]} {
                continue
            }
            regexp {"instance": "([^"]*)"} $entry -> instance
            set arrival [expr {$arrival * 1e12}]
            # Only driver pins carry a capacitance.
            if {$last eq ""} {
                set launch $arrival
                set depth 0
            } elseif {[regexp {"capacitance"} $entry] && $instance ne ""} {
                set cell_delay [expr {$cell_delay + $arrival - $last}]
                incr depth
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $last}]
            }
            set last $arrival
        }
        lappend lines [format "%8.1f %8.1f %6d %8.1f %8.1f  %s -> %s" \
            [expr {$slack * 1e12}] $launch $depth $cell_delay $wire_delay $start $end]
    }
    return $lines
}

# -----------------------------------------------------------------------------
# Summary by clock
# -----------------------------------------------------------------------------

puts $report "Setup at the $corner corner, placement parasitics, SDC $::env(SDC_FILE)\n"
puts $report [format "%-8s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" violating]
set modules {}
foreach group {clk hclk} {
    set ends [find_timing_paths -scenes $corner -path_group $group -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path_end $ends {
        set tns [expr {$tns + [$path_end slack] * 1e12}]
        set module [join [lrange [split [get_full_name [$path_end pin]] /] 0 end-2] /]
        dict incr modules [list $group [expr {$module eq "" ? "(top)" : $module}]]
    }
    set worst [find_timing_paths -scenes $corner -path_group $group -path_delay max -group_path_count 1]
    if {![llength $worst]} {
        error "no path in group $group"
    }
    set wns [expr {[[lindex $worst 0] slack] * 1e12}]
    puts $report [format "%-8s %10.1f %12.1f %10d" $group $wns $tns [llength $ends]]
    puts [format "place_timing: %s WNS %.1f ps TNS %.1f ps violating %d" $group $wns $tns [llength $ends]]
}

puts $report "\nViolating endpoints by module\n"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
    puts $report [format "%-8s %6d  %s" [lindex $key 0] $count [lindex $key 1]]
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

proc worst_paths {title args} {
    upvar report report
    puts $report "\n$title, one path each (depth counts logic cells after the launch)\n"
    puts $report [format "%8s %8s %6s %8s %8s  %s" slack launch depth cells wires "start -> end"]
    utl::redirectStringBegin
    report_checks {*}$args -path_delay max -group_path_count 40 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format json
    foreach line [path_lines [utl::redirectStringEnd]] {
        puts $report $line
    }
}

worst_paths "Worst endpoints of clk" -scenes $corner -path_group clk
worst_paths "Worst endpoints of clk from registers" -scenes $corner -path_group clk -from [all_registers]
close $report

report_checks -scenes $corner -path_group clk -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(IQEQ_TIMING_REPORT)
report_checks -scenes $corner -path_group clk -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -from [all_registers] -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(IQEQ_TIMING_REPORT)
report_checks -scenes $corner -path_group hclk -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(IQEQ_TIMING_REPORT)
