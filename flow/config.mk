# =============================================================================
# config.mk : ORFS settings for iqeq on ASAP7
# =============================================================================

IQEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
IQEQ_FLOW := $(IQEQ_ROOT)/flow

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME        = iqeq
export DESIGN_NICKNAME    = iqeq
export PLATFORM           = asap7

export VERILOG_FILES     ?= $(sort $(wildcard $(IQEQ_ROOT)/rtl/*.sv))
# One update engine: the first synthesis gave 164,611 cells with two engines
# and 91,017 with one, which is nearer the planned 50,000. NUM_ENGINES on
# make's command line overrides it.
NUM_ENGINES ?= 1
export VERILOG_TOP_PARAMS = NUM_ENGINES $(NUM_ENGINES)
export SDC_FILE           = $(IQEQ_ROOT)/constraints/iqeq_func.sdc

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

IQEQ_MACROS = fakeram7_2048x39 fakeram7_256x256 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach macro,$(IQEQ_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(IQEQ_MACROS),$(LIB_DIR)/$(macro).lib)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT only. With SLVT offered as well, ABC mapped 39.3% of the cells to SLVT
# (run R3), above the specification's 35%; with LVT alone the placed design
# came within 34 ps of the period (run R4).
export ASAP7_USE_VT = LVT

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants cross the kept module boundaries (operand_negate held at 0, the
# multipliers' constant low bits), so that the gates they reach fold away.
# In run R9 a tie cell and an inverter behind a port drove up to 144 gates.
export SYNTH_OPT_HIER          = 1

# Generic adders with -noabc map faster than the platform's FA and HA cells.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(IQEQ_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(IQEQ_FLOW)/keepout.tcl
export POST_FLOORPLAN_TCL  = $(wildcard $(IQEQ_FLOW)/scan_swap.tcl)

export IQEQ_UTILIZATION    = 0.54
export IQEQ_ASPECT         = 1.2
export IQEQ_CORE_MARGIN    = 2.16
export IQEQ_KEEPOUT        = 40

# -----------------------------------------------------------------------------
# Macros, pins and power grid
# -----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL  = $(IQEQ_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(IQEQ_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16

export PDN_TCL = $(IQEQ_FLOW)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL  = $(IQEQ_FLOW)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(IQEQ_FLOW)/place_post.tcl
export POST_RESIZE_TCL       = $(IQEQ_FLOW)/resize_post.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export PRE_CTS_TCL  = $(IQEQ_FLOW)/cts.tcl
export POST_CTS_TCL = $(IQEQ_FLOW)/post_cts.tcl

# SDC_FILE is unset by the time POST_CTS_TCL runs.
export IQEQ_SDC := $(SDC_FILE)

# The tree builder levels the four gated branches with the free tree by
# delay buffers ahead of each gate. With its own root rule, repair after the
# tree stops with ODB-0445, so the trunk rule is assigned by POST_CTS_TCL
# once repair is done.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

# Each SRAM's clock leads its slice registers by a window set at the corner
# where its input hold is checked, FF; at SS the lead is about 1.65 times as
# long, and the SRAM input setup is checked there at that lead.
export IQEQ_SRAM_EARLY_CORNER = fast
export IQEQ_SRAM_EARLY_MIN    = 45
export IQEQ_SRAM_EARLY_MAX    = 55
export IQEQ_PORT_SKEW      = 30

# Port budgets count from the built tree, so repair waits for POST_CTS_TCL.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 10
# Repair that removes buffers took the port buffers off scan_in[0] and
# scan_out[2] in run R6, and every switching port needs one.
export SKIP_BUFFER_REMOVAL    = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(IQEQ_FLOW)/route.tcl
# Checked on the saved routing, so that a failed check keeps the routed database.
export PRE_FILLCELL_TCL      = $(IQEQ_FLOW)/route_check.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Filler only: decap placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(IQEQ_FLOW)/final.tcl
export POST_FINAL_REPORT_TCL = $(IQEQ_FLOW)/final_report.tcl
