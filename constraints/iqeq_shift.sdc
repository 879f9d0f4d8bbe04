# =============================================================================
# iqeq_shift.sdc : scan shift mode constraints
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives both clock ports in phase, so clk and hclk are timed as
# synchronous in this mode.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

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

# Sign-off holds scan shift on. A flow that reads this file leaves scan_en
# free, because an ICG with its test enable held passes no edge in OpenSTA.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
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
# Core clock ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set core_budget  [expr {0.4 * [get_property [get_clocks clk] period]}]

set core_inputs  [get_ports {fft_* scan_en scan_in* rst_n}]
set core_outputs [get_ports {eq_* scan_out*}]
set_input_delay  {*}$core_arrival -max $core_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0            $core_inputs
set_output_delay {*}$core_arrival -max $core_budget $core_outputs
set_output_delay {*}$core_arrival -min 0            $core_outputs

# rst_n is asynchronous and reaches only the first stage of its synchronizer.
# The bound allows 500 ps on the block beyond the port budget, and hold has no
# meaning here.
set_max_delay [expr {$core_budget + 500}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Fabric clock ports
# -----------------------------------------------------------------------------

set fabric_arrival [at_mean_arrival hclk]
set fabric_budget  [expr {0.4 * [get_property [get_clocks hclk] period]}]

set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$fabric_arrival -max $fabric_budget $ahb_inputs
set_input_delay  {*}$fabric_arrival -min 0              $ahb_inputs
set_output_delay {*}$fabric_arrival -max $fabric_budget $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0              $ahb_outputs

# hresetn is asynchronous and reaches only the first stage of its
# synchronizer. The bound allows 500 ps on the block beyond the port budget.
set_max_delay [expr {$fabric_budget + 500}] -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
