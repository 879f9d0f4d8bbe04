# =============================================================================
# route.tcl : figures after global routing and its repair
# =============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# global_route stops with an error on any overflow, so a run that reaches
# this hook has none.
set counts [list list "global route overflow: 0" \
    "hold buffers in the design: [iqeq_count_insts hold*]"]
iqeq_stage_report 5_1_grt.rpt "Global route, parasitics from the routing estimate" \
    [list $counts iqeq_slack_lines iqeq_cell_lines iqeq_clock_lines {iqeq_worst_lines 10}]
