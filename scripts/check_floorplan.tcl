# ============================================================================
# check_floorplan.tcl : floorplan, pin, scan and layer targets
# ============================================================================

source [file join [file dirname [info script]] .. flow spare_lookup.tcl]

# Targets
set target_utilization  0.54
set utilization_margin  0.02
set target_aspect       1.2
set aspect_margin       0.02
set keepout_size        40.0
set keepout_layers      {M1 M2 M3 M4}
set pin_edge_clearance  6.0
set flush_margin        0.1
set chain_count         8
set chain_spread_limit  5.0
set top_signal_layer    M7

set ::check_failures 0

proc check_result {name pass figure} {
  puts [format "check_floorplan: %-26s %s  %s" $name [expr {$pass ? "PASS" : "FAIL"}] $figure]
  if {!$pass} {
    incr ::check_failures
  }
}

proc check_overlap {a b} {
  expr {max(0, min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])) *
        max(0, min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1]))}
}

proc check_box {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Area of the target covered by the union of the rectangles
proc check_covered {target rects} {
  set xs [list [lindex $target 0] [lindex $target 2]]
  set ys [list [lindex $target 1] [lindex $target 3]]
  set clipped {}
  foreach rect $rects {
    set x0 [expr {max([lindex $rect 0], [lindex $target 0])}]
    set y0 [expr {max([lindex $rect 1], [lindex $target 1])}]
    set x1 [expr {min([lindex $rect 2], [lindex $target 2])}]
    set y1 [expr {min([lindex $rect 3], [lindex $target 3])}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i - 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j - 1}]]) / 2.0}]
      foreach rect $clipped {
        if {$cx > [lindex $rect 0] && $cx < [lindex $rect 2] && $cy > [lindex $rect 1] && $cy < [lindex $rect 3]} {
          set area [expr {$area + ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) *
                                  ([lindex $ys $j] - [lindex $ys [expr {$j - 1}]])}]
          break
        }
      }
    }
  }
  return $area
}

proc check_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set iterm ""
    foreach pin $inputs {
      if {[[$pin getMTerm] getName] eq "CLK"} {
        set iterm $pin
      }
    }
    if {$iterm eq "" && [llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Scan sinks of a net: SI pins, lockup latch inputs and scan_out ports,
# found through buffers that repair may have added
proc check_scan_sinks {net} {
  set sinks    {}
  set frontier [list $net]
  set seen     [dict create $net 1]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend sinks $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend sinks $iterm
        } elseif {[string match DLL* $master] && [string match scan_lockup* [$inst getName]] && $pin eq "D"} {
          lappend sinks $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL" && ![dict exists $seen $output]} {
            dict set seen $output 1
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc check_main {} {
  foreach name {target_utilization utilization_margin target_aspect aspect_margin keepout_size
                keepout_layers pin_edge_clearance flush_margin chain_count chain_spread_limit
                top_signal_layer} {
    upvar #0 $name $name
  }

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------

  # The routing layers are the flow's settings, passed in by
  # check_floorplan.sh. The floorplan database lies beside the placed one.
  foreach name {PLACED_DB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set placed_db $::env(PLACED_DB)
  set floorplan_db [file join [file dirname $placed_db] 2_1_floorplan.odb]
  if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set floorplan_db $::env(FLOORPLAN_DB)
  }
  foreach path [list $placed_db $floorplan_db] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  # --------------------------------------------------------------------------
  # Utilization at the floorplan
  # --------------------------------------------------------------------------

  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan_db
  set start_block [[$start_db getChip] getBlock]
  set core [$start_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$core_area <= 0} {
    error "floorplan database has no core area"
  }
  set utilization [expr {$cell_area / $core_area}]
  check_result "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "%.3f at the floorplan (target %.2f +- %.2f)" $utilization $target_utilization $utilization_margin]
  odb::dbDatabase_destroy $start_db

  # --------------------------------------------------------------------------
  # Placed database
  # --------------------------------------------------------------------------

  read_db $placed_db
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [check_box [$block getDieArea]]
  set core  [check_box [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1

  set width  [expr {($die_x1 - $die_x0) / double($dbu)}]
  set height [expr {($die_y1 - $die_y0) / double($dbu)}]
  set aspect [expr {$width / $height}]
  check_result "outline" [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "%.2f x %.2f um, %.3f:1 wider than tall (target %.1f +- %.2f)" $width $height $aspect $target_aspect $aspect_margin]

  # --------------------------------------------------------------------------
  # Keep-out at the northeast corner of the outline
  # --------------------------------------------------------------------------

  set size    [expr {round($keepout_size * $dbu)}]
  set keepout [list [expr {$die_x1 - $size}] [expr {$die_y1 - $size}] $die_x1 $die_y1]
  set keepout_core [list [expr {max([lindex $keepout 0], [lindex $core 0])}] \
                         [expr {max([lindex $keepout 1], [lindex $core 1])}] \
                         [expr {min([lindex $keepout 2], [lindex $core 2])}] \
                         [expr {min([lindex $keepout 3], [lindex $core 3])}]]
  set keepout_area [expr {double($size) * $size}]
  set keepout_core_area [expr {double([lindex $keepout_core 2] - [lindex $keepout_core 0]) *
                                      ([lindex $keepout_core 3] - [lindex $keepout_core 1])}]

  set intruders {}
  foreach inst [$block getInsts] {
    if {[check_overlap [check_box [$inst getBBox]] $keepout] > 0} {
      lappend intruders [$inst getName]
    }
  }
  check_result "keep-out cells" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] instances overlap the 40 x 40 um corner [lrange $intruders 0 2]"

  set rects {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend rects [check_box [$blockage getBBox]]
    }
  }
  set covered [check_covered $keepout_core $rects]
  check_result "keep-out blockage" [expr {$covered >= $keepout_core_area}] \
    [format "hard placement blockage covers %.1f%% of the keep-out inside the core" [expr {100.0 * $covered / $keepout_core_area}]]

  foreach layer_name $keepout_layers {
    set rects {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
        lappend rects [check_box $box]
      }
    }
    set covered [check_covered $keepout $rects]
    check_result "keep-out $layer_name obstruction" [expr {$covered >= $keepout_area}] \
      [format "routing obstruction covers %.1f%% of the keep-out" [expr {100.0 * $covered / $keepout_area}]]
  }

  set rows 0
  foreach row [$block getRows] {
    if {[check_overlap [check_box [$row getBBox]] $keepout] > 0} {
      incr rows
    }
  }
  set rails 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $keepout_layers &&
            [check_overlap [check_box $sbox] $keepout] > 0} {
          incr rails
        }
      }
    }
  }
  # Supply pins may cross the corner above M4, signal pins nowhere
  set pins_inside {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply && ($layer eq "NULL" || [$layer getName] ni $keepout_layers)} {
          continue
        }
        if {[check_overlap [check_box $box] $keepout] > 0} {
          lappend pins_inside [$bterm getName]
        }
      }
    }
  }
  set pins_inside [lsort -unique $pins_inside]
  check_result "keep-out rows and wires" [expr {$rows == 0 && $rails == 0 && [llength $pins_inside] == 0}] \
    "$rows rows, $rails supply shapes on M1-M4, [llength $pins_inside] pins in the keep-out"

  # --------------------------------------------------------------------------
  # Pin edges
  # --------------------------------------------------------------------------

  set wrong  {}
  set counts [dict create W 0 E 0 S 0 N 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[string match fft_* $name]} {
      set expected W
    } elseif {[string match eq_* $name]} {
      set expected E
    } elseif {[string match h* $name] || [string match scan_* $name] || $name in {clk rst_n}} {
      set expected S
    } else {
      set expected ""
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        continue
      }
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= $die_x0} { lappend sides W }
        if {[$box xMax] >= $die_x1} { lappend sides E }
        if {[$box yMin] <= $die_y0} { lappend sides S }
        if {[$box yMax] >= $die_y1} { lappend sides N }
      }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] == 1} {
      dict incr counts [lindex $sides 0]
    }
    if {$expected eq "" || $sides ne $expected} {
      lappend wrong "$name:[join $sides /]"
    }
  }
  check_result "pin edges" [expr {[llength $wrong] == 0}] \
    "west [dict get $counts W], east [dict get $counts E], south [dict get $counts S], north [dict get $counts N], [llength $wrong] misplaced [lrange $wrong 0 3]"

  # --------------------------------------------------------------------------
  # Macros
  # --------------------------------------------------------------------------

  set macros   {}
  set flush    {}
  set rotated  {}
  set outside  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MY}} {
      lappend rotated "[$inst getName]:[$inst getOrient]"
    }
    set box [check_box [$inst getBBox]]
    if {[lindex $box 0] < [lindex $core 0] || [lindex $box 1] < [lindex $core 1] ||
        [lindex $box 2] > [lindex $core 2] + $flush_margin * $dbu} {
      lappend outside [$inst getName]
    }
    if {abs([lindex $box 3] - [lindex $core 3]) <= $flush_margin * $dbu} {
      lappend flush $inst
    }
  }
  set stacked {}
  set loose   {}
  foreach inst $macros {
    if {$inst in $flush} {
      continue
    }
    set box [check_box [$inst getBBox]]
    set width [expr {[lindex $box 2] - [lindex $box 0]}]
    set under ""
    foreach top $flush {
      set top_box [check_box [$top getBBox]]
      set shared [expr {min([lindex $box 2], [lindex $top_box 2]) - max([lindex $box 0], [lindex $top_box 0])}]
      if {2 * $shared >= $width && [lindex $box 3] <= [lindex $top_box 1]} {
        set under $top
      }
    }
    if {$under eq ""} {
      lappend loose [$inst getName]
    } else {
      lappend stacked [$inst getName]
    }
  }
  check_result "macro orientation" [expr {[llength $macros] > 0 && [llength $rotated] == 0}] \
    "[llength $macros] macros, [llength $rotated] not R0 or MY [lrange $rotated 0 2]"
  check_result "macro row" [expr {[llength $flush] > 0 && [llength $loose] == 0 && [llength $outside] == 0}] \
    "[llength $flush] flush with the north core edge, [llength $stacked] stacked below them, [llength $loose] elsewhere [lrange $loose 0 2], [llength $outside] outside the core"

  set corr1 ""
  foreach inst $macros {
    if {[regexp {(^|[./])u_corr1[./]} [$inst getName]]} {
      set corr1 $inst
    }
  }
  if {$corr1 eq ""} {
    check_result "u_corr1 pin edge" 0 "u_corr1 not found"
  } else {
    set xs {}
    foreach iterm [$corr1 getITerms] {
      if {[regexp {^(rd_out|wd_in|addr_in)\[} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
    if {[llength $xs] == 0} {
      error "u_corr1 has no data pins"
    }
    # Measured to the keep-out or to its blockage, whichever reaches further west
    set west [lindex $keepout 0]
    foreach blockage [$block getBlockages] {
      set box [check_box [$blockage getBBox]]
      if {![$blockage isSoft] && [check_overlap $box $keepout] > 0} {
        set west [expr {min($west, [lindex $box 0])}]
      }
    }
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set clearance [expr {($west - $pin_x) / $dbu}]
    check_result "u_corr1 pin edge" [expr {$clearance >= $pin_edge_clearance}] \
      [format "%.2f um west of the keep-out (at least %.1f)" $clearance $pin_edge_clearance]
  }

  # --------------------------------------------------------------------------
  # Scan
  # --------------------------------------------------------------------------

  set scan_flops [dict create]
  set plain {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    # A spare flop that a metal change has clocked is a scan flop like any
    # other; one with its clock tied stays apart.
    if {[iqeq_is_spare $inst] && [check_clock_root [$inst findITerm CLK]] eq ""} {
      incr spare_flops
    } elseif {[string match SDFH* $master_name]} {
      dict set scan_flops $inst [check_clock_root [$inst findITerm CLK]]
    } elseif {[string match ICG* $master_name] ||
              ([string match DLL* $master_name] && [string match scan_lockup* [$inst getName]])} {
      continue
    } else {
      lappend plain "[$inst getName]:$master_name"
    }
  }
  check_result "scan flops" [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain] other sequential cells [lrange $plain 0 2]"

  set lengths  {}
  set problems {}
  set visited  [dict create]
  set lockups  0
  for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "scan_in\[$index\] missing"
      lappend lengths 0
      continue
    }
    set net      [$port getNet]
    set length   0
    set previous ""
    set crossed  0
    set last     ""
    while {1} {
      set sinks [check_scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend problems "chain $index: [llength $sinks] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] ne "scan_out\[$index\]"} {
          lappend problems "chain $index ends at [$sink getName]"
        }
        break
      }
      set inst [$sink getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set crossed 1
        incr lockups
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict exists $visited $inst]} {
        lappend problems "chain $index loops at [$inst getName]"
        break
      }
      dict set visited $inst $index
      set root [dict get $scan_flops $inst]
      if {$previous ne "" && $root ne $previous && !$crossed} {
        lappend problems "chain $index passes from $previous to $root without a lockup latch at [$inst getName]"
      }
      set previous $root
      set crossed  0
      set last     $inst
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $index breaks at [$inst getName]"
        break
      }
    }
    if {$last ne "" && [regexp {(^|[./])stage1([$_./\\\[]|$)} [$last getName]]} {
      lappend problems "chain $index ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  set unchained [expr {[dict size $scan_flops] - [dict size $visited]}]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread   [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  check_result "scan chains" [expr {[llength $problems] == 0 && $unchained == 0 && $spread <= $chain_spread_limit}] \
    [format "%d chains of %s flops, spread %.2f%% (at most %.0f%%), %d lockups, %d flops off the chains %s, %d spare flops apart" \
      $chain_count [join $lengths /] $spread $chain_spread_limit $lockups $unchained [lrange $problems 0 1] $spare_flops]

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------

  set top   [$tech findLayer $top_signal_layer]
  set lower [$tech findLayer $::env(MIN_ROUTING_LAYER)]
  set upper [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  if {$top eq "NULL" || $lower eq "NULL" || $upper eq "NULL"} {
    error "unknown routing layer $::env(MIN_ROUTING_LAYER), $::env(MAX_ROUTING_LAYER) or $top_signal_layer"
  }

  # Routed wires and global-route guides, where the database has them
  set top_level  [$top getRoutingLevel]
  set high_nets  {}
  set decoder    [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set level 0
    foreach guide [$net getGuides] {
      set level [expr {max($level, [[$guide getLayer] getRoutingLevel])}]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set level [expr {max($level, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
          set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
        }
      }
    }
    if {$level > $top_level} {
      lappend high_nets [$net getName]
    }
  }
  set high_wires [llength $high_nets]
  check_result "routing layers" [expr {[$lower getRoutingLevel] >= 1 && [$upper getRoutingLevel] <= [$top getRoutingLevel] && $high_wires == 0}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (at most $top_signal_layer), $high_wires nets routed above it [lrange $high_nets 0 2]"
}

if {[catch {check_main} message]} {
  puts "check_floorplan: FAIL cannot complete the check: $message"
  exit 1
}
if {$::check_failures > 0} {
  puts "check_floorplan: FAIL ($::check_failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
