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

# Mode constraints as sign-off reads them, on the built tree
set mode [expr {$view eq "shift" ? "shift" : "func"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [file join $repo constraints iqeq_$mode.sdc]
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

switch $view {
    slow {
        write_sdc -no_timestamp [file join $output iqeq_func.sdc]
        write_abstract_lef -bloat_occupied_layers [file join $output iqeq.lef]
    }
    shift {
        write_sdc -no_timestamp [file join $output iqeq_shift.sdc]
        exit
    }
}

# The timing model is written in a session of its own for each corner,
# because with several corners loaded a fast model can take the slow
# clock-to-output delays. The port driver is taken off, since it would join
# every arc, and the chip's own drivers replace it.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
set names {slow ss fast ff}
write_timing_model -library_name iqeq_[dict get $names $view] \
    [file join $output iqeq_[dict get $names $view].lib]
