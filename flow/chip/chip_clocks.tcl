# =============================================================================
# chip_clocks.tcl : the chip's clocks and derates, as the block is signed off
# =============================================================================

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks {clk hclk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
