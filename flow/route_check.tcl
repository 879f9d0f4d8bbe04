# =============================================================================
# route_check.tcl : routed layers, keep-out and router markers
# =============================================================================

source [file join [file dirname [info script]] lookup.tcl]

set report [open [file join $::env(REPORTS_DIR) 5_route_check.rpt] w]

# Router markers
set markers 0
set drc_file [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $drc_file]} {
    error "no router marker report $drc_file"
}
set file [open $drc_file]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $file
puts $report "router markers: $markers"

# Layers and keep-out
lassign [iqeq_wire_census [iqeq_keepout]] census hits
puts $report [format "%-6s %10s" layer segments]
foreach layer [lsort [dict keys $census]] {
    puts $report [format "%-6s %10d" $layer [dict get $census $layer]]
}
puts $report "segments on M1 to M4 in the keep-out: [llength $hits]"
foreach hit [lrange $hits 0 19] {
    puts $report "  $hit"
}
close $report

set above {}
foreach layer {M8 M9} {
    if {[dict exists $census $layer]} {
        lappend above $layer
    }
}
if {[llength $above] > 0} {
    error "signal wires on [join $above {, }]"
}
if {[llength $hits] > 0} {
    error "[llength $hits] signal wire segments on M1 to M4 in the keep-out"
}
puts "route_check: $markers router markers, keep-out clean"
