# =============================================================================
# chip.mk : two-instance check of the hand-off views
# =============================================================================

CHIP_REPO     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHIP_FLOW     := $(CHIP_REPO)/flow/chip

CHIP_VARIANT  = eco
CHIP_VIEWS    ?= $(CHIP_REPO)/build/views
CHIP_DIR      ?= $(CHIP_REPO)/build/chip
CHIP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHIP_THREADS  ?= 3
CHIP_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# Signed-off database whose port timing the models are held against
CHIP_BLOCK_DB   ?= $(CHIP_REPO)/build/flow/results/asap7/iqeq/$(CHIP_VARIANT)/6_final.odb
CHIP_BLOCK_SPEF ?= $(basename $(CHIP_BLOCK_DB)).spef

CHIP_ENV = CHIP_VIEWS_DIR=$(CHIP_VIEWS) CHIP_OUT=$(CHIP_DIR) PLATFORM_DIR=$(CHIP_PLATFORM)
CHIP_OPENROAD = openroad -exit -no_init -threads $(CHIP_THREADS)

.PHONY: chip chip-reference chip-flat

# -----------------------------------------------------------------------------
# Reference table of the block
# -----------------------------------------------------------------------------

# One session a corner, tables written into the views folder
chip-reference:
	@mkdir -p $(CHIP_DIR); set -o pipefail; for corner in ss ff; do \
		$(CHIP_ENV) CHIP_CORNER=$$corner CHIP_BLOCK_DB=$(CHIP_BLOCK_DB) CHIP_BLOCK_SPEF=$(CHIP_BLOCK_SPEF) \
			$(CHIP_OPENROAD) $(CHIP_FLOW)/port_reference.tcl 2>&1 \
			| grep -v 'STA-1212' | tee $(CHIP_DIR)/port_reference_$$corner.log || exit 1; \
	done

# -----------------------------------------------------------------------------
# Two instances
# -----------------------------------------------------------------------------

# Every step runs even after a failed one, and the target fails if any does.
# Timing and the GDS need the routed chip, so they fail with it.
chip:
	@mkdir -p $(CHIP_DIR); rm -f $(addprefix $(CHIP_DIR)/,chip.odb chip.def chip.spef chip.gds chip_ports_ss.tsv chip_ports_ff.tsv); \
	set -o pipefail; status=0; \
	echo "chip: views $(CHIP_VIEWS)"; \
	$(CHIP_ENV) $(CHIP_OPENROAD) $(CHIP_FLOW)/chip_build.tcl 2>&1 \
		| grep -v 'STA-1212\|DRT-0\(0[0-9][0-9]\|1[0-9][0-9]\)\]\|PPL-0070' \
		| tee $(CHIP_DIR)/chip_build.log || { echo "chip: placement and routing FAILED"; status=1; }; \
	for corner in ss ff; do \
		$(CHIP_ENV) CHIP_CORNER=$$corner $(CHIP_OPENROAD) $(CHIP_FLOW)/chip_timing.tcl 2>&1 \
			| grep -v 'STA-1212' | tee $(CHIP_DIR)/chip_timing_$$corner.log \
			|| { echo "chip: timing at $$corner FAILED"; status=1; }; \
	done; \
	$(CHIP_PYTHON) $(CHIP_FLOW)/compare_ports.py $(CHIP_VIEWS) $(CHIP_DIR) 2>&1 \
		| tee $(CHIP_DIR)/compare_ports.log || { echo "chip: model against sign-off FAILED"; status=1; }; \
	$(CHIP_PYTHON) $(CHIP_FLOW)/chip_gds.py $(CHIP_VIEWS) $(CHIP_DIR) $(CHIP_PLATFORM) 2>&1 \
		| tee $(CHIP_DIR)/chip_gds.log || { echo "chip: GDS merge FAILED"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "chip: FAIL"; else echo "chip: PASS"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Flat timing of the block's own paths in the chip
# -----------------------------------------------------------------------------

# After `make chip`: the block alone and both instances flat with the chip's
# SPEF, one OpenSTA session a corner and scope. Warning 1655 names the port
# nodes of the block's SPEF at ports that the chip leaves unconnected (scan,
# resets, unread outputs); they sit on port nets, whose paths are left out of
# the comparison.
chip-flat:
	@set -o pipefail; for corner in ss ff; do for scope in block chip; do \
		$(CHIP_ENV) CHIP_CORNER=$$corner CHIP_FLAT_SCOPE=$$scope CHIP_FLAT_ENDPOINTS=2000 \
			sta -no_splash -exit -threads $(CHIP_THREADS) $(CHIP_FLOW)/chip_flat.tcl 2>&1 \
			| grep -v 'Warning 1212' | tee $(CHIP_DIR)/chip_flat_$${scope}_$$corner.log \
			| grep -v 'Warning 1655' || exit 1; \
	done; done; \
	$(CHIP_PYTHON) $(CHIP_FLOW)/compare_flat.py $(CHIP_DIR) ss ff 2>&1 | tee $(CHIP_DIR)/compare_flat.log
