# =============================================================================
# cts.tcl : clock wire model and SRAM clocks held out of the tree
# =============================================================================

source [file join [file dirname [info script]] lookup.tcl]

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 to M7.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on a macro branch of their own with an
# insertion delay of its choosing. Their clock pins leave clk here and are
# joined to the built tree early by a set amount, after the tree.
set ::iqeq_sram_clock {}
dict for {wrapper inst} [iqeq_sram_macros] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "[$inst getName]/clk is not on clk"
    }
    dict set ::iqeq_sram_clock [$inst getName] [$net getName]
    $iterm disconnect
}
puts "cts: [dict size $::iqeq_sram_clock] SRAM clock pins held out of the tree"
