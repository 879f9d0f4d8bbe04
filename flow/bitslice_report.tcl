# ============================================================================
# bitslice_report.tcl : slice sites, bit order and macro data nets
# ============================================================================

set site_limit 1.5
set net_limit  40.0
set path_depth 32

# Database of a flow step, else BITSLICE_DB with the sites file beside it
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(BITSLICE_DB)]} {
    puts "bitslice_report: FAIL no database (set BITSLICE_DB)"
    exit 1
  }
  if {![file readable $::env(BITSLICE_DB)]} {
    puts "bitslice_report: FAIL cannot read $::env(BITSLICE_DB)"
    exit 1
  }
  read_db $::env(BITSLICE_DB)
  set sites_dir [file dirname $::env(BITSLICE_DB)]
} else {
  set sites_dir $::env(RESULTS_DIR)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sites_file [file join $sites_dir bitslice_sites.tsv]
if {[info exists ::env(BITSLICE_SITES)]} {
  set sites_file $::env(BITSLICE_SITES)
}
if {![file readable $sites_file]} {
  puts "bitslice_report: FAIL cannot read $sites_file"
  exit 1
}

# ----------------------------------------------------------------------------
# Sites and order
# ----------------------------------------------------------------------------

set entries   {}
set missing   {}
set worst     0.0
set worst_at  "-"
set columns   [dict create]
set stream [open $sites_file r]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 8} {
    puts "bitslice_report: FAIL unreadable line in $sites_file: $line"
    exit 1
  }
  lassign $fields name slice bit column macro pin x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] left bottom
  set distance [expr {hypot($left / double($dbu) - $x, $bottom / double($dbu) - $y)}]
  if {$distance > $worst} {
    set worst    $distance
    set worst_at $name
  }
  dict lappend columns "$slice $column" [list $bit $bottom $name]
  lappend entries [list $inst $macro $pin]
}
close $stream

set disorder 0
set first_disorder "-"
dict for {column bits} $columns {
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit bottom name
    if {$previous ne "" && $bottom <= $previous} {
      incr disorder
      if {$first_disorder eq "-"} {
        set first_disorder "$name ($column)"
      }
    }
    set previous $bottom
  }
}

# ----------------------------------------------------------------------------
# Routed nets between macro data pins and their registers
# ----------------------------------------------------------------------------

# Nets from the macro pin to the register, through any buffers or gates that
# repair added. Returns the list of nets, or "" when the register is not
# reached within path_depth gates.
proc bitslice_path {pin_iterm register direction depth_limit} {
  set start [$pin_iterm getNet]
  if {$start eq "NULL"} {
    return ""
  }
  set parent [dict create $start ""]
  set frontier [list $start]
  for {set depth 0} {$depth <= $depth_limit && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst eq $register} {
          set path [list $net]
          while {[dict get $parent $net] ne ""} {
            set net [dict get $parent $net]
            lappend path $net
          }
          return $path
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          set follow [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          set other_net [$other getNet]
          if {$follow && $other_net ne "NULL" && ![dict exists $parent $other_net]} {
            dict set parent $other_net $net
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Routed length of a net, from its wire segments. Returns -1 when a branch
# starts at a junction that was not decoded before it.
proc bitslice_wire_length {decoder wire} {
  array set coords {}
  set total 0
  set last  ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set junction [$decoder getJunctionValue]
      if {![info exists coords($junction)]} {
        return -1
      }
      set last $coords($junction)
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$last ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
      set coords([$decoder getJunctionId]) $point
    }
  }
  return $total
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set routed 1
    break
  }
}

set net_count   0
set net_worst   0.0
set net_worst_at "-"
set net_over    0
set net_broken  {}
set net_long    {}

# Half-perimeter of a net's pins, the estimate before routing
proc bitslice_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Routed length on a routed database, else the placement estimate
set decoder [odb::dbWireDecoder]
array set length_of {}
foreach entry $entries {
  lassign $entry inst macro pin
  if {$macro eq "-"} {
    continue
  }
  set macro_inst [$block findInst $macro]
  if {$macro_inst eq "NULL"} {
    lappend net_broken "$macro/$pin (no macro)"
    continue
  }
  set direction [expr {[string match rd_out* $pin] ? "forward" : "backward"}]
  set path [bitslice_path [$macro_inst findITerm $pin] $inst $direction $path_depth]
  if {$path eq ""} {
    lappend net_broken "$macro/$pin"
    continue
  }
  foreach net $path {
    if {[info exists length_of($net)]} {
      continue
    }
    set wire [$net getWire]
    if {!$routed} {
      set length [bitslice_net_span $net]
    } elseif {$wire eq "NULL"} {
      lappend net_broken "[$net getName] (not routed)"
      set length_of($net) 0
      continue
    } else {
      set length [bitslice_wire_length $decoder $wire]
    }
    if {$length < 0} {
      lappend net_broken "[$net getName] (wire not decoded)"
      set length_of($net) 0
      continue
    }
    set length [expr {$length / double($dbu)}]
    set length_of($net) $length
    incr net_count
    if {$length > $net_limit} {
      if {[incr net_over] <= 10} {
        lappend net_long [format "%s %.1f um (%s/%s)" [$net getName] $length $macro $pin]
      }
    }
    if {$length > $net_worst} {
      set net_worst    $length
      set net_worst_at [$net getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
proc bitslice_verdict {name pass figure} {
  upvar failed failed
  puts [format "bitslice_report: %-22s %s  %s" $name [expr {$pass ? "PASS" : "FAIL"}] $figure]
  if {!$pass} {
    set failed 1
  }
}

puts [format "bitslice_report: %d registers from %s" [expr {[llength $entries] + [llength $missing]}] $sites_file]
bitslice_verdict "registers found" [expr {[llength $missing] == 0}] "[llength $missing] missing"
foreach name [lrange $missing 0 9] {
  puts "bitslice_report:   missing $name"
}
bitslice_verdict "site distance" [expr {$worst <= $site_limit}] \
  [format "worst %.3f um (limit %.1f) at %s" $worst $site_limit $worst_at]
bitslice_verdict "bit order" [expr {$disorder == 0}] \
  [format "%d out of order in %d columns, first %s" $disorder [dict size $columns] $first_disorder]
bitslice_verdict "pin connections" [expr {[llength $net_broken] == 0}] \
  "[llength $net_broken] registers not traced to their SRAM pin or not routed"
foreach name [lrange $net_broken 0 9] {
  puts "bitslice_report:   unresolved $name"
}

# Net lengths are judged on a routed database, and only reported before
if {$routed} {
  bitslice_verdict "macro data nets" [expr {$net_over == 0}] \
    [format "%d nets, worst %.1f um (limit %.0f) on %s, %d over" $net_count $net_worst $net_limit $net_worst_at $net_over]
} elseif {[info exists ::env(BITSLICE_ROUTED)] && $::env(BITSLICE_ROUTED)} {
  bitslice_verdict "macro data nets" 0 "database has no signal wires"
} else {
  puts [format "bitslice_report: %-22s SKIP  not judged before routing: %d nets, worst pin span %.1f um on %s, %d over %.0f um" \
    "macro data nets" $net_count $net_worst $net_worst_at $net_over $net_limit]
}
foreach name $net_long {
  puts "bitslice_report:   over $name"
}

puts [format "FIGURE bitslice_site_um %.3f" $worst]
puts [format "FIGURE bitslice_order_errors %d" $disorder]
if {$routed} {
  puts [format "FIGURE bitslice_macro_net_um %.1f" $net_worst]
}
if {$failed} {
  puts "bitslice_report: FAIL"
  exit 1
}
puts "bitslice_report: PASS"
