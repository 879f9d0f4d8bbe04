# =============================================================================
# eco1_names.tcl : name lists written by the ECO 1 steps
# =============================================================================

# One name a line, returned as a dict for lookups
proc read_names {path} {
    set stream [open $path]
    set names {}
    foreach line [split [read $stream] \n] {
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $stream
    return $names
}
