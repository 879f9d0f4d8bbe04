# =============================================================================
# reports.mk : unit picture and worst paths of the signed-off layout
# =============================================================================

# Uses ORFS, FLOW_WORK and ECO_RESULTS from flow.mk, which is included first.
REPORT_MODES   = func shift
REPORT_CORNERS = slow fast

# The reports read the ECO variant as it stands and never start a flow stage,
# so a missing database stops them with no rule to make it.
REPORT_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef

.PHONY: unit-image worst-paths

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
