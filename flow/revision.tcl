# =============================================================================
# revision.tcl : revision tie pairs fixed beside their loads
# =============================================================================

source [file join [file dirname [info script]] spare_lookup.tcl]

set block [ord::get_db_block]
set max_shift [ord::microns_to_dbu 20]

# Each pair goes to the free site nearest the placed loads of its bit, the
# high cell to the west.
set occupancy [iqeq_row_occupancy]
set sites_file [open $::env(RESULTS_DIR)/spare_sites.tsv a]
dict for {bit pair} [iqeq_revision_pairs] {
    set high [dict get $pair high]
    set low  [dict get $pair low]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach inst [list $high $low] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lassign [[$load getInst] getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr loads
                }
            }
        }
    }
    if {$loads == 0} {
        utl::error FLW 962 "revision: bit $bit drives no load"
    }
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set site [iqeq_free_site $occupancy [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $width 1 $max_shift]
    if {$site eq ""} {
        utl::error FLW 963 "revision: no free site within 20 um of the loads of bit $bit"
    }
    lassign $site x y
    set row [iqeq_row_at $x $y]
    foreach inst [list $high $low] {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        iqeq_occupy occupancy $row $x [expr {$x + [[$inst getMaster] getWidth]}]
        puts $sites_file [join [list [$inst getName] [[$inst getMaster] getName] revision \
            [format %.3f [ord::dbu_to_microns [expr {$sum_x / $loads}]]] [format %.3f [ord::dbu_to_microns [expr {$sum_y / $loads}]]] \
            [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$row getOrient]] "\t"]
        incr x [[$inst getMaster] getWidth]
    }
}
close $sites_file
puts "revision: 8 tie pairs fixed beside their loads"
