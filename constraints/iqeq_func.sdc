# =============================================================================
# iqeq_func.sdc : functional mode constraints
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks {clk hclk}]

# The flow sources this file again once the tree is built. Until then the
# clock pins get the 60 ps slew that the tree is built for, not that of the
# port driver across the whole unbuffered net.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition 60 [all_clocks]
}

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# Sign-off holds scan shift off. The flow reads this file with scan_en free,
# so that the shift paths into the scan flops get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drive, load and derates
# -----------------------------------------------------------------------------

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# FFT input
set_input_delay {*}$core_arrival -max 450 [get_ports fft_*]
set_input_delay {*}$core_arrival -min 0   [get_ports fft_*]

# Demapper output
set_output_delay {*}$core_arrival -max 400 [get_ports eq_*]
set_output_delay {*}$core_arrival -min 0   [get_ports eq_*]

# Scan ports
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay  {*}$core_arrival -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_arrival -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0            [get_ports scan_out*]

# In the flow scan_en is left free, yet it never changes in this mode, and in
# test it changes only between tester clock edges 10 ns apart (the shift
# mode). Its paths into the scan enables are therefore given ten core periods
# there, so that repair does not buffer a static net for 1 GHz. Sign-off holds
# scan_en by case analysis instead, so it never reads these exceptions.
if {![info exists ::env(SIGNOFF_MODE)]} {
    # Ten core periods for scan_en into clk registers
    set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
    # Hold back at the launch edge
    set_multicycle_path 9  -hold  -from [get_ports scan_en] -to [get_clocks clk]
    # The same ten periods into hclk registers, ahead of the crossing bound
    set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks hclk]
}

# Core reset
set_input_delay {*}$core_arrival -max 0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]

# rst_n is asynchronous and reaches only the first stage of its synchronizer.
# The bound keeps that stage near the pin, and hold has no meaning here.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Fabric clock interfaces
# -----------------------------------------------------------------------------

set fabric_arrival [at_mean_arrival hclk]

# AHB-Lite slave
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$fabric_arrival -max 2000 $ahb_inputs
set_input_delay  {*}$fabric_arrival -min 0    $ahb_inputs
set_output_delay {*}$fabric_arrival -max 2000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0    $ahb_outputs

# Fabric reset
set_input_delay {*}$fabric_arrival -max 2000 [get_ports hresetn]
set_input_delay {*}$fabric_arrival -min 0    [get_ports hresetn]

# hresetn is asynchronous and reaches only the first stage of its
# synchronizer. The bound allows 500 ps on the block beyond the AHB budget.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------

# clk and hclk are asynchronous. Every crossing goes through the four-phase
# handshake or a two-stage synchronizer, and the payload is held until the
# synchronized request or acknowledge is seen. One core period bounds the skew
# between payload and request, and hold has no meaning across the boundary.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The flow keeps the hold checks between the two clocks. Both clocks rise at
# zero here, so these are the same-edge checks of the shift mode, where one
# tester clock drives both ports, and hold repair then covers the crossing
# paths for that mode too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # No hold check from clk into the fabric's handshake registers
    set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
    # No hold check from hclk into the core's handshake registers
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}
