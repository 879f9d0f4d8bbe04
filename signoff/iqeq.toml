# ============================================================================
# iqeq.toml : sign-off configuration of the iqeq block
# ============================================================================

include = "signoff/iqeq.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The signed-off layout is the ECO's (variant eco). The routed database
# ahead of it is judged with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/iqeq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/iqeq/$variant/6_final.odb"
gds   = "build/flow/results/asap7/iqeq/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iqeq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqeq_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/iqeq_sram_models.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/iqeq_sram_models.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/iqeq_sram_models.sv"]

# ----------------------------------------------------------------------------
# Power-up runs, beside the twelve of design.json
# ----------------------------------------------------------------------------

# Both resets at their minimum lengths from a random start, released core
# first, fabric first and together. The run names the order, and the bench
# fails when the case gives another one or the start is not random.
[[extra_bench]]
top      = "iqeq_tb"
files    = ["tb/iqeq_tb.sv"]
plusargs = [
  "+test=power_core +power_up=core +verilator+rand+reset+2 +verilator+seed+4",
  "+test=power_fabric +power_up=fabric +verilator+rand+reset+2 +verilator+seed+5",
  "+test=power_together +power_up=together +hclk_phase_ps=500 +verilator+rand+reset+2 +verilator+seed+6",
]

# Two runs of release 2.0's bench list, which the bench list holds no room
# for beside the two runs of the UPDATE_EN copy. They count for mutants and
# coverage, but gate-level simulation runs only the bench list.
[[extra_bench]]
top      = "iqeq_tb"
files    = ["tb/iqeq_tb.sv"]
plusargs = ["+test=convergence", "+test=dropout"]

# SAT_COUNT driven past 0xFFFF by 65,807 saturated pairs, which stops there
[[extra_bench]]
top      = "iqeq_tb"
files    = ["tb/iqeq_tb.sv"]
plusargs = ["+test=sat_stop"]

# Last bin of buffer group 254 accepted one to eight edges before the
# first edge that samples rst_n low, or ignored one edge after it
[[extra_bench]]
top      = "iqeq_tb"
files    = ["tb/iqeq_tb.sv"]
plusargs = ["+test=reset_last_bin"]

# MEM_CMD writes of word p and LAMBDA writes cut by a core reset, with word
# 0 and LAMBDA read back after the reset
[[extra_bench]]
top      = "iqeq_tb"
files    = ["tb/iqeq_tb.sv"]
plusargs = ["+test=reset_memory"]

# Bin -9 of group 254 sampled from edge a-8 to a+1 of a core reset
[[extra_bench]]
top   = "iqeq_reset_bin_tb"
files = ["tb/iqeq_reset_bin_tb.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each raw reset reaches only its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.u_fabric.request", "u_cdc.u_core.acknowledge", "u_cdc.u_core.reset_flag"]
reason = "request and acknowledge levels of the four-phase handshake, and the core's reset state for the fabric"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.u_fabric.request_addr", "u_cdc.u_fabric.request_write", "u_cdc.u_fabric.request_size", "u_cdc.u_fabric.request_wdata", "u_cdc.u_core.response_rdata", "u_cdc.u_core.response_error"]
reason = "handshake payload, held while the request or acknowledge is up and copied once its synchronized level rises"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave takes single transfers and decodes NONSEQ and SEQ alike from htrans[1]; burst, protection and lock carry nothing it uses"

[[allow]]
what   = "constant_output"
names  = ["eq_index[11]"]
reason = "a pair is named by its positive bin k, 0 to 2047, so the top bit of the 12-bit index is always 0"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "the DLLx1 lockup latch where a scan chain passes from hclk to clk registers"
