# ============================================================================
# bitslice.tcl : place bit-slice registers in ordered columns
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Settings
set column_sites 50
set column_gap   [expr {round(0.216 * $dbu)}]
set trace_depth  2
set search_sites 400

# Strips between the macros: west and east neighbours (an empty east side
# is the core edge), and the strip of each kind of slice that faces no pin.
# A slice of another kind follows the registers and pins it connects to.
set strip_table {
  S_in {{u_buf u_prof} {u_coef0}}
  S_f  {{u_coef0}      {u_coef1}}
  S_e  {{u_coef2}      {u_corr0}}
  S_x  {{u_corr1}      {}}
}
set strip_rules {
  u_op_slice*    S_f
  u_coef_pipe*   S_e
  u_corr_pipe*   S_e
  u_queue_slice* S_e
  u_pipe_slice*  S_x
  u_pair_slice*  S_in
}
set macro_keys {u_buf u_prof u_coef0 u_coef1 u_coef2 u_corr0 u_corr1}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc bitslice_is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock]}
}

# Register and macro pins reached from a net through at most depth_limit
# gates, forward to loads or backward to drivers. Returns {iterm depth ...}.
proc bitslice_trace {net direction depth_limit} {
  set stops    {}
  set frontier [list $net]
  set seen     [dict create $net 1]
  for {set depth 0} {$depth <= $depth_limit && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      if {[$current getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$current getITerms] {
        if {$direction eq "forward" && ![$iterm isInputSignal]} {
          continue
        }
        if {$direction eq "backward" && ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![bitslice_is_logic $inst]} {
          lappend stops $iterm $depth
          continue
        }
        foreach other [$inst getITerms] {
          set follow [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$follow && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier {}
    foreach candidate $next {
      if {![dict exists $seen $candidate]} {
        dict set seen $candidate 1
        lappend frontier $candidate
      }
    }
  }
  return $stops
}

proc bitslice_center_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}

# ----------------------------------------------------------------------------
# Site search and row order
# ----------------------------------------------------------------------------

# Nearest free site for a cell of the given width in the row at y.
# direction 1 searches east of x, -1 west of x, 0 both ways.
proc bitslice_fit {y x width direction limit} {
  if {![info exists ::bitslice_rows($y)]} {
    return ""
  }
  set best      ""
  set best_dist 0
  set site      $::bitslice_site_width
  foreach segment $::bitslice_rows($y) {
    lassign $segment low high
    set below [expr {int(floor(double($x - $low) / $site))}]
    set above [expr {int(ceil(double($x - $low) / $site))}]
    set order {}
    for {set step 0} {$step <= $limit} {incr step} {
      if {$direction >= 0} {
        lappend order [expr {$above + $step}]
      }
      if {$direction <= 0} {
        lappend order [expr {$below - $step}]
      }
    }
    foreach k $order {
      set left [expr {$low + $k * $site}]
      if {$left < $low || $left + $width > $high} {
        continue
      }
      set dist [expr {abs($left - $x)}]
      if {$best ne "" && $dist >= $best_dist} {
        continue
      }
      set free 1
      if {[info exists ::bitslice_busy($y)]} {
        foreach span $::bitslice_busy($y) {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        set best      $left
        set best_dist $dist
        break
      }
    }
  }
  return $best
}

# Ordered rows nearest to the targets, each at least one row above the last.
# Targets are in row units, "" where a bit has no anchor.
proc bitslice_order_rows {targets default_start} {
  set count [llength $targets]
  set known {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $targets $i] ne ""} {
      lappend known $i
    }
  }

  # Bits without an anchor continue from the nearest anchored bit
  set filled  {}
  set weights {}
  for {set i 0} {$i < $count} {incr i} {
    set target [lindex $targets $i]
    if {$target ne ""} {
      lappend filled  $target
      lappend weights 1.0
      continue
    }
    if {[llength $known] == 0} {
      lappend filled  [expr {$default_start + $i}]
      lappend weights 1.0
      continue
    }
    set nearest [lindex $known 0]
    foreach j $known {
      if {abs($j - $i) < abs($nearest - $i)} {
        set nearest $j
      }
    }
    lappend filled  [expr {[lindex $targets $nearest] + $i - $nearest}]
    lappend weights 0.001
  }

  # Isotonic fit of target minus index (pool adjacent violators)
  set blocks {}
  for {set i 0} {$i < $count} {incr i} {
    set weight [lindex $weights $i]
    set value  [expr {[lindex $filled $i] - $i}]
    lappend blocks [list $weight [expr {$weight * $value}] 1]
    while {[llength $blocks] > 1} {
      lassign [lindex $blocks end-1] w1 s1 n1
      lassign [lindex $blocks end]   w2 s2 n2
      if {$s1 / $w1 <= $s2 / $w2} {
        break
      }
      set blocks [lreplace $blocks end-1 end [list [expr {$w1 + $w2}] [expr {$s1 + $s2}] [expr {$n1 + $n2}]]]
    }
  }
  set rows {}
  set i 0
  foreach entry $blocks {
    lassign $entry weight sum members
    set level [expr {round($sum / $weight)}]
    for {set k 0} {$k < $members} {incr k} {
      lappend rows [expr {$level + $i}]
      incr i
    }
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Rows, sites and fixed cells
# ----------------------------------------------------------------------------

set ::bitslice_site_width ""
set row_height ""
array unset ::bitslice_rows
array unset ::bitslice_busy
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [$row getSite]
  lappend ::bitslice_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set ::bitslice_site_width [$site getWidth]
  set row_height [$site getHeight]
}
if {$row_height eq ""} {
  utl::error FLW 901 "bitslice: the database has no rows"
}
set row_ys    [lsort -integer [array names ::bitslice_rows]]
set row_first [lindex $row_ys 0]
set column_pitch [expr {$column_sites * $::bitslice_site_width}]

set ::bitslice_row_first    $row_first
set ::bitslice_row_height   $row_height
set ::bitslice_search_sites $search_sites
set ::bitslice_gap          $column_gap

proc bitslice_mark {y low high} {
  lappend ::bitslice_busy($y) [list $low $high]
}

foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      bitslice_mark $y [$box xMin] [$box xMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      bitslice_mark $y [$box xMin] [$box xMax]
    }
  }
}

# ----------------------------------------------------------------------------
# Slice registers
# ----------------------------------------------------------------------------

# Flops of iqeq_slice instances (u_rd_slice0, u_op_slice_w, u_pipe_slice ...)
# and of the pipelines u_coef_pipe* and u_corr_pipe*. Synthesis names them
# bits[i], or q[i] after the output that they drive.
array unset ::bitslice_slice
array unset ::bitslice_bit
set slices     [dict create]
set unmatched  {}
set slice_rule {^((?:.*[./])?(u_[A-Za-z0-9_]*slice(?:\d+|_[A-Za-z0-9_]*)?|u_(?:coef|corr)_pipe[A-Za-z0-9_]*))[./](bits|bits_reg|q)\\?\[(\d+)\\?\]}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp -- $slice_rule $name -> path short register bit]} {
    set ::bitslice_slice($inst) $path
    set ::bitslice_bit($inst)   $bit
    dict lappend slices $path $inst
  } elseif {[regexp {[./]bits(_reg)?\\?\[} $name]} {
    lappend unmatched $name
  }
}
if {[dict size $slices] == 0} {
  utl::error FLW 902 "bitslice: no slice register found"
}

proc bitslice_by_bit {members} {
  lsort -command {apply {{a b} {expr {$::bitslice_bit($a) - $::bitslice_bit($b)}}}} $members
}

proc bitslice_width {members} {
  set width 0
  foreach inst $members {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  return $width
}

# ----------------------------------------------------------------------------
# Macros and their data pins
# ----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key [$inst getName]
  regexp {(?:^|[./])(u_(?:buf|prof|coef\d|corr\d))[./]} [$inst getName] -> key
  set box   [$inst getBBox]
  set pins  {}
  set pin_x {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(rd_out|wd_in)\[(\d+)\]$} $pin -> kind index]} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend pins [list $iterm $pin $kind [bitslice_center_y $pin_box]]
  }
  if {[llength $pins] == 0} {
    continue
  }
  set low  [tcl::mathfunc::min {*}$pin_x]
  set high [tcl::mathfunc::max {*}$pin_x]
  if {$high - $low > $dbu} {
    utl::error FLW 903 "bitslice: $key data pins are not on one vertical edge (orientation [$inst getOrient])"
  }
  if {abs($low - [$box xMax]) < abs($low - [$box xMin])} {
    set side 1
    set edge [$box xMax]
  } else {
    set side -1
    set edge [$box xMin]
  }
  dict set macros $key [dict create inst $inst side $side edge $edge pins $pins \
    low [$box yMin] high [$box yMax] west [$box xMin] east [$box xMax]]
}
foreach key $macro_keys {
  if {![dict exists $macros $key]} {
    utl::error FLW 904 "bitslice: macro $key not found"
  }
}

# ----------------------------------------------------------------------------
# Registers at the macro pins
# ----------------------------------------------------------------------------

# Each register takes the pin that it reaches through the fewest gates
array unset facing
set missing_pins {}
dict for {key macro} $macros {
  foreach entry [dict get $macro pins] {
    lassign $entry iterm pin kind pin_y
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set direction [expr {$kind eq "rd_out" ? "forward" : "backward"}]
    set found 0
    foreach {stop depth} [bitslice_trace $net $direction $trace_depth] {
      set inst [$stop getInst]
      if {![info exists ::bitslice_slice($inst)]} {
        continue
      }
      if {$kind eq "rd_out" && [[$stop getMTerm] getName] ne "D"} {
        continue
      }
      set found 1
      if {![info exists facing($inst)] || [lindex $facing($inst) 3] > $depth} {
        set facing($inst) [list $key $pin $pin_y $depth]
      }
    }

    # A write pin tied off or a read pin without loads needs no register
    set live [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {$kind eq "rd_out" && [$other isInputSignal]} {
        set live 1
      }
      if {$kind eq "wd_in" && [$other isOutputSignal] &&
          ![string match TIE* [[[$other getInst] getMaster] getName]]} {
        set live 1
      }
    }
    if {$live && !$found} {
      lappend missing_pins "$key/$pin"
    }
  }
}

# A slice faces the pins when most of its bits reach one. Its bits follow
# their own macro, and a bit without a pin follows the one before it.
set groups       [dict create]
set strip_slices {}
dict for {path members} $slices {
  set hit 0
  foreach inst $members {
    if {[info exists facing($inst)]} {
      incr hit
    }
  }
  if {2 * $hit < [llength $members]} {
    lappend strip_slices $path
    continue
  }
  set ordered [bitslice_by_bit $members]
  set key ""
  foreach inst $ordered {
    if {[info exists facing($inst)]} {
      set key [lindex $facing($inst) 0]
      break
    }
  }
  foreach inst $ordered {
    if {[info exists facing($inst)]} {
      set key [lindex $facing($inst) 0]
    }
    dict lappend groups [list $key $path] $inst
  }
}

# ----------------------------------------------------------------------------
# Placement of one column
# ----------------------------------------------------------------------------

proc bitslice_place {inst column x y direction limit} {
  set width [[$inst getMaster] getWidth]
  set left  [bitslice_fit $y $x $width $direction $limit]
  if {$left eq ""} {
    return ""
  }
  set orient R0
  foreach segment $::bitslice_rows($y) {
    if {$left >= [lindex $segment 0] && $left < [lindex $segment 1]} {
      set orient [lindex $segment 2]
    }
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  bitslice_mark $y [expr {$left - $::bitslice_gap}] [expr {$left + $width + $::bitslice_gap}]
  set ::bitslice_column($inst) $column
  return $left
}

# Members in bit order at rows near their targets, searching from x in the
# given direction. Returns the median placed x, or "" if none was placed.
proc bitslice_place_column {column members targets x direction row_low row_high} {
  set rows [bitslice_order_rows $targets $row_low]
  set shift 0
  if {[lindex $rows 0] < $row_low} {
    set shift [expr {$row_low - [lindex $rows 0]}]
  } elseif {[lindex $rows end] > $row_high} {
    set shift [expr {$row_high - [lindex $rows end]}]
  }
  set placed_x {}
  foreach inst $members row $rows {
    set row [expr {$row + $shift}]
    if {$row < $row_low || $row > $row_high} {
      continue
    }
    set y [expr {$::bitslice_row_first + $row * $::bitslice_row_height}]
    set left [bitslice_place $inst $column $x $y $direction $::bitslice_search_sites]
    if {$left ne ""} {
      lappend placed_x $left
    }
  }
  if {[llength $placed_x] == 0} {
    return ""
  }
  return [lindex [lsort -integer $placed_x] [expr {[llength $placed_x] / 2}]]
}

array unset ::bitslice_column

# ----------------------------------------------------------------------------
# Columns at the pin edges
# ----------------------------------------------------------------------------

# Groups on one macro whose pin spans overlap take adjacent lanes, and a lane
# whose pins are closer than a row splits into interleaved sub-columns.
# Columns stand one column pitch apart, outward from the pin edge.
set outer_edge [dict create]
dict for {key macro} $macros {
  set side [dict get $macro side]
  set lanes {}
  foreach group_key [lsort [dict keys $groups]] {
    if {[lindex $group_key 0] ne $key} {
      continue
    }
    set ys {}
    foreach inst [dict get $groups $group_key] {
      if {[info exists facing($inst)]} {
        lappend ys [lindex $facing($inst) 2]
      }
    }
    set low  [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set lane 0
    while {$lane < [llength $lanes]} {
      set clash 0
      foreach span [lindex $lanes $lane] {
        if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
          set clash 1
        }
      }
      if {!$clash} {
        break
      }
      incr lane
    }
    if {$lane == [llength $lanes]} {
      lappend lanes {}
    }
    lset lanes $lane [concat [lindex $lanes $lane] [list [list $low $high $group_key]]]
  }

  set row_low  [expr {int(ceil(double([dict get $macro low] - $row_first) / $row_height))}]
  set row_high [expr {int(floor(double([dict get $macro high] - $row_first) / $row_height)) - 1}]
  set nominal  [dict get $macro edge]
  set column_index 0
  foreach lane $lanes {
    set subs  1
    set width 0
    foreach span $lane {
      set members [dict get $groups [lindex $span 2]]
      set ys {}
      foreach inst $members {
        if {[info exists facing($inst)]} {
          lappend ys [lindex $facing($inst) 2]
        }
      }
      set ys [lsort -integer $ys]
      for {set i 1} {$i < [llength $ys]} {incr i} {
        set step [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]]}]
        if {$step > 0 && $step < $row_height} {
          set subs [expr {max($subs, int(ceil(double($row_height) / $step)))}]
        }
      }
      set width [expr {max($width, [bitslice_width $members])}]
    }

    # Pin order across the lane decides the sub-column, bit order the rows
    # within it
    array unset sub_of
    set by_pin {}
    foreach span $lane {
      foreach inst [dict get $groups [lindex $span 2]] {
        set pin_y [expr {[info exists facing($inst)] ? [lindex $facing($inst) 2] : 0}]
        lappend by_pin [list $pin_y $::bitslice_bit($inst) $inst]
      }
    }
    set rank 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $by_pin]] {
      set sub_of([lindex $entry 2]) [expr {$rank % $subs}]
      incr rank
    }

    for {set sub 0} {$sub < $subs} {incr sub} {
      set x [expr {$side > 0 ? $nominal : $nominal - $width}]
      set medians {}
      foreach span $lane {
        set column_members {}
        foreach inst [dict get $groups [lindex $span 2]] {
          if {$sub_of($inst) == $sub} {
            lappend column_members $inst
          }
        }
        if {[llength $column_members] == 0} {
          continue
        }
        set column_members [bitslice_by_bit $column_members]
        set targets {}
        foreach inst $column_members {
          if {[info exists facing($inst)]} {
            lappend targets [expr {double([lindex $facing($inst) 2] - $row_first) / $row_height - 0.5}]
          } else {
            lappend targets ""
          }
        }
        set median [bitslice_place_column "$key:$column_index" $column_members $targets $x $side $row_low $row_high]
        if {$median ne ""} {
          lappend medians $median
        }
      }
      if {[llength $medians] > 0} {
        set median [lindex [lsort -integer $medians] [expr {[llength $medians] / 2}]]
        if {$side > 0} {
          set nominal [expr {$median + $column_pitch}]
        } else {
          set nominal [expr {$median + $width - $column_pitch}]
        }
      }
      incr column_index
    }
  }
  dict set outer_edge $key $nominal
}

# ----------------------------------------------------------------------------
# Strips between the macros
# ----------------------------------------------------------------------------

# Tracks stand one column pitch apart across each strip, outside the pin-edge
# columns. A row counts on a track when a register fits there, within half
# the spare width of the column.
set core        [$block getCoreArea]
set cell_width  0
foreach path $strip_slices {
  set cell_width [expr {max($cell_width, [bitslice_width [dict get $slices $path]])}]
}
set ::bitslice_track_slack [expr {max(0, ($column_pitch - $cell_width) / 2 / $::bitslice_site_width)}]
set ::bitslice_cell_width  $cell_width

set strips [dict create]
foreach {strip spec} $strip_table {
  lassign $spec west_keys east_keys
  set low  [$core xMin]
  set high [$core xMax]
  set bottom [$core yMax]
  foreach key $west_keys {
    set macro [dict get $macros $key]
    set edge  [expr {[dict get $macro side] > 0 ? [dict get $outer_edge $key] : [dict get $macro east]}]
    set low    [expr {max($low, $edge)}]
    set bottom [expr {min($bottom, [dict get $macro low])}]
  }
  foreach key $east_keys {
    set macro [dict get $macros $key]
    set edge  [expr {[dict get $macro side] < 0 ? [dict get $outer_edge $key] : [dict get $macro west]}]
    set high   [expr {min($high, $edge)}]
    set bottom [expr {min($bottom, [dict get $macro low])}]
  }
  set tracks {}
  for {set x $low} {$x + $cell_width <= $high} {incr x $column_pitch} {
    lappend tracks $x
  }
  if {[llength $tracks] == 0} {
    utl::error FLW 905 "bitslice: strip $strip has no room for a column"
  }
  set row_low  [expr {int(ceil(double($bottom - $row_first) / $row_height))}]
  set row_high [expr {int(floor(double([$core yMax] - $row_first) / $row_height)) - 1}]
  dict set strips $strip [dict create low $low high $high tracks $tracks row_low $row_low row_high $row_high]
}

proc bitslice_track_free {strip track x row} {
  set key "$strip,$track,$row"
  if {[info exists ::bitslice_used($key)]} {
    return 0
  }
  if {![info exists ::bitslice_open($key)]} {
    set y [expr {$::bitslice_row_first + $row * $::bitslice_row_height}]
    set ::bitslice_open($key) [expr {[bitslice_fit $y $x $::bitslice_cell_width 0 $::bitslice_track_slack] ne ""}]
  }
  return $::bitslice_open($key)
}
array unset ::bitslice_used
array unset ::bitslice_open

# Registers and pins that each strip register connects to
array unset neighbours
foreach path $strip_slices {
  foreach inst [dict get $slices $path] {
    set list {}
    foreach {pin direction} {D backward QN forward} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach {stop depth} [bitslice_trace [$iterm getNet] $direction $trace_depth] {
        set other [$stop getInst]
        if {$other ne $inst && [info exists ::bitslice_slice($other)]} {
          lappend list [list register $other]
        } elseif {[[$other getMaster] isBlock]} {
          set box [$stop getBBox]
          lappend list [list pin [expr {([$box xMin] + [$box xMax]) / 2}] [bitslice_center_y $box]]
        }
      }
    }
    set neighbours($inst) $list
  }
}

# Mean position of the placed neighbours, or "" when none is placed yet
proc bitslice_anchor {neighbours} {
  set xs {}
  set ys {}
  foreach entry $neighbours {
    if {[lindex $entry 0] eq "pin"} {
      lappend xs [lindex $entry 1]
      lappend ys [lindex $entry 2]
    } elseif {[info exists ::bitslice_column([lindex $entry 1])]} {
      set box [[lindex $entry 1] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [bitslice_center_y $box]
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
       [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# One column segment: the rows follow the anchors in bit order, and the
# segment takes the track and vertical shift nearest to its anchors.
proc bitslice_place_segment {strip spec column members anchors} {
  set row_low  [dict get $spec row_low]
  set row_high [dict get $spec row_high]
  set targets {}
  set xs {}
  foreach anchor $anchors {
    if {$anchor eq ""} {
      lappend targets ""
      continue
    }
    lappend xs [lindex $anchor 0]
    lappend targets [expr {([lindex $anchor 1] - $::bitslice_row_first) / $::bitslice_row_height - 0.5}]
  }
  set rows [bitslice_order_rows $targets $row_low]
  if {[llength $xs] > 0} {
    set wanted [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $::bitslice_cell_width / 2.0}]
  } else {
    set wanted [expr {([dict get $spec low] + [dict get $spec high] - $::bitslice_cell_width) / 2.0}]
  }

  set best ""
  set best_cost 0
  set order {}
  set index 0
  foreach x [dict get $spec tracks] {
    lappend order [list [expr {abs($x - $wanted)}] $index $x]
    incr index
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry distance track x
    if {$best ne "" && $distance >= $best_cost} {
      break
    }
    set low_shift  [expr {$row_low - [tcl::mathfunc::min {*}$rows]}]
    set high_shift [expr {$row_high - [tcl::mathfunc::max {*}$rows]}]
    for {set step 0} {$step <= $row_high - $row_low} {incr step} {
      set cost [expr {$distance + $step * $::bitslice_row_height}]
      if {$best ne "" && $cost >= $best_cost} {
        break
      }
      set fits ""
      foreach shift [lsort -unique [list $step -$step]] {
        if {$shift < $low_shift || $shift > $high_shift} {
          continue
        }
        set free 1
        foreach row $rows {
          if {![bitslice_track_free $strip $track $x [expr {$row + $shift}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set fits $shift
          break
        }
      }
      if {$fits ne ""} {
        set best      [list $track $x $fits]
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq ""} {
    return 0
  }

  lassign $best track x shift
  set placed 0
  foreach inst $members row $rows {
    set row [expr {$row + $shift}]
    set y [expr {$::bitslice_row_first + $row * $::bitslice_row_height}]
    if {[bitslice_place $inst "$column:$track" $x $y 0 $::bitslice_track_slack] ne ""} {
      set ::bitslice_used($strip,$track,$row) 1
      incr placed
    }
  }
  return $placed
}

proc bitslice_nearest_strip {strips x} {
  set best ""
  set best_distance 0
  dict for {strip spec} $strips {
    set distance [expr {max(0, [dict get $spec low] - $x, $x - [dict get $spec high])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $strip
      set best_distance $distance
    }
  }
  return $best
}

# Slices with a placed neighbour go first, so chains of slices line up one
# after the other. A slice with none starts at the south end of its strip,
# toward the logic below the macro row.
set pending   [lsort $strip_slices]
set unplaced  {}
set segment_serial 0
while {[llength $pending] > 0} {
  set ready {}
  set anchors [dict create]
  foreach path $pending {
    set list {}
    set any 0
    foreach inst [bitslice_by_bit [dict get $slices $path]] {
      set anchor [bitslice_anchor $neighbours($inst)]
      lappend list $anchor
      if {$anchor ne ""} {
        set any 1
      }
    }
    dict set anchors $path $list
    if {$any} {
      lappend ready $path
    }
  }
  if {[llength $ready] == 0} {
    foreach path $pending {
      set short [lindex [split $path ./] end]
      foreach {pattern strip} $strip_rules {
        if {[string match $pattern $short] && [llength $ready] == 0} {
          lappend ready $path
          dict set anchors $path [lrepeat [llength [dict get $slices $path]] ""]
        }
      }
    }
  }
  if {[llength $ready] == 0} {
    set unplaced $pending
    break
  }
  set ready [lrange $ready 0 0]

  foreach path $ready {
    set pending [lsearch -all -inline -not -exact $pending $path]
    set members [bitslice_by_bit [dict get $slices $path]]
    set list    [dict get $anchors $path]

    # Strip by kind, else of each bit from its anchor or the nearest
    # anchored bit
    set rule ""
    set short [lindex [split $path ./] end]
    foreach {pattern strip} $strip_rules {
      if {[string match $pattern $short] && $rule eq ""} {
        set rule $strip
      }
    }
    set homes {}
    set known {}
    foreach anchor $list {
      if {$rule ne ""} {
        lappend homes $rule
      } elseif {$anchor eq ""} {
        lappend homes ""
      } else {
        lappend homes [bitslice_nearest_strip $strips [lindex $anchor 0]]
        lappend known [expr {[llength $homes] - 1}]
      }
    }
    for {set i 0} {$i < [llength $homes]} {incr i} {
      if {[lindex $homes $i] ne ""} {
        continue
      }
      set nearest ""
      foreach j $known {
        if {$nearest eq "" || abs($j - $i) < abs($nearest - $i)} {
          set nearest $j
        }
      }
      if {$nearest ne ""} {
        lset homes $i [lindex $homes $nearest]
      }
    }

    # Runs of bits in one strip form a segment
    set start 0
    for {set i 1} {$i <= [llength $members]} {incr i} {
      if {$i < [llength $members] && [lindex $homes $i] eq [lindex $homes $start]} {
        continue
      }
      set strip [lindex $homes $start]
      set last  [expr {$i - 1}]
      if {$strip ne ""} {
        bitslice_place_segment $strip [dict get $strips $strip] "$strip:[incr segment_serial]" \
          [lrange $members $start $last] [lrange $list $start $last]
      }
      set start $i
    }
  }
}

# ----------------------------------------------------------------------------
# Summary and sites file
# ----------------------------------------------------------------------------

set sites_file [file join $::env(RESULTS_DIR) bitslice_sites.tsv]
set out [open $sites_file w]
puts $out "# bitslice_sites.tsv : scripted sites of the bit-slice registers"
puts $out "# Written by flow/bitslice.tcl, read by flow/bitslice_report.tcl."
puts $out "# instance\tslice\tbit\tcolumn\tmacro\tpin\tx_um\ty_um"

set failures 0
set total    0
puts [format "bitslice: %-44s %-16s %5s %6s %9s" slice place bits placed "pin dy um"]
foreach path [lsort [dict keys $slices]] {
  set members [dict get $slices $path]
  set placed  0
  set places  {}
  set worst   ""
  foreach inst [bitslice_by_bit $members] {
    if {![info exists ::bitslice_column($inst)] || [$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    incr placed
    set column $::bitslice_column($inst)
    lappend places [lindex [split $column :] 0]
    set macro "-"
    set pin   "-"
    if {[info exists facing($inst)] && $path ni $strip_slices} {
      lassign $facing($inst) key pin pin_y
      set macro  [[dict get $macros $key inst] getName]
      set offset [expr {abs([bitslice_center_y [$inst getBBox]] - $pin_y) / double($dbu)}]
      set worst  [expr {$worst eq "" ? $offset : max($worst, $offset)}]
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s\t%s\t%d\t%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] $path \
      $::bitslice_bit($inst) $column $macro $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  incr total $placed
  if {$placed < [llength $members]} {
    utl::warn FLW 906 "bitslice: $path has [expr {[llength $members] - $placed}] registers not placed"
    incr failures
  }
  set dy [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
  puts [format "bitslice: %-44s %-16s %5d %6d %9s" $path [join [lsort -unique $places] ,] \
    [llength $members] $placed $dy]
}
close $out
puts "bitslice: $total registers in [dict size $slices] slices placed, sites in $sites_file"

foreach name $unmatched {
  utl::warn FLW 907 "bitslice: $name looks like a slice register but matches no slice name"
  incr failures
}
foreach name $missing_pins {
  utl::warn FLW 908 "bitslice: $name has no slice register"
  incr failures
}
foreach path $unplaced {
  utl::warn FLW 909 "bitslice: $path faces no macro pin, matches no strip rule and connects to no placed register"
}
foreach path $strip_slices {
  if {[regexp {(^|[./])u_(rd|wr)_slice} $path]} {
    utl::warn FLW 910 "bitslice: $path is a read or write slice but reaches no macro pin"
    incr failures
  }
}
if {$failures > 0} {
  utl::error FLW 911 "bitslice: $failures placement problems"
}
