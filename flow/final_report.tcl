# =============================================================================
# final_report.tcl : timing of the final layout, one SPEF per corner
# =============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# The stock report reads the SPEF once. Each corner reads it again here, so
# that both are annotated as sign-off annotates them.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {![file exists $spef]} {
    error "no extracted parasitics $spef"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set counts [list list "hold buffers in the design: [iqeq_count_insts hold*]"]
iqeq_stage_report 6_final.rpt "Final layout, extracted parasitics" \
    [list $counts iqeq_slack_lines iqeq_cell_lines iqeq_clock_lines {iqeq_worst_lines 10}]
