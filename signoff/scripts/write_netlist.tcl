# ============================================================================
# write_netlist.tcl : Verilog netlist of a database without physical cells
# ============================================================================

read_db $::env(NETLIST_DB)

# Cells with no signal pin (taps, fill, decap) have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
