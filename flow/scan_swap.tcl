# ============================================================================
# scan_swap.tcl : replace every flop with its scan twin
# ============================================================================

source [file join [file dirname [info script]] spare_lookup.tcl]

# Clock root of a clock pin
# Follows the clock back through buffers, inverters and clock gates to the
# port that drives it, and returns the port name, or an empty string.
proc scan_clock_root {iterm} {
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
    set cell [$driver getInst]
    set inputs {}
    foreach pin [$cell getITerms] {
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

set db    [ord::get_db]
set block [ord::get_db_block]

if {[$db hasHierarchy]} {
  utl::error FLW 801 "scan_swap: hierarchical database, the swap expects a flat netlist"
}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 802 "scan_swap: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# Swap DFFHQN for SDFH of the same drive
# SI takes the flop's own QN until scan_stitch.tcl links the chains. A shared
# tie net would pull every flop together in global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 803 "scan_swap: no scan twin for $master_name ([$inst getName])"
  }

  set name        [$inst getName]
  set module      [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  set qn_net [[$scan_inst findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    utl::error FLW 804 "scan_swap: $name has no QN net"
  }
  [$scan_inst findITerm SI] connect $qn_net
  incr swapped
}

# Remaining sequential cells
# Clock gates stay, every other sequential cell must now be a scan flop.
set domain_count [dict create]
set sync_count   0
set bad          0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match ICG* $master_name] || [iqeq_is_spare $inst]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    utl::warn FLW 805 "scan_swap: [$inst getName] ($master_name) is not a scan flop"
    incr bad
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root ni {clk hclk}} {
    utl::warn FLW 806 "scan_swap: [$inst getName] is clocked from '$root', not clk or hclk"
    incr bad
  }
  dict incr domain_count $root
  if {[regexp {(^|[./])stage1([$_./\\\[]|$)} [$inst getName]]} {
    incr sync_count
  }
}

# Synchronizers stay scan flops. Their first stages are recognized by name
# again in scan_stitch.tcl, which never ends a chain on one.
puts "scan_swap: swapped $swapped flops"
foreach root [lsort [dict keys $domain_count]] {
  puts [format "scan_swap: domain %-6s %6d scan flops" $root [dict get $domain_count $root]]
}
puts "scan_swap: synchronizer first stages $sync_count"

if {$bad > 0} {
  utl::error FLW 807 "scan_swap: $bad sequential cells cannot be scanned or have no clock port"
}
if {$sync_count == 0} {
  utl::error FLW 808 "scan_swap: no synchronizer first stage found by name"
}
