# ============================================================================
# layout_targets.tcl : Vt share and signal layers of the final layout
# ============================================================================

set slvt_limit 35.0

source [file join [file dirname [info script]] .. .. flow lookup.tcl]

if {![info exists ::env(LAYOUT_DB)] || ![file readable $::env(LAYOUT_DB)]} {
  puts "layout_targets: FAIL cannot read the database (set LAYOUT_DB)"
  exit 1
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set failures 0

proc layout_result {name pass figure} {
  puts [format "layout_targets: %-22s %s  %s" $name [expr {$pass ? "PASS" : "FAIL"}] $figure]
  if {!$pass} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------

# Logic cells by the flavour suffix of their master. Macros, taps and fill
# are no logic cells.
set counts {L 0 R 0 SL 0}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend other [$master getName]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0 || [llength $other] > 0} {
  layout_result "SLVT share" 0 "$total logic cells, [llength $other] of no known flavour: [lsort -unique $other]"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  layout_result "SLVT share" [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d; at most %.0f%%)" $share $total \
       [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_limit]
}

# ----------------------------------------------------------------------------
# Signal layers and the keep-out
# ----------------------------------------------------------------------------

# The keep-out reaches from the placement blockage out to the die corner.
set blockage [iqeq_keepout]
set die [$block getDieArea]
set keepout [odb::Rect]
$keepout init [$blockage xMin] [$blockage yMin] [$die xMax] [$die yMax]
lassign [iqeq_wire_census $keepout] census hits

set routed [lsort [dict keys $census]]
set power_only [lmap layer $routed {expr {$layer in {M8 M9} ? $layer : [continue]}}]
layout_result "signal layers" [expr {[llength $routed] > 0 && [llength $power_only] == 0}] \
  "signal wires on [join $routed {, }]; M8 and M9 carry power only"
layout_result "keep-out routing" [expr {[llength $hits] == 0}] \
  "[llength $hits] signal segments on M1 to M4 in the keep-out [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {expr {$value / 1000.0}}]"
foreach hit [lrange $hits 0 9] {
  puts "layout_targets:   $hit"
}

if {$failures > 0} {
  puts "layout_targets: FAIL $failures checks"
  exit 1
}
puts "layout_targets: PASS"
