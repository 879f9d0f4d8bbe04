# =============================================================================
# flow.mk : ORFS stages of iqeq, synthesis to final and sign-off
# =============================================================================

IQEQ_REPO  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK  ?= $(IQEQ_REPO)/build/flow
FLOW_CORES ?= 8

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/iqeq/base
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/iqeq/eco
VIEWS_DIR    = $(IQEQ_REPO)/build/views
FLOW_STAMPS  = $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN instead. The scan
# lockup latches are DLLx1, and repair upsized one to DLLx3 in run R7, so the
# larger latches are barred.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DLLx2_ASAP7* DLLx3_ASAP7*

# The flow's own targets run one at a time, also under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(IQEQ_REPO)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

FLOW_SETTINGS = $(IQEQ_REPO)/flow/config.mk

SYNTH_INPUTS = $(wildcard $(IQEQ_REPO)/rtl/*.sv) \
	$(IQEQ_REPO)/constraints/iqeq_func.sdc \
	$(FLOW_SETTINGS)

FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
	$(addprefix $(IQEQ_REPO)/flow/,floorplan.tcl keepout.tcl lookup.tcl spare_lookup.tcl macros.tcl pins.tcl pdn.tcl) \
	$(wildcard $(IQEQ_REPO)/flow/scan_*.tcl) \
	$(FLOW_SETTINGS)

PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	$(addprefix $(IQEQ_REPO)/flow/,place_pre.tcl spares.tcl revision.tcl spare_lookup.tcl place_post.tcl resize_post.tcl) \
	$(wildcard $(IQEQ_REPO)/flow/bitslice*.tcl $(IQEQ_REPO)/flow/scan_*.tcl) \
	$(FLOW_SETTINGS)

CHECK_INPUTS = $(FLOW_RESULTS)/3_4_place_resized.odb \
	$(IQEQ_REPO)/constraints/iqeq_func.sdc \
	$(addprefix $(IQEQ_REPO)/flow/,lookup.tcl place_check.tcl) \
	$(FLOW_SETTINGS)

PLACE_REPORT_INPUTS = $(FLOW_RESULTS)/3_4_place_resized.odb \
	$(IQEQ_REPO)/constraints/iqeq_func.sdc \
	$(addprefix $(IQEQ_REPO)/flow/,lookup.tcl place_timing.tcl layout_image.tcl) \
	$(FLOW_SETTINGS)

CTS_INPUTS = $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	$(FLOW_RESULTS)/bitslice_sites.tsv \
	$(IQEQ_REPO)/constraints/iqeq_func.sdc \
	$(addprefix $(IQEQ_REPO)/flow/,lookup.tcl spare_lookup.tcl cts.tcl post_cts.tcl stage_report.tcl) \
	$(FLOW_SETTINGS)

ROUTE_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
	$(FLOW_RESULTS)/bitslice_sites.tsv \
	$(addprefix $(IQEQ_REPO)/flow/,route.tcl route_check.tcl spare_lookup.tcl stage_report.tcl) \
	$(FLOW_SETTINGS)

FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	$(FLOW_RESULTS)/bitslice_sites.tsv \
	$(addprefix $(IQEQ_REPO)/flow/,final.tcl final_report.tcl spare_lookup.tcl stage_report.tcl) \
	$(FLOW_SETTINGS)

ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	$(FLOW_RESULTS)/bitslice_sites.tsv $(FLOW_RESULTS)/scan_chains.txt \
	$(addprefix $(IQEQ_REPO)/flow/,eco.tcl trim.tcl route_check.tcl final.tcl final_report.tcl spare_lookup.tcl stage_report.tcl) \
	$(FLOW_SETTINGS)

VIEWS_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds \
	$(addprefix $(IQEQ_REPO)/flow/,views.tcl abstract.tcl lookup.tcl layout_image.tcl spare_map.tcl spare_lookup.tcl) \
	$(IQEQ_REPO)/constraints/iqeq_func.sdc $(IQEQ_REPO)/constraints/iqeq_shift.sdc \
	$(FLOW_SETTINGS)

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs, tool versions included,
# differs from the one stored after its last successful run. ORFS's own rules
# go by file dates, so only its do- targets are called.
flow_hash = { for file in $(sort $(1)); do basename $$file; cat $$file; done; $(2); } | sha256sum | cut -c1-64

define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$($(call flow_hash,$(2),$(3))) || exit 1; \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "flow: $(1) is up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1); \
		$(5) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

# Tool versions and the command-line settings (NUM_ENGINES too, when given)
# join the hash.
FLOW_OPTIONS     = echo '$(FLOW_DONT_USE) $(FLOW_CORES) $(NUM_ENGINES)'
YOSYS_VERSION    = yosys -V; $(FLOW_OPTIONS)
OPENROAD_VERSION = openroad -version; $(FLOW_OPTIONS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

SYNTH_RUN     = $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
FLOORPLAN_RUN = $(ORFS) do-floorplan
# Global placement ends with the resizer's repair of slew, capacitance and
# fanout (3_4), whose database is the placed design that the checks read.
PLACE_RUN     = $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

# Detailed placement opens the clock tree stage, since global placement ends
# at the resizer. The tree's repair runs in POST_CTS_TCL.
CTS_RUN   = $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
ROUTE_RUN = $(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_RUN = $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The ECO starts from a copy of the final database in a flow variant of its
# own, and the variant's final report and GDS follow it. Its results are the
# signed-off database. It reads the constraints of the floorplan, without the
# tree's reference registers, and sets them again on the routed wires.
ECO_RUN = \
	mkdir -p $(ECO_RESULTS) && \
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_start.odb && \
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(ECO_RESULTS)/6_0_eco_start.sdc && \
	cp $(FLOW_RESULTS)/bitslice_sites.tsv $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/ && \
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQEQ_REPO)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	$(ECO_TRIM_RUN) && \
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# A setup repair on the ECO's extracted wires follows it, with every other
# guide held.
ECO_TRIM_RUN = \
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_trim_start.odb && \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_trim_start.sdc && \
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQEQ_REPO)/flow/trim.tcl RUN_LOG_NAME_STEM=6_0_trim

# Each timing model is written in a session of its own corner.
VIEWS_RUN = \
	mkdir -p $(VIEWS_DIR) && \
	$(ORFS) FLOW_VARIANT=eco CORNERS=slow run RUN_SCRIPT=$(IQEQ_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow \
		IQEQ_VIEW=slow IQEQ_VIEWS_DIR=$(VIEWS_DIR) && \
	$(ORFS) FLOW_VARIANT=eco CORNERS=fast run RUN_SCRIPT=$(IQEQ_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast \
		IQEQ_VIEW=fast IQEQ_VIEWS_DIR=$(VIEWS_DIR) && \
	$(ORFS) FLOW_VARIANT=eco CORNERS=slow run RUN_SCRIPT=$(IQEQ_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift \
		IQEQ_VIEW=shift IQEQ_VIEWS_DIR=$(VIEWS_DIR) && \
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQEQ_REPO)/flow/layout_image.tcl RUN_LOG_NAME_STEM=7_views_image \
		IQEQ_IMAGE_DB=6_final.odb IQEQ_IMAGE=$(VIEWS_DIR)/iqeq.png OR_ARGS=-gui && \
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQEQ_REPO)/flow/spare_map.tcl RUN_LOG_NAME_STEM=7_views_spares \
		IQEQ_SPARE_MAP=$(VIEWS_DIR)/iqeq_spares.tsv && \
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/iqeq.gds && \
	cp $(ECO_RESULTS)/6_final.v $(VIEWS_DIR)/iqeq.v && \
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS_DIR)/iqeq.spef

# Fails on an unconstrained endpoint, a constraint or exception that matches
# nothing, an illegal macro or a supply pin off the grid.
CHECK_RUN = \
	$(ORFS) run RUN_SCRIPT=$(IQEQ_REPO)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_9_place_check \
		IQEQ_CHECK_REPORT=$(FLOW_WORK)/place_check.rpt

# Slow-corner timing and the picture of the placed design, which follow only
# a clean check. CI leaves them out, since no check reads them.
PLACE_REPORT_RUN = \
	$(ORFS) run RUN_SCRIPT=$(IQEQ_REPO)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_9_place_timing \
		IQEQ_TIMING_REPORT=$(FLOW_WORK)/place_timing.rpt && \
	$(ORFS) run RUN_SCRIPT=$(IQEQ_REPO)/flow/layout_image.tcl RUN_LOG_NAME_STEM=3_9_place_image \
		IQEQ_IMAGE=$(FLOW_WORK)/iqeq_place.png OR_ARGS=-gui

.PHONY: flow place flow-synth flow-floorplan flow-place flow-check flow-place-report flow-clean \
	flow-cts flow-route flow-final flow-eco views views-release signoff

flow: flow-place-report
place: flow

flow-synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(YOSYS_VERSION),$(FLOW_RESULTS)/1_synth.odb,$(SYNTH_RUN))

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(OPENROAD_VERSION),$(FLOW_RESULTS)/2_floorplan.odb,$(FLOORPLAN_RUN))

flow-place: flow-floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(OPENROAD_VERSION),$(FLOW_RESULTS)/3_4_place_resized.odb,$(PLACE_RUN))

flow-check: flow-place
	$(call flow_stage,check,$(CHECK_INPUTS),$(OPENROAD_VERSION),$(FLOW_WORK)/place_check.rpt,$(CHECK_RUN))

flow-place-report: flow-check
	$(call flow_stage,place-report,$(PLACE_REPORT_INPUTS),$(OPENROAD_VERSION),$(FLOW_WORK)/place_timing.rpt,$(PLACE_REPORT_RUN))

flow-cts: flow-place-report
	$(call flow_stage,cts,$(CTS_INPUTS),$(OPENROAD_VERSION),$(FLOW_RESULTS)/4_cts.odb,$(CTS_RUN))

flow-route: flow-cts
	$(call flow_stage,route,$(ROUTE_INPUTS),$(OPENROAD_VERSION),$(FLOW_RESULTS)/5_route.odb,$(ROUTE_RUN))

flow-final: flow-route
	$(call flow_stage,final,$(FINAL_INPUTS),$(OPENROAD_VERSION) && klayout -v,$(FLOW_RESULTS)/6_final.gds,$(FINAL_RUN))

flow-eco: flow-final
	$(call flow_stage,eco,$(ECO_INPUTS),$(OPENROAD_VERSION) && klayout -v,$(ECO_RESULTS)/6_final.gds,$(ECO_RUN))

views: views-release

views-release: flow-eco
	$(call flow_stage,views,$(VIEWS_INPUTS),$(OPENROAD_VERSION),$(VIEWS_DIR)/iqeq_ff.lib,$(VIEWS_RUN))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The project's own checks (scan flush, four-state reset simulation, targets
# that signoff does not measure) each run as one command from the root. The
# reset simulation takes the hand-off netlist beside the RTL.
SIGNOFF         ?= signoff
SIGNOFF_SCRIPTS ?= $(sort $(wildcard $(IQEQ_REPO)/signoff/scripts/*.sh))
SIGNOFF_JOBS    ?= $(FLOW_CORES)
# --record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS    ?=

# The scripts run whatever the verdict, and a target fails if signoff or any
# script does.
.PHONY: release

signoff: views-release
	@cd $(IQEQ_REPO) && status=0; \
	$(SIGNOFF) run signoff/iqeq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
		echo "signoff: $$script"; \
		XCHECK_NETLIST=$(VIEWS_DIR)/iqeq.v $$script || status=1; \
	done; \
	exit $$status

# The release bar, once make signoff has passed
release:
	cd $(IQEQ_REPO) && $(SIGNOFF) run signoff/iqeq.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release

flow-clean:
	rm -rf $(FLOW_WORK)
