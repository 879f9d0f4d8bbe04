# ============================================================================
# scan_enable.tcl : scan_en arrival at one corner against its rule
# ============================================================================

# scan_en steady from this long before a rising edge at the clock ports until
# this long after it (ns)
set steady_before 3.0
set steady_after  1.0
if {[info exists ::env(SCAN_ENABLE_BEFORE_NS)]} {
  set steady_before $::env(SCAN_ENABLE_BEFORE_NS)
}
if {[info exists ::env(SCAN_ENABLE_AFTER_NS)]} {
  set steady_after $::env(SCAN_ENABLE_AFTER_NS)
}

proc give_up {message} {
  puts "scan_enable: FAIL $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

foreach variable {SCAN_ENABLE_DB SCAN_ENABLE_CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
foreach value [list $steady_before $steady_after] {
  if {![string is double -strict $value] || $value < 0} {
    give_up "rule time $value is no time in ns"
  }
}
set corner $::env(SCAN_ENABLE_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "unknown corner $corner, slow or fast"
}
set library_corner [dict get {slow SS fast FF} $corner]
set spef [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : ""}]

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

# The flow maps to LVT cells only, and a master left without a view leaves
# its pins untimed, which the endpoint count below catches.
set platform [file join $::env(FLOW_HOME) platforms asap7]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${library_corner}_nldm_*]
  if {[llength $files] != 1} {
    give_up "no single $group LVT $library_corner library in $platform/lib/NLDM"
  }
  read_liberty [lindex $files 0]
}
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

if {![file readable $::env(SCAN_ENABLE_DB)]} {
  give_up "cannot read the database $::env(SCAN_ENABLE_DB)"
}
read_db $::env(SCAN_ENABLE_DB)
set block [ord::get_db_block]

# A placed database has no tree and no wires, so its wires are estimated and
# its clocks stay ideal.
if {$spef eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
} else {
  if {![file readable $spef]} {
    give_up "cannot read the parasitics $spef"
  }
  read_spef $spef
  set parasitics "[file tail $spef], propagated clocks"
}

# ----------------------------------------------------------------------------
# Shift mode with scan_en free
# ----------------------------------------------------------------------------

# The mode file holds scan_en by case analysis whenever SIGNOFF_MODE is set,
# so it is read without. It is read as before the tree as well, because
# OpenSTA can't replace an input delay that has a reference pin. The tree's
# own clocks are propagated here instead.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 0
set repo [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $repo constraints iqeq_shift.sdc]
if {$spef ne ""} {
  unset_clock_transition [all_clocks]
  set_propagated_clock [all_clocks]
}

# Both clock ports take one tester clock, so the port delays of scan_en
# place its change the rule's time before and after a clk edge at the port.
set period [get_property [get_clocks clk] period]
if {[get_property [get_clocks hclk] period] != $period} {
  give_up "clk and hclk periods differ in the shift constraints"
}
set before_ps [expr {1000.0 * $steady_before}]
set after_ps  [expr {1000.0 * $steady_after}]
set scan_en [get_ports scan_en]
set_input_delay -clock clk -max [expr {$period - $before_ps}] $scan_en
set_input_delay -clock clk -min $after_ps $scan_en

# ----------------------------------------------------------------------------
# Parasitics of every loaded net
# ----------------------------------------------------------------------------

# A net without parasitics is timed as a bare pin, which only flatters the
# figures. Drivers without loads (unread inputs, spare outputs) are left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set counted_line 0
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set counted_line 1
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set driver [sta::sta_to_db_pin $pin]
  } else {
    set driver [$block findBTerm [plain $name]]
  }
  if {$driver eq "" || $driver eq "NULL"} {
    give_up "unannotated driver $name not found"
  }
  set net [$driver getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [concat [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
    [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
  if {[llength $loads] > 0} {
    lappend bare [plain [$net getName]]
  }
}
if {!$counted_line || [llength $bare] > 0} {
  puts "scan_enable: FAIL [llength $bare] loaded nets without parasitics[expr {$counted_line ? "" : ", no annotation report"}]"
  foreach name [lrange $bare 0 9] {
    puts "scan_enable:   $name"
  }
  exit 1
}

# ----------------------------------------------------------------------------
# Scan enables and test enables
# ----------------------------------------------------------------------------

# Every SE pin of a scan flop or clock gate, except those tied off, which
# are the spare flops'
set expected {}
set driver_masters {}
set flops 0
set gates 0
set tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [expr {$enable eq "NULL" ? "NULL" : [$enable getNet]}]
  if {$net eq "NULL"} {
    give_up "[plain [$inst getName]] ($master) has no net on SE"
  }
  if {![dict exists $driver_masters $net]} {
    dict set driver_masters $net [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
    }]
  }
  set drivers [dict get $driver_masters $net]
  if {[llength $drivers] == 1 && [string match TIE* [lindex $drivers 0]]} {
    incr tied
    continue
  }
  dict set expected "[plain [$inst getName]]/SE" $master
  if {[string match ICG* $master]} {
    incr gates
  } else {
    incr flops
  }
}
if {$flops == 0 || $gates == 0} {
  give_up "$flops scan flops and $gates clock gates on scan_en in the database"
}

# ----------------------------------------------------------------------------
# Paths from scan_en
# ----------------------------------------------------------------------------

# Figures relative to the change of scan_en at the port: the arrival at the
# pin, the time by which (setup) or after which (hold) it is required, the
# capture clock's delay to the cell and the cell's check. Path ends are
# freed by the next query, so each is read at once.
proc enable_ends {side offset} {
  set count [expr {[dict size $::expected] + 1000}]
  set ends [find_timing_paths -from $::scan_en -path_delay $side \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
  set found {}
  foreach end $ends {
    set pin [sta::sta_to_db_pin [$end pin]]
    if {$pin eq "NULL" || $pin eq ""} {
      set name [get_full_name [$end pin]]
    } else {
      set name "[plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
    }
    dict set found $name [list \
      [expr {[ps [$end data_arrival_time]] - $offset}] \
      [expr {[ps [$end data_required_time]] - $offset}] \
      [ps [$end slack]] [ps [$end target_clk_delay]] [ps [$end margin]]]
  }
  return $found
}

set failures 0
set shown 5
set launch_ps(max) [expr {$period - $before_ps}]
set launch_ps(min) $after_ps
foreach side {max min} check {setup hold} rule {"steady from %.1f ns before" "steady until %.1f ns after"} \
        rule_ns [list $steady_before $steady_after] {
  set found [enable_ends $side $launch_ps($side)]

  set missing [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]
  set other   [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]
  set counted [expr {[llength $missing] == 0 && [llength $other] == 0}]
  puts [format "scan_enable: %s %-5s ends %s  %d endpoints timed for %d SE pins, %d scan flops and %d clock gates (%d tied off left out)" \
    $library_corner $check [expr {$counted ? "PASS" : "FAIL"}] [dict size $found] [dict size $expected] $flops $gates $tied]
  foreach name [lrange $missing 0 9] {
    puts "scan_enable:   not timed $name"
  }
  foreach name [lrange $other 0 9] {
    puts "scan_enable:   not an SE pin $name"
  }
  if {!$counted} {
    incr failures
  }
  if {[dict size $found] == 0} {
    continue
  }

  # Worst endpoints by slack, and the extreme arrival
  set ranked [lsort -real -index 1 [lmap {name figures} $found {list $name [lindex $figures 2]}]]
  set arrivals [lmap {name figures} $found {list $name [lindex $figures 0]}]
  set extreme [lindex [lsort -real -index 1 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $arrivals] 0]
  set clock_delays [lmap figures [dict values $found] {lindex $figures 3}]
  set worst_slack [lindex $ranked 0 1]
  set met [expr {$worst_slack >= 0.0}]
  if {!$met} {
    incr failures
  }

  puts [format "scan_enable: %s %-5s      %s  scan_en %s the edge, worst slack %.1f ps, met down to %.3f ns" \
    $library_corner $check [expr {$met ? "PASS" : "FAIL"}] [format $rule $rule_ns] $worst_slack \
    [expr {$rule_ns - $worst_slack / 1000.0}]]
  puts [format "scan_enable:   %s arrival %.1f ps after the port at %s" \
    [expr {$side eq "max" ? "latest" : "earliest"}] [lindex $extreme 1] [lindex $extreme 0]]
  puts [format "scan_enable:   capture clock delay %.1f to %.1f ps over the SE pins" \
    [tcl::mathfunc::min {*}$clock_delays] [tcl::mathfunc::max {*}$clock_delays]]
  set gate_ends [lmap entry $ranked {
    set name [lindex $entry 0]
    expr {[dict exists $expected $name] && [string match ICG* [dict get $expected $name]] ? $entry : [continue]}
  }]
  if {[llength $gate_ends] > 0} {
    set name [lindex $gate_ends 0 0]
    lassign [dict get $found $name] arrival required slack clock margin
    puts [format "scan_enable:   worst clock gate %s, arrival %.1f ps, required %.1f ps, slack %.1f ps, clock %.1f ps, %s %.1f ps" \
      $name $arrival $required $slack $clock $check $margin]
  }
  puts [format "scan_enable:   %-9s %-9s %-9s %-9s %-7s %s" arrival required slack clock [expr {$side eq "max" ? "setup" : "hold"}] pin]
  foreach entry [lrange $ranked 0 [expr {$shown - 1}]] {
    set name [lindex $entry 0]
    lassign [dict get $found $name] arrival required slack clock margin
    set master [expr {[dict exists $expected $name] ? [dict get $expected $name] : "not an SE pin"}]
    puts [format "scan_enable:   %9.1f %9.1f %9.1f %9.1f %7.1f %s (%s)" \
      $arrival $required $slack $clock $margin $name $master]
  }
}

puts "scan_enable: $library_corner database $::env(SCAN_ENABLE_DB), $parasitics"
if {$failures > 0} {
  puts "scan_enable: $library_corner FAIL $failures checks"
  exit 1
}
puts "scan_enable: $library_corner PASS"
