# ============================================================================
# scan_stitch.tcl : stitch scan flops into chains by placement
# ============================================================================

source [file join [file dirname [info script]] spare_lookup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Settings
set chain_count   8
set stripe_height [expr {round(10.0 * $dbu)}]

# Clock root of a clock pin, as in scan_swap.tcl
proc stitch_clock_root {iterm} {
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
        break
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

proc stitch_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Clock gate ahead of a clock pin, or "" on a free branch
proc stitch_clock_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![stitch_is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set iterm $pin
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops and synchronizers
# ----------------------------------------------------------------------------

# Each clock gate's registers form a branch of their own. A shift hop
# between a gated and a free branch shares little of the tree, so the 5% OCV
# falls on most of the insertion delay; in run R7 such hops carried 1,668 of
# the 2,334 hold buffers on scan paths.
set flops    [dict create]
set branches [dict create]
# Spare flops stay out of the chains with their clock tied.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [iqeq_is_spare $inst]} {
    continue
  }
  set root [stitch_clock_root [$inst findITerm CLK]]
  if {$root ni {clk hclk}} {
    utl::error FLW 921 "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  dict set flops $inst $root
  set gate [stitch_clock_gate [$inst findITerm CLK]]
  dict set branches $inst [expr {$gate eq "" ? $root : "$root $gate"}]
}
if {[dict size $flops] < $chain_count} {
  utl::error FLW 922 "scan_stitch: only [dict size $flops] scan flops"
}

# A synchronizer's first stage shifts straight into its second stage, so no
# chain can end on it and nothing else loads it.
set second_of [dict create]
set taken     [dict create]
set no_end    [dict create]
dict for {inst root} $flops {
  if {![regexp {(^|[./])stage1([$_./\\\[]|$)} [$inst getName]]} {
    continue
  }
  set frontier [list [[$inst findITerm QN] getNet]]
  set second ""
  for {set depth 0} {$depth < 3 && $second eq ""} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $flops $load] && [[$iterm getMTerm] getName] eq "D"} {
          set second $load
        } elseif {![[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {$second eq "" || [dict get $flops $second] ne $root} {
    utl::error FLW 923 "scan_stitch: no second stage found for [$inst getName]"
  }
  dict set second_of $inst $second
  dict set taken $second 1
  dict set no_end $inst 1
}

# Slice columns at the SRAM pins shift top to bottom as one run. A write
# slice register then hands its QN to the register beside it, and the net to
# the SRAM pin gains no long scan branch. No chain ends on a write register.
set columns [dict create]
set sites_file [file join $::env(RESULTS_DIR) bitslice_sites.tsv]
if {[file readable $sites_file]} {
  set entries {}
  set pin_columns [dict create]
  set stream [open $sites_file r]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] name slice bit column macro pin
    lappend entries [list $name $column $pin]
    if {$macro ne "-"} {
      dict set pin_columns $column 1
    }
  }
  close $stream
  foreach entry $entries {
    lassign $entry name column pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $flops $inst] || ![dict exists $pin_columns $column]} {
      continue
    }
    if {[dict get $flops $inst] ne "clk" || [dict exists $taken $inst] || [dict exists $second_of $inst]} {
      continue
    }
    dict lappend columns $column $inst
    dict set taken $inst 1
    if {[string match wd_in* $pin]} {
      dict set no_end $inst 1
    }
  }
} else {
  utl::warn FLW 929 "scan_stitch: no $sites_file, slice columns are stitched like other flops"
}

# ----------------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------------

# Serpentine over horizontal stripes from north to south, one clock branch
# after the other, each run placed by its first register. The long slice runs
# at the macro row come early in the free clk branch, so that single
# registers can balance the later chains. The hclk registers come first, so
# at most one hop from hclk to clk needs a latch.
proc stitch_unit {members core stripe_height} {
  lassign [[lindex $members 0] getLocation] x y
  set stripe [expr {([$core yMax] - $y) / $stripe_height}]
  list $stripe [expr {$stripe % 2 == 0 ? $x : -$x}] $members
}

# The gated clk branches come between the hclk and the free clk registers.
set gated {}
foreach branch [lsort -unique [dict values $branches]] {
  if {[llength $branch] == 2} {
    lappend gated $branch
  }
}

set core  [$block getCoreArea]
set order {}
foreach domain [list hclk {*}$gated clk] {
  set units {}
  dict for {inst root} $flops {
    if {[dict get $branches $inst] ne $domain || [dict exists $taken $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend members [dict get $second_of $inst]
    }
    lappend units [stitch_unit $members $core $stripe_height]
  }
  if {$domain eq "clk"} {
    dict for {column members} $columns {
      set by_height {}
      foreach inst $members {
        lappend by_height [list [lindex [$inst getLocation] 1] $inst]
      }
      set members {}
      foreach entry [lsort -integer -decreasing -index 0 $by_height] {
        lappend members [lindex $entry 1]
      }
      lappend units [stitch_unit $members $core $stripe_height]
    }
  }
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend order [lindex $unit 2]
  }
}

# Equal cuts. A run that does not fit is cut after its last register that
# may end a chain, or else waits for the next chain while later registers
# fill this one.
set total  [dict size $flops]
set chains {}
set queue  $order
set count  0
for {set index 0} {$index < $chain_count} {incr index} {
  set last_chain [expr {$index == $chain_count - 1}]
  set target [expr {round(double($total - $count) / ($chain_count - $index))}]
  set chain  {}
  set waiting {}
  while {[llength $queue] > 0} {
    set room [expr {$target - [llength $chain]}]
    set open [expr {[llength $chain] > 0 && [dict exists $no_end [lindex $chain end]]}]
    if {!$last_chain && $room <= 0 && !$open} {
      break
    }
    set members [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$last_chain || [llength $members] <= $room} {
      lappend chain {*}$members
      continue
    }
    set cut 0
    for {set i 0} {$i < [llength $members] && $i < max($room, 1)} {incr i} {
      if {![dict exists $no_end [lindex $members $i]]} {
        set cut [expr {$i + 1}]
      }
    }
    if {$cut > 0} {
      lappend chain {*}[lrange $members 0 [expr {$cut - 1}]]
      set queue [linsert $queue 0 [lrange $members $cut end]]
    } else {
      lappend waiting $members
    }
  }
  set queue [concat $waiting $queue]
  incr count [llength $chain]
  lappend chains $chain
}
if {$count != $total || [llength $queue] > 0} {
  utl::error FLW 930 "scan_stitch: chained $count of $total scan flops"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The first and last register of a chain are port registers, held to 50 ps of
# their clock's mean arrival. The gated engine branches arrive up to 70 ps
# after that mean (run R21), so a clk chain that would begin or end on one
# takes instead the free-tree register nearest its port.
proc stitch_nearest {pool port} {
  set box [$port getBBox]
  set best ""
  set best_distance 0
  foreach inst $pool {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set ends {}
foreach chain $chains {
  dict set ends [lindex $chain 0] 1
  dict set ends [lindex $chain end] 1
}
set pool {}
dict for {inst root} $flops {
  if {[dict get $branches $inst] eq "clk" && ![dict exists $taken $inst] && ![dict exists $no_end $inst]
      && ![dict exists $ends $inst]} {
    lappend pool $inst
  }
}
set moved_ends 0
for {set index 0} {$index < $chain_count} {incr index} {
  foreach side {head tail} {
    set chain [lindex $chains $index]
    set end [expr {$side eq "head" ? [lindex $chain 0] : [lindex $chain end]}]
    if {[dict get $branches $end] in {clk hclk}} {
      continue
    }
    set port [$block findBTerm [expr {$side eq "head" ? "scan_in\[$index\]" : "scan_out\[$index\]"}]]
    set inst [stitch_nearest $pool $port]
    if {$inst eq ""} {
      utl::error FLW 931 "scan_stitch: no free clk register left for the $side of chain $index"
    }
    set pool [lsearch -all -inline -not -exact $pool $inst]
    for {set other 0} {$other < $chain_count} {incr other} {
      lset chains $other [lsearch -all -inline -not -exact [lindex $chains $other] $inst]
    }
    set chain [lindex $chains $index]
    lset chains $index [expr {$side eq "head" ? [linsert $chain 0 $inst] : [concat $chain [list $inst]]}]
    incr moved_ends
  }
}
puts "scan_stitch: $moved_ends chain ends moved to free clk registers"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Net that a scan input reaches, past any port buffer
proc stitch_input_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![stitch_is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set output [[[lindex $loads 0] getInst] getFirstOutput]
    set net [$output getNet]
  }
}

# Pin (the port or its buffer's input) that the scan output's tie drives
proc stitch_output_pin {port} {
  set consumer $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![stitch_is_buffer [$driver getInst]]} {
      break
    }
    set consumer ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set consumer $iterm
      }
    }
    set net [$consumer getNet]
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 924 "scan_stitch: [$port getName] is already driven by [[$iterm getInst] getName]"
      }
    }
  }
  return $consumer
}

proc stitch_reconnect {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  if {$old eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$old getBTerms]]
  if {$loads == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set results    $::env(RESULTS_DIR)
set chain_file [file join $results scan_chains.txt]
set out [open $chain_file w]
puts $out "# scan_chains.txt : scan chain order, scan_in first"
puts $out "# Written by flow/scan_stitch.tcl. Each SDFH flop shifts its QN into the"
puts $out "# next SI, so every flop inverts the bit it passes on. A lockup latch"
puts $out "# (DLLx1, transparent while its clock is low) passes it unchanged."
puts $out "# Instance names are as in the Verilog netlist, without the escape."
puts $out "# chain\tposition\tinstance\tcell\tclock"

set lockups 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain   [lindex $chains $index]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 925 "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set previous_net   [stitch_input_net $block $in_port]
  set previous_root  ""
  set previous_inst  ""
  set position 0
  set wire     0
  foreach inst $chain {
    set root [dict get $flops $inst]

    # Lockup latch on the launching clock wherever the domain changes
    if {$previous_root ne "" && $root ne $previous_root} {
      regexp {_ASAP7_75t_(\w+)$} [[$previous_inst getMaster] getName] -> flavor
      set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavor]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $out "$index\t-\tscan_lockup_$index\t[$latch_master getName]\t$previous_root"
      incr lockups
    }

    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous_net
    puts $out "$index\t$position\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t$root"

    if {$previous_inst ne ""} {
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous_net  [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_inst $inst
    incr position
  }

  if {[dict exists $no_end $previous_inst]} {
    utl::error FLW 926 "scan_stitch: chain $index ends on [$previous_inst getName], which may not end a chain"
  }
  set output_pin [stitch_output_pin $out_port]
  stitch_reconnect $output_pin $previous_net

  lappend lengths $position
  puts [format "scan_stitch: chain %d  %5d flops  %6.0f um  scan_in\[%d\] -> scan_out\[%d\]" \
    $index $position [expr {$wire / double($dbu)}] $index $index]
}
close $out

# Provisional ties from scan_swap.tcl must all be gone
set leftover 0
dict for {inst root} $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr leftover
  }
}

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {100.0 * ($longest - $shortest) / $longest}]
set hclk_count 0
dict for {inst root} $flops {
  if {$root eq "hclk"} {
    incr hclk_count
  }
}
puts [format "scan_stitch: %d flops (clk %d, hclk %d) in %d chains, %d to %d (%.2f%%), %d lockup latches" \
  $total [expr {$total - $hclk_count}] $hclk_count $chain_count $shortest $longest $spread $lockups]
puts "scan_stitch: chain order written to $chain_file"
if {$leftover > 0} {
  utl::error FLW 927 "scan_stitch: $leftover scan flops still loop SI to QN"
}
if {$spread > 5.0} {
  utl::error FLW 928 "scan_stitch: chain lengths differ by more than 5%"
}
