# =============================================================================
# eco2.mk : ECO 2 (release 2.1), metal only, on release 2.0
# =============================================================================

ECO2_SOURCE  = $(IQEQ_REPO)/build/eco2/src
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/iqeq/eco2
ECO2_REPORTS = $(FLOW_WORK)/reports/asap7/iqeq/eco2
ECO2_PATCHES = $(addprefix $(IQEQ_REPO)/eco/,rtl.patch model.patch bench.patch)

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

ECO2_SOURCE_INPUTS = $(wildcard $(IQEQ_REPO)/rtl/*.sv $(IQEQ_REPO)/model/*.py $(IQEQ_REPO)/tb/*.sv) \
	$(IQEQ_REPO)/design.json $(ECO2_PATCHES)

ECO2_SYNTH_INPUTS = $(wildcard $(IQEQ_REPO)/rtl/*.sv) $(IQEQ_REPO)/eco/rtl.patch \
	$(IQEQ_REPO)/constraints/iqeq_func.sdc \
	$(FLOW_SETTINGS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# The patches go onto a copy of release 2.0's sources, never onto rtl/,
# model/ or tb/, and the copy's cases come from its own model.
ECO2_SOURCE_RUN = \
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE) && \
	cp -a $(IQEQ_REPO)/rtl $(IQEQ_REPO)/model $(IQEQ_REPO)/tb $(IQEQ_REPO)/tests $(IQEQ_REPO)/design.json $(ECO2_SOURCE)/ && \
	for patch in $(ECO2_PATCHES); do \
		patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done && \
	cd $(ECO2_SOURCE) && $(PYTHON) model/gen_cases.py && $(PYTHON) tb/iqeq_power_cases.py

# The released synthesis script and settings, on the patched RTL. Its netlist
# is the reference of equivalence for release 2.1.
ECO2_SYNTH_RUN = \
	$(ORFS) FLOW_VARIANT=eco2 VERILOG_FILES="$$(LC_ALL=C ls $(ECO2_SOURCE)/rtl/*.sv | tr '\n' ' ')" \
		do-yosys-canonicalize do-yosys do-1_synth

ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2

.PHONY: eco2-source eco2-synth

eco2-source:
	$(call flow_stage,eco2_source,$(ECO2_SOURCE_INPUTS),patch --version; $(PYTHON) --version,$(ECO2_SOURCE)/tests/cases/workload.exp,$(ECO2_SOURCE_RUN))

eco2-synth: eco2-source
	$(call flow_stage,eco2_synth,$(ECO2_SYNTH_INPUTS),$(YOSYS_VERSION),$(ECO2_RESULTS)/1_2_yosys.v,$(ECO2_SYNTH_RUN))

# -----------------------------------------------------------------------------
# Metal change on release 2.0's final database
# -----------------------------------------------------------------------------

ECO2_VIEWS = $(IQEQ_REPO)/build/views_eco2

# Revision that the patch table sets, given to the spare check and the
# four-state reset simulation
ECO2_REVISION = 0x03
ECO2_ID       = 49510003

ECO2_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/scan_chains.txt \
	$(ECO_RESULTS)/bitslice_sites.tsv \
	$(IQEQ_REPO)/eco/connections.tsv \
	$(addprefix $(IQEQ_REPO)/flow/,eco2_apply.tcl final_report.tcl stage_report.tcl) \
	$(wildcard $(IQEQ_REPO)/flow/eco2_route*) \
	$(FLOW_SETTINGS)

ECO2_VIEWS_INPUTS = $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.spef $(ECO2_RESULTS)/6_final.gds \
	$(ECO2_RESULTS)/6_0_eco2_apply.rpt $(VIEWS_DIR)/iqeq.lef \
	$(addprefix $(IQEQ_REPO)/flow/,views.tcl abstract.tcl lookup.tcl eco2_image.tcl spare_map.tcl spare_lookup.tcl) \
	$(IQEQ_REPO)/constraints/iqeq_func.sdc $(IQEQ_REPO)/constraints/iqeq_shift.sdc \
	$(IQEQ_REPO)/eco/connections.tsv \
	$(FLOW_SETTINGS)

# The table's connections first, on a copy of the start database, then the
# changed nets routed with every other wire held, then the variant's own
# final report and GDS.
ECO2_RUN = \
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) && \
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_eco2_start.odb && \
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_eco2_start.sdc && \
	cp $(ECO_RESULTS)/bitslice_sites.tsv $(ECO2_RESULTS)/ && \
	$(ECO2_ORFS) run RUN_SCRIPT=$(IQEQ_REPO)/flow/eco2_apply.tcl RUN_LOG_NAME_STEM=6_0_eco2_apply \
		ECO2_START_DB=$(ECO2_RESULTS)/6_0_eco2_start.odb ECO2_TABLE=$(IQEQ_REPO)/eco/connections.tsv \
		ECO2_CHAINS_IN=$(ECO_RESULTS)/scan_chains.txt ECO2_CHAINS_OUT=$(ECO2_RESULTS)/scan_chains.txt \
		ECO2_OUTPUT_DB=$(ECO2_RESULTS)/6_0_eco2_connected.odb ECO2_CHANGED_NETS=$(ECO2_RESULTS)/eco2_changed_nets.txt \
		ECO2_REPORT=$(ECO2_RESULTS)/6_0_eco2_apply.rpt && \
	$(ECO2_ORFS) run RUN_SCRIPT=$(IQEQ_REPO)/flow/eco2_route.tcl RUN_LOG_NAME_STEM=6_0_eco2_route \
		ECO2_ROUTE_START=$(ECO2_RESULTS)/6_0_eco2_start.odb ECO2_ROUTE_INPUT=$(ECO2_RESULTS)/6_0_eco2_connected.odb \
		ECO2_ROUTE_NETS=$(ECO2_RESULTS)/eco2_changed_nets.txt ECO2_ROUTE_WORK=$(ECO2_RESULTS)/route \
		ECO2_ROUTE_OUTPUT=$(ECO2_RESULTS)/6_1_fill.odb ECO2_ROUTE_REPORT=$(ECO2_REPORTS)/6_0_eco2_route.rpt \
		ECO2_ROUTE_THREADS=$(FLOW_CORES) && \
	cp $(ECO2_RESULTS)/6_0_eco2_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc && \
	cp $(ECO2_RESULTS)/6_0_eco2_start.sdc $(ECO2_RESULTS)/5_route.sdc && \
	$(ECO2_ORFS) do-6_final.sdc do-6_report do-gds

# Each timing model is written in a session of its own corner. The LEF of
# release 2.1 must equal release 2.0's, since the chip places 2.1 from it.
ECO2_VIEWS_RUN = \
	mkdir -p $(ECO2_VIEWS) && \
	$(ECO2_ORFS) CORNERS=slow run RUN_SCRIPT=$(IQEQ_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow \
		IQEQ_VIEW=slow IQEQ_VIEWS_DIR=$(ECO2_VIEWS) && \
	$(ECO2_ORFS) CORNERS=fast run RUN_SCRIPT=$(IQEQ_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast \
		IQEQ_VIEW=fast IQEQ_VIEWS_DIR=$(ECO2_VIEWS) && \
	$(ECO2_ORFS) CORNERS=slow run RUN_SCRIPT=$(IQEQ_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift \
		IQEQ_VIEW=shift IQEQ_VIEWS_DIR=$(ECO2_VIEWS) && \
	$(ECO2_ORFS) run RUN_SCRIPT=$(IQEQ_REPO)/flow/eco2_image.tcl RUN_LOG_NAME_STEM=7_views_image \
		IQEQ_IMAGE=$(ECO2_VIEWS)/iqeq.png ECO2_APPLY_REPORT=$(ECO2_RESULTS)/6_0_eco2_apply.rpt OR_ARGS=-gui && \
	$(ECO2_ORFS) run RUN_SCRIPT=$(IQEQ_REPO)/flow/spare_map.tcl RUN_LOG_NAME_STEM=7_views_spares \
		IQEQ_SPARE_MAP=$(ECO2_VIEWS)/iqeq_spares.tsv SPARE_TABLE=$(IQEQ_REPO)/eco/connections.tsv && \
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_VIEWS)/iqeq.gds && \
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_VIEWS)/iqeq.v && \
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_VIEWS)/iqeq.spef && \
	{ cmp $(VIEWS_DIR)/iqeq.lef $(ECO2_VIEWS)/iqeq.lef || { echo "eco2-views: the LEF of release 2.1 differs from release 2.0's"; exit 1; }; }

.PHONY: eco2 eco2-views eco2-taps

eco2: flow-eco eco2-synth
	$(call flow_stage,eco2,$(ECO2_INPUTS),$(OPENROAD_VERSION) && klayout -v,$(ECO2_RESULTS)/6_final.gds,$(ECO2_RUN))

eco2-views: eco2 views-release
	$(call flow_stage,eco2_views,$(ECO2_VIEWS_INPUTS),$(OPENROAD_VERSION),$(ECO2_VIEWS)/iqeq_ff.lib,$(ECO2_VIEWS_RUN))

# make views writes both releases' views
views: eco2-views

# -----------------------------------------------------------------------------
# Kept paths on the changed nets, release 2.0 against 2.1
# -----------------------------------------------------------------------------

# One session for each release, mode and corner, with the extracted wires of
# each release. The nets are the changed nets of the patch table.
ECO2_TAPS_MODES   = func shift
ECO2_TAPS_CORNERS = slow fast

eco2-taps: eco2
	@status=0; for mode in $(ECO2_TAPS_MODES); do for corner in $(ECO2_TAPS_CORNERS); do \
		pids=""; \
		for release in eco eco2; do \
			$(ORFS) FLOW_VARIANT=eco2 CORNERS=$$corner run RUN_SCRIPT=$(IQEQ_REPO)/flow/eco2_taps.tcl \
				RUN_LOG_NAME_STEM=8_taps_$${release}_$${mode}_$$corner IQEQ_MODE=$$mode \
				IQEQ_TAPS_DB=$(FLOW_WORK)/results/asap7/iqeq/$$release/6_final.odb \
				IQEQ_TAPS_PARASITICS=$(FLOW_WORK)/results/asap7/iqeq/$$release/6_final.spef \
				IQEQ_TAPS_NETS=$(ECO2_RESULTS)/eco2_changed_nets.txt \
				IQEQ_TAPS_REPORT=$(ECO2_REPORTS)/8_taps_$${release}_$${mode}_$$corner.rpt >/dev/null & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; done; \
	cat $(ECO2_REPORTS)/8_taps_*.rpt; exit $$status

# -----------------------------------------------------------------------------
# The project's own sign-off scripts on release 2.1
# -----------------------------------------------------------------------------

ECO2_SCRIPT_ENV = SCAN_VARIANT=eco2 SCAN_WORK=build/scan_flush_eco2 \
	XCHECK_RTL=build/eco2/src/rtl XCHECK_WORK=build/reset_xcheck_eco2 XCHECK_ID=$(ECO2_ID) \
	LAYOUT_VARIANT=eco2 \
	XCHECK_NETLIST=$(ECO2_RESULTS)/6_final.v \
	SPARE_DB=$(ECO2_RESULTS)/6_final.odb SPARE_TABLE=$(IQEQ_REPO)/eco/connections.tsv SPARE_REVISION=$(ECO2_REVISION) \
	SPARE_WORK=build/spare_check_eco2

# Layout XOR of every layer below V1, release 2.0 against 2.1. It stands in
# for the frozen check's M1 item, which counts each VIA12 as a change of M1.
ECO2_PYTHON     ?= $(or $(PYTHON_EXE),python3)
ECO2_LAYERS_RUN = $(ECO2_PYTHON) $(IQEQ_REPO)/flow/eco2_layers.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	$(ECO_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds

.PHONY: eco2-layers

eco2-layers: eco2
	$(ECO2_LAYERS_RUN)
