# =============================================================================
# worst_paths.tcl : worst setup and hold paths of one mode and corner
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb

set mode   $::env(IQEQ_MODE)
set report $::env(IQEQ_PATHS_REPORT)
set repo   [file normalize [file join [file dirname [info script]] ..]]
if {$mode ni {func shift}} {
    error "worst_paths: unknown mode $mode"
}

# A session with both corners loaded reports the worse of the two, so each
# corner runs in a session of its own.
if {[llength $::env(CORNERS)] != 1} {
    error "worst_paths: one corner per session, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {![file exists $spef]} {
    error "worst_paths: no extracted parasitics $spef"
}
read_spef $spef

# Mode constraints as sign-off reads them, on the built tree. The port budgets
# count from the mean clock arrival measured while the SDC is read, so the
# parasitics are read first.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [file join $repo constraints iqeq_$mode.sdc]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set stream [open $report w]
puts $stream "Worst paths of mode $mode at the $corner corner"
puts $stream "Database $::env(RESULTS_DIR)/6_final.odb with 6_final.spef, times in ps"
close $stream

# The path ends that find_timing_paths returns are freed by the next report,
# so the worst slack and its endpoint are taken at once.
foreach {check path_delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "worst_paths: no $check path in mode $mode"
    }
    set worst_slack [expr {[[lindex $ends 0] slack] * 1e12}]
    set worst_pin   [[lindex $ends 0] pin]

    set stream [open $report a]
    puts $stream "\n[string repeat = 79]\n[string totitle $check], five worst endpoints of each path group\n[string repeat = 79]"
    close $stream
    report_checks -path_delay $path_delay -group_path_count 5 -format summary -digits 1 >> $report
    report_checks -path_delay $path_delay -group_path_count 5 -format end -digits 1 >> $report

    set stream [open $report a]
    puts $stream [format "\nWorst %s path, slack %.1f ps" $check $worst_slack]
    close $stream
    report_checks -path_delay $path_delay -to $worst_pin -format full -digits 1 >> $report

    puts [format "worst_paths: %s %s %s worst slack %.1f ps at %s" $mode $corner $check \
        $worst_slack [get_full_name $worst_pin]]
}
