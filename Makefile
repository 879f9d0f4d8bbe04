# ============================================================================
# Makefile : iqeq build, tests and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/iqeq.toml
JOBS    ?= 8

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all cases check-model bench mutants ci-function lockstep early check-floorplan ci signoff help

all: help

help:
	@echo "make cases          regenerate the testbench vectors from the model"
	@echo "make check-model    model self-test and vector consistency"
	@echo "make bench          signoff: lock, design and bench"
	@echo "make mutants        signoff: mutants"
	@echo "make lockstep       release 3.0's RTL against release 2.1's, cycle by cycle"
	@echo "make place          flow through global placement"
	@echo "make early          signoff --early on the placed database"
	@echo "make check-floorplan  floorplan and scan targets on the placed database"
	@echo "make flow-final     clock tree, routing, fill, final report and GDS"
	@echo "make flow-eco       ECO on the routed database, final report and GDS"
	@echo "make views          hand-off views in build/views"
	@echo "make signoff        whole sign-off run and the project's own scripts"
	@echo "make release        signoff --release, after make signoff"
	@echo "make unit-image     placement picture of the final layout, units shaded"
	@echo "make worst-paths    five worst paths per mode and corner"
	@echo "make worst-paths-record RUN=N  those paths as runs/rN_worst_paths.rst"
	@echo "make clock-targets  SRAM clock leads and port register skew at SS and FF"
	@echo "make hold-census    hold buffers by class"
	@echo "make chip           two instances placed, routed and timed from the views"
	@echo "make chip-flat      the block's own paths flat in the chip, after make chip"
	@echo "make ci             everything that CI runs"

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Function checks by signoff
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

lockstep:
	scripts/rtl_lockstep.sh

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

PLACED_DB := build/flow/results/asap7/iqeq/base/3_4_place_resized.odb

early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DB) -j $(JOBS) --out build/signoff/early

check-floorplan: flow-place
	scripts/check_floorplan.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/reports.mk
-include flow/chip.mk

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh
