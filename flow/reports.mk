# =============================================================================
# reports.mk : unit picture and worst paths of the signed-off layout
# =============================================================================

# Uses ORFS, FLOW_WORK and ECO_RESULTS from flow.mk, which is included first.
REPORT_MODES   = func shift
REPORT_CORNERS = slow fast

# The reports read the ECO variant as it stands and never start a flow stage,
# so a missing database stops them with no rule to make it.
REPORT_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef

.PHONY: unit-image worst-paths worst-paths-record hold-census clock-targets

unit-image: $(REPORT_INPUTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQEQ_REPO)/flow/unit_image.tcl RUN_LOG_NAME_STEM=8_unit_image \
		IQEQ_IMAGE_DB=6_final.odb IQEQ_IMAGE=$(FLOW_WORK)/iqeq_units.png OR_ARGS=-gui

# Each mode and corner is timed in a session of its own.
worst-paths: $(REPORT_INPUTS)
	@for mode in $(REPORT_MODES); do \
		for corner in $(REPORT_CORNERS); do \
			$(ORFS) FLOW_VARIANT=eco CORNERS=$$corner run RUN_SCRIPT=$(IQEQ_REPO)/flow/worst_paths.tcl \
				RUN_LOG_NAME_STEM=8_worst_paths_$${mode}_$$corner IQEQ_MODE=$$mode \
				IQEQ_PATHS_REPORT=$(FLOW_WORK)/worst_paths_$${mode}_$$corner.rpt || exit 1; \
		done; \
	done

# Excerpts of the worst-path reports as a run record, RUN naming the run
worst-paths-record:
	@test -n "$(RUN)" || { echo "worst-paths-record: give RUN, for example RUN=15"; exit 1; }
	python3 $(IQEQ_REPO)/flow/worst_paths_record.py $(FLOW_WORK) $(RUN) > $(IQEQ_REPO)/runs/r$(RUN)_worst_paths.rst

# Hold buffers of the final layout by the paths they serve
hold-census: $(REPORT_INPUTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQEQ_REPO)/flow/hold_census.tcl RUN_LOG_NAME_STEM=8_hold_census \
		IQEQ_CENSUS_DB=$(ECO_RESULTS)/6_final.odb IQEQ_CENSUS_SPEF=$(ECO_RESULTS)/6_final.spef \
		IQEQ_CENSUS_REPORT=$(FLOW_WORK)/hold_census.rpt

# SRAM clock offsets and port-register skew, one corner per session
clock-targets: $(REPORT_INPUTS)
	@for corner in $(REPORT_CORNERS); do \
		$(ORFS) FLOW_VARIANT=eco CORNERS=$$corner run RUN_SCRIPT=$(IQEQ_REPO)/flow/clock_targets.tcl \
			RUN_LOG_NAME_STEM=8_clock_targets_$$corner \
			IQEQ_TARGETS_REPORT=$(FLOW_WORK)/clock_targets_$$corner.rpt || exit 1; \
	done
