# =============================================================================
# eco1_netlist.tcl : flat database of a synthesized netlist
# =============================================================================

# Cells come from LEF alone, since only the connections are read.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

read_verilog $::env(IQEQ_NETLIST)
link_design $::env(DESIGN_NAME)
write_db $::env(IQEQ_NETLIST_DB)
