# ============================================================================
# spare_check.tcl : spare groups and revision bits of a layout
# ============================================================================

set revision_expected 0x03
set group_shift       15.0
set coverage_limit    25.0
set sample_step       1.0
set held_status       {FIXED FIRM}

source [file join [file dirname [info script]] .. .. flow spare_lookup.tcl]

set failures 0

proc spare_result {name pass figure {details {}}} {
  puts [format "spare_check: %-16s %s  %s" $name [expr {$pass ? "PASS" : "FAIL"}] $figure]
  foreach line [lrange $details 0 9] {
    puts "spare_check:   $line"
  }
  if {[llength $details] > 10} {
    puts "spare_check:   and [expr {[llength $details] - 10}] more"
  }
  if {!$pass} {
    incr ::failures
  }
}

proc give_up {message} {
  puts "spare_check: FAIL $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

foreach variable {SPARE_DB SPARE_SITES SPARE_SYNTH} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    give_up "cannot read the file named by $variable"
  }
}

# The synthesized netlist goes into a database of its own, so both can be
# read in one session.
set reference [odb::dbDatabase_create]
if {[catch {odb::read_db $reference $::env(SPARE_SYNTH)} message] || [$reference getChip] eq "NULL"} {
  give_up "cannot read the netlist $::env(SPARE_SYNTH): $message"
}
set reference_block [[$reference getChip] getBlock]
if {[catch {read_db $::env(SPARE_DB)} message] || [ord::get_db_block] eq "NULL"} {
  give_up "cannot read the layout $::env(SPARE_DB): $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare and revision cells by name
# ----------------------------------------------------------------------------

# Role of an instance: spare GROUP CELL, revision BIT SIDE, stray for any
# other name under the spare or revision prefixes, or empty. Names are taken
# with and without the backslashes odb puts before brackets.
proc spare_role {name} {
  set name [plain $name]
  if {[regexp {^(g_spare\[\d+\]\.u_group)/(\w+)$} $name -> group cell] && $cell in $::iqeq_spare_cells} {
    return [list spare $group $cell]
  }
  if {[regexp {^u_regfile/g_revision\[(\d+)\]\.u_bit/u_(high|low)$} $name -> bit side]} {
    return [list revision $bit $side]
  }
  if {[regexp {^(g_spare|u_regfile/g_revision)\[} $name]} {
    return stray
  }
  return {}
}

# Terminals of a net other than the pin itself, as cell/pin or port name
proc other_terminals {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set self "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set terminals {}
  foreach other [$net getITerms] {
    set name "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]"
    if {$name ne $self} {
      lappend terminals $name
    }
  }
  foreach port [$net getBTerms] {
    lappend terminals "port [$port getName]"
  }
  return [lsort $terminals]
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
  }
}

# Cells by plain name with their role, master and the other terminals of
# every signal pin, and the stray names
proc spare_cells {block} {
  set cells {}
  set stray {}
  foreach inst [$block getInsts] {
    set role [spare_role [$inst getName]]
    if {$role eq "stray"} {
      lappend stray [plain [$inst getName]]
    } elseif {$role ne ""} {
      set pins {}
      foreach iterm [signal_iterms $inst] {
        dict set pins [[$iterm getMTerm] getName] [other_terminals $iterm]
      }
      dict set cells [plain [$inst getName]] [dict create inst $inst role $role \
        master [[$inst getMaster] getName] pins $pins]
    }
  }
  return [list $cells $stray]
}

lassign [spare_cells $reference_block] expected expected_stray
lassign [spare_cells $block] placed placed_stray

# Groups and revision pairs of the netlist
set groups {}
set pairs {}
dict for {name cell} $expected {
  lassign [dict get $cell role] kind key part
  if {$kind eq "spare"} {
    dict set groups $key $part $name
  } else {
    dict set pairs $key $part $name
  }
}
if {[dict size $groups] == 0} {
  give_up "no spare group in the netlist $::env(SPARE_SYNTH)"
}

# ----------------------------------------------------------------------------
# Cells and masters
# ----------------------------------------------------------------------------

set missing {}
set resized {}
set incomplete {}
dict for {name cell} $expected {
  if {![dict exists $placed $name]} {
    lappend missing $name
  } elseif {[dict get $placed $name master] ne [dict get $cell master]} {
    lappend resized "$name is [dict get $placed $name master], [dict get $cell master] in the netlist"
  }
}
dict for {group members} $groups {
  foreach part $::iqeq_spare_cells {
    if {![dict exists $members $part]} {
      lappend incomplete "$group has no $part in the netlist"
    }
  }
}
if {[lsort -integer [dict keys $pairs]] ne {0 1 2 3 4 5 6 7}} {
  lappend incomplete "revision bits [lsort -integer [dict keys $pairs]] in the netlist"
}
dict for {bit pair} $pairs {
  if {[dict size $pair] != 2} {
    lappend incomplete "revision bit $bit has only [dict keys $pair] in the netlist"
  }
}
set unexpected [concat $placed_stray [lmap name [dict keys $placed] {
  expr {[dict exists $expected $name] ? [continue] : $name}
}]]
spare_result "netlist cells" [expr {[llength [concat $missing $resized $incomplete $unexpected $expected_stray]] == 0}] \
  [format "%d of %d cells (%d groups, %d revision bits), %d missing, %d resized, %d unexpected" \
     [expr {[dict size $expected] - [llength $missing]}] [dict size $expected] [dict size $groups] \
     [dict size $pairs] [llength $missing] [llength $resized] [llength $unexpected]] \
  [concat [lmap name $missing {string cat "missing $name"}] $resized $incomplete \
     [lmap name $unexpected {string cat "unexpected $name"}] \
     [lmap name $expected_stray {string cat "unexpected $name in the netlist"}]]

# Later checks look at the cells of the netlist that the layout has
dict for {name cell} $expected {
  if {[dict exists $placed $name]} {
    dict set expected $name inst [dict get $placed $name inst]
    dict set expected $name placed_pins [dict get $placed $name pins]
  } else {
    dict unset expected $name
  }
}

# ----------------------------------------------------------------------------
# Fixed sites
# ----------------------------------------------------------------------------

# The flow holds the cells FIRM, which no placer or legalizer moves and DEF
# writes as FIXED, so both count as fixed.
set loose {}
set statuses {}
dict for {name cell} $expected {
  set status [[dict get $cell inst] getPlacementStatus]
  dict incr statuses $status
  if {$status ni $held_status} {
    lappend loose "$name is $status"
  }
}
spare_result "fixed" [expr {[llength $loose] == 0}] \
  "[expr {[dict size $expected] - [llength $loose]}] of [dict size $expected] cells FIXED or FIRM ([join [lmap {status count} $statuses {string cat "$count $status"}] {, }])" $loose

# Site file rows by plain instance name
set stream [open $::env(SPARE_SITES)]
set lines [split [read -nonewline $stream] \n]
close $stream
set sites {}
set problems {}
set number 0
foreach line $lines {
  incr number
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  lassign $fields name master group grid_x grid_y x y orient
  if {[llength $fields] != 8
      || ![string is double -strict $grid_x] || ![string is double -strict $grid_y]
      || ![string is double -strict $x] || ![string is double -strict $y]
      || $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
    lappend problems "line $number not parsed: $line"
    continue
  }
  set name [plain $name]
  if {[dict exists $sites $name]} {
    lappend problems "line $number repeats $name"
  } elseif {![dict exists $expected $name]} {
    lappend problems "line $number names $name, which is no spare or revision cell of the layout"
  } else {
    set cell [dict get $expected $name]
    set want_group [expr {[lindex [dict get $cell role] 0] eq "spare" ? [lindex [dict get $cell role] 1] : "revision"}]
    if {$master ne [dict get $cell master] || [plain $group] ne $want_group} {
      lappend problems "line $number gives $name as $master of $group, not [dict get $cell master] of $want_group"
    }
  }
  dict set sites $name [dict create grid_x $grid_x grid_y $grid_y x $x y $y orient $orient]
}
foreach name [dict keys $expected] {
  if {![dict exists $sites $name]} {
    lappend problems "no row for $name"
  }
}
spare_result "site file" [expr {[dict size $sites] > 0 && [llength $problems] == 0}] \
  "[dict size $sites] rows for [dict size $expected] cells, [llength $problems] problems" $problems

# The site file has three decimals, so the origin is compared at that
# resolution.
set moved {}
set worst 0.0
dict for {name site} $sites {
  if {![dict exists $expected $name]} {
    continue
  }
  set inst [dict get $expected $name inst]
  lassign [$inst getLocation] x y
  set x [format %.3f [um $x]]
  set y [format %.3f [um $y]]
  set off [expr {hypot($x - [dict get $site x], $y - [dict get $site y])}]
  set worst [expr {max($worst, $off)}]
  if {$off > 0.0 || [$inst getOrient] ne [dict get $site orient]} {
    lappend moved [format "%s at %s %s %s, site %.3f %.3f %s" $name $x $y [$inst getOrient] \
      [dict get $site x] [dict get $site y] [dict get $site orient]]
  }
}
spare_result "sites" [expr {[dict size $sites] > 0 && [llength $moved] == 0}] \
  [format "%d of %d cells off their site, largest offset %.3f um" [llength $moved] [dict size $expected] $worst] $moved

# ----------------------------------------------------------------------------
# Group boxes
# ----------------------------------------------------------------------------

# spares.tcl moves a group that finds no room at its grid point by up to
# 15 um, measured from the centre of the packed two-row group box. A cell
# corner can therefore lie that far plus half the box diagonal from the grid
# point, and the group's cells must fill no more than the packed box.
set centres {}
set far_by_group {}
set spread {}
set packed ""
dict for {group members} $groups {
  set insts [lmap part $::iqeq_spare_cells {
    expr {[dict exists $members $part] && [dict exists $expected [dict get $members $part]] \
      ? [dict get $expected [dict get $members $part] inst] : [continue]}
  }]
  if {[llength $insts] != [llength $::iqeq_spare_cells]} {
    lappend spread "$group is incomplete in the layout"
    continue
  }
  if {$packed eq ""} {
    set layout [iqeq_spare_layout $insts]
    set packed_width  [um [dict get $layout width]]
    set packed_height [um [expr {[dict get $layout lines] * [[[lindex $insts 0] getMaster] getHeight]}]]
    set reach [expr {$group_shift + hypot($packed_width, $packed_height) / 2}]
    set packed [format "%.3f x %.3f um" $packed_width $packed_height]
  }
  set grid {}
  foreach inst $insts {
    set name [plain [$inst getName]]
    if {[dict exists $sites $name]} {
      lappend grid [list [dict get $sites $name grid_x] [dict get $sites $name grid_y]]
    }
  }
  set grid [lsort -unique $grid]
  if {[llength $grid] != 1} {
    lappend spread "$group has [llength $grid] grid points in the site file"
    continue
  }
  lassign [lindex $grid 0] grid_x grid_y
  set box [[lindex $insts 0] getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  set far 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        set far [expr {max($far, hypot([um $x] - $grid_x, [um $y] - $grid_y))}]
      }
    }
  }
  dict set centres $group [list [expr {[um [expr {$lx + $ux}]] / 2.0}] [expr {[um [expr {$ly + $uy}]] / 2.0}]]
  dict set far_by_group $group $far
  set width  [um [expr {$ux - $lx}]]
  set height [um [expr {$uy - $ly}]]
  if {$far > $reach + 1e-6 || $width > $packed_width + 1e-6 || $height > $packed_height + 1e-6} {
    lappend spread [format "%s spans %.3f x %.3f um, a corner %.3f um from its grid point %.3f %.3f" \
      $group $width $height $far $grid_x $grid_y]
  }
}
set farthest [expr {[dict size $centres] ? [tcl::mathfunc::max {*}[dict values $far_by_group]] : 0.0}]
spare_result "group boxes" [expr {[dict size $centres] == [dict size $groups] && [llength $spread] == 0}] \
  [format "every cell within %.2f um of its grid point (%.0f um shift and half the %s group box), largest %.2f um" \
     [expr {$packed eq "" ? 0.0 : $reach}] $group_shift $packed $farthest] $spread

# ----------------------------------------------------------------------------
# Spare connections
# ----------------------------------------------------------------------------

# A gate's inputs sit on its own tie and nothing else, the tie reaches only
# those inputs, and the gate's outputs are open.
set inputs 0
set outputs 0
set ties 0
set stray_inputs {}
set stray_ties {}
set connected {}
dict for {group members} $groups {
  foreach part $::iqeq_spare_cells {
    if {[string match u_tie_* $part] || ![dict exists $members $part]} {
      continue
    }
    set gate [dict get $members $part]
    set tie  [dict get $members u_tie_[string range $part 2 end]]
    if {![dict exists $expected $gate] || ![dict exists $expected $tie]} {
      continue
    }
    set gate_inputs {}
    foreach iterm [signal_iterms [dict get $expected $gate inst]] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        incr outputs
        set others [dict get $expected $gate placed_pins $pin]
        if {[llength $others] > 0} {
          lappend connected "$gate/$pin reaches [join $others {, }]"
        }
        continue
      }
      incr inputs
      lappend gate_inputs $gate/$pin
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend stray_inputs "$gate/$pin has no net"
        continue
      }
      set drivers [lmap other [$net getITerms] {
        expr {[$other isOutputSignal] ? "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]" : [continue]}
      }]
      set foreign [lmap other [$net getITerms] {
        expr {[$other isOutputSignal] || [plain [[$other getInst] getName]] eq $gate ? [continue] : \
          "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]"}
      }]
      set ports [lmap port [$net getBTerms] {$port getName}]
      if {[llength $drivers] != 1 || [file dirname [lindex $drivers 0]] ne $tie || [llength $foreign] || [llength $ports]} {
        lappend stray_inputs "$gate/$pin on [plain [$net getName]] with drivers {[join $drivers {, }]}, loads {[join $foreign {, }]}, ports {[join $ports {, }]}"
      }
    }
    foreach iterm [signal_iterms [dict get $expected $tie inst]] {
      incr ties
      set others [other_terminals $iterm]
      if {$others ne [lsort $gate_inputs]} {
        lappend stray_ties "$tie/[[$iterm getMTerm] getName] reaches {[join $others {, }]}, not its gate $gate"
      }
    }
  }
}
spare_result "spare inputs" [expr {$inputs > 0 && [llength $stray_inputs] == 0}] \
  "[llength $stray_inputs] of $inputs gate inputs off the own tie of their gate" $stray_inputs
spare_result "spare ties" [expr {$ties > 0 && [llength $stray_ties] == 0}] \
  "[llength $stray_ties] of $ties tie outputs reach more or less than their own gate" $stray_ties
spare_result "spare outputs" [expr {$outputs > 0 && [llength $connected] == 0}] \
  "[llength $connected] of $outputs gate outputs connected" $connected

# Every pin of a spare or revision cell meets the same terminals as in the
# netlist, so no buffer, inverter or other cell has come onto its net. Loads
# outside the spares are compared by cell only, because repair_timing may
# swap the commutative inputs of a revision bit's load.
proc net_cells {terminals} {
  lsort [lmap terminal $terminals {
    expr {[spare_role [file dirname $terminal]] eq "" ? [file dirname $terminal] : $terminal}
  }]
}

set changed {}
set added {}
set pins 0
dict for {name cell} $expected {
  dict for {pin terminals} [dict get $cell pins] {
    incr pins
    if {![dict exists $cell placed_pins $pin]} {
      lappend changed "$name/$pin is missing"
      continue
    }
    set now [dict get $cell placed_pins $pin]
    if {[net_cells $now] ne [net_cells $terminals]} {
      lappend changed "$name/$pin reaches {[join $now {, }]}, {[join $terminals {, }]} in the netlist"
      foreach terminal $now {
        set other [find_inst $block [file dirname $terminal]]
        if {$terminal ni $terminals && $other ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[$other getMaster] getName]]} {
          lappend added [file dirname $terminal]
        }
      }
    }
  }
}
spare_result "nets unchanged" [expr {$pins > 0 && [llength $changed] == 0}] \
  "[llength $changed] of $pins pins on changed nets, [llength [lsort -unique $added]] buffers or inverters added" $changed

# ----------------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_one_row {rows lx y ux} {
  foreach row $rows {
    lassign $row row_lx row_y row_ux
    if {$row_y == $y && $row_lx <= $lx && $ux <= $row_ux} {
      return 1
    }
  }
  return 0
}

set apart {}
set misread {}
set value 0
set read_bits 0
foreach bit [lsort -integer [dict keys $pairs]] {
  set high [dict get $pairs $bit high]
  set low  [dict get $pairs $bit low]
  if {![dict exists $expected $high] || ![dict exists $expected $low]} {
    lappend apart "bit $bit has no pair in the layout"
    continue
  }
  set high_inst [dict get $expected $high inst]
  set low_inst  [dict get $expected $low inst]
  set high_box [$high_inst getBBox]
  set low_box  [$low_inst getBBox]
  if {[$high_inst getPlacementStatus] ni $held_status || [$low_inst getPlacementStatus] ni $held_status
      || [$high_box yMin] != [$low_box yMin] || [$high_inst getOrient] ne [$low_inst getOrient]
      || [$high_box xMax] != [$low_box xMin]
      || ![in_one_row $rows [$high_box xMin] [$high_box yMin] [$low_box xMax]]} {
    lappend apart [format "bit %d high at %.3f %.3f %s to %.3f, low at %.3f %.3f %s, %s and %s" $bit \
      [um [$high_box xMin]] [um [$high_box yMin]] [$high_inst getOrient] [um [$high_box xMax]] \
      [um [$low_box xMin]] [um [$low_box yMin]] [$low_inst getOrient] \
      [$high_inst getPlacementStatus] [$low_inst getPlacementStatus]]
  }

  # The bit's net is the one output that reaches anything
  set high_loads [concat {*}[dict values [dict get $expected $high placed_pins]]]
  set low_loads  [concat {*}[dict values [dict get $expected $low placed_pins]]]
  if {[llength $high_loads] > 0 && [llength $low_loads] == 0} {
    set value [expr {$value | (1 << $bit)}]
    incr read_bits
  } elseif {[llength $low_loads] > 0 && [llength $high_loads] == 0} {
    incr read_bits
  } else {
    lappend misread "bit $bit high reaches {[join $high_loads {, }]}, low reaches {[join $low_loads {, }]}"
  }
}
spare_result "revision pairs" [expr {[dict size $pairs] == 8 && [llength $apart] == 0}] \
  "[expr {[dict size $pairs] - [llength $apart]}] of 8 pairs fixed and abutting in one row, high to the west" $apart
spare_result "revision value" [expr {$read_bits == 8 && $value == $revision_expected}] \
  [format "0x%02x read from the layout, %s expected, %d of 8 bits on one output only" $value $revision_expected $read_bits] $misread

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

set spare_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[lindex [spare_role [$inst getName]] 0] eq "spare"} {
    set spare_area [expr {$spare_area + $area}]
  }
}

# Distance from sites every sample step along the middle of every row, and
# from both row ends, to the nearest group centre
proc farthest_site {rows centres step} {
  set worst {0.0 {}}
  foreach row $rows {
    lassign $row lx ly ux uy
    set y  [expr {[um [expr {$ly + $uy}]] / 2.0}]
    set lx [um $lx]
    set ux [um $ux]
    set across {}
    foreach centre $centres {
      lappend across [lindex $centre 0] [expr {([lindex $centre 1] - $y) ** 2}]
    }
    set count [expr {int(ceil(($ux - $lx) / $step))}]
    for {set index 0} {$index <= $count} {incr index} {
      set x [expr {min($lx + $index * $step, $ux)}]
      set nearest Inf
      foreach {centre_x dy2} $across {
        set nearest [expr {min($nearest, ($centre_x - $x) ** 2 + $dy2)}]
      }
      if {$nearest > [lindex $worst 0] ** 2} {
        set worst [list [expr {sqrt($nearest)}] [list $x $y]]
      }
    }
  }
  return $worst
}
if {[dict size $centres] == 0 || [llength $rows] == 0} {
  spare_result "coverage" 0 "[dict size $centres] group centres, [llength $rows] rows"
} else {
  lassign [farthest_site $rows [dict values $centres] $sample_step] distance where
  spare_result "coverage" [expr {$distance <= $coverage_limit}] \
    [format "%d groups, %.2f um2 of spare cells, %.2f%% of %.0f um2 standard cells, farthest row site %.2f um from a group centre (at %.2f %.2f, at most %.0f um)" \
       [dict size $centres] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area \
       $distance {*}$where $coverage_limit]
}

# ----------------------------------------------------------------------------
# Dont touch
# ----------------------------------------------------------------------------

set loose_cells {}
set loose_nets {}
set nets {}
dict for {name cell} $expected {
  set inst [dict get $cell inst]
  if {![$inst isDoNotTouch]} {
    lappend loose_cells "cell $name"
  }
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [$iterm getNet] 1
    }
  }
}
foreach net [dict keys $nets] {
  if {![$net isDoNotTouch]} {
    lappend loose_nets "net [plain [$net getName]]"
  }
}
spare_result "dont_touch" [expr {[dict size $expected] > 0 && [llength $loose_cells] + [llength $loose_nets] == 0}] \
  "[llength $loose_cells] of [dict size $expected] cells and [llength $loose_nets] of [dict size $nets] nets without dont_touch" \
  [concat $loose_cells $loose_nets]

if {$failures > 0} {
  puts "spare_check: FAIL $failures checks"
  exit 1
}
puts "spare_check: PASS"
