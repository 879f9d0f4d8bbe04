# =============================================================================
# eco2_route_drt.tcl : global and detailed route of the changed nets
# =============================================================================

set work $::env(ECO2_ROUTE_WORK)

# Every other net in this DEF is special, so that the routers see its wires
# as fixed shapes and route only the changed nets. The cell LEFs are the work
# folder's copies, whose signal pins have one M1 shape each.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef [file join $work [file tail $lef]]
}
read_def [file join $work held.def]

set_thread_count $::env(ECO2_ROUTE_THREADS)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# With the stock access points, the new TIEHI output (revision bit 0) had
# only one via site, under a held wire, and a short stayed through every
# stubborn-tile pass. Eight points a pin gave it another. Vias in M1 pins keep
# each new VIA12 enclosure inside the box of its pin, which the cell LEF
# copies make the pin's own bar.
detailed_route \
    -output_drc [file join $work route_drc.rpt] \
    -min_access_points 8 \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 \
    -verbose 1

write_db [file join $work routed.odb]
