# =============================================================================
# eco2_route_check.tcl : router rule check in the boxes of the change
# =============================================================================

set work     $::env(ECO2_ROUTE_WORK)
set database $::env(ECO2_CHECK_DB)
set report   $::env(ECO2_CHECK_REPORT)

set stream [open [file join $work check_boxes.txt]]
set boxes [split [string trim [read $stream]] \n]
close $stream
if {[llength $boxes] == 0 || [lindex $boxes 0] eq ""} {
    error "eco2_route: no boxes to check"
}

read_db $database
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
    error "eco2_route: $database has no GCell grid for the checker"
}
set_thread_count $::env(ECO2_ROUTE_THREADS)

# -----------------------------------------------------------------------------
# Check, box by box
# -----------------------------------------------------------------------------

set part [file rootname $report]_box.rpt
set output [open $report w]
set count 0
foreach box $boxes {
    if {[llength $box] != 4} {
        error "eco2_route: box not understood: $box"
    }
    file delete -force $part
    drt::check_drc -box $box -output_file $part
    if {![file exists $part]} {
        error "eco2_route: the checker wrote no report for box $box"
    }
    set stream [open $part]
    puts -nonewline $output [read $stream]
    close $stream
    incr count
}
close $output
file delete -force $part
puts "eco2_route: $database checked in $count boxes"
