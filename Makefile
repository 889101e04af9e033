# ==============================================================================
# Makefile : Rigel-ACQ build, checks and hand-off views
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/rigel_acq.toml

# Extra arguments of the full sign-off run, e.g. SIGNOFF_ARGS=--record to
# write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all ci bench model model-check signoff clean

all: final

include flow/Makefile.inc
include make/handoff.mk
include make/function_checks.mk
include make/timing_checks.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model-check:
	$(PYTHON) model/check_model.py

model: model-check
	$(MAKE) -C model/murphi

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks and the flow run side by side: signoff's simulations on
# 6 cores, then the lane probe testbench, and the flow on 8.
CI_CHECKS = lock,design,bench,coverage,mutants
CI_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: ci-function ci-flow

ci: model-check
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) -j 6 --only $(CI_CHECKS) --out build/signoff/ci
	$(MAKE) --no-print-directory lane-probe

ci-flow:
	$(MAKE) --no-print-directory place-global FLOW_CORES=8
	$(SIGNOFF) run $(CONFIG) -j 4 --early $(CI_PLACED) --out build/signoff/early
	$(MAKE) --no-print-directory floorplan-check FLOW_CHECKED=$(CI_PLACED) FLOW_CHECK_ARGS=--global-placement

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The chip-grid feed points are written from the final layout first, and the
# run stops if they cannot be, because sign-off's IR drop reads them. The
# kit's antenna deck and its stricter copy read only the GDS and run beside
# the sign-off command, which comes before the other checks, since the timing
# checks and the views read its extracted parasitics. The floorplan and scan
# check reads the floorplan and placed databases. Every project check runs
# even when one before it fails, and the target fails if any did.
PROJECT_CHECKS = floorplan-check timing-checks scan-shift four-state lane-probe handoff scan-chains-check sram-pin-antenna-check

signoff: final
	$(MAKE) --no-print-directory power-sources
	mkdir -p build/antenna build/antenna_strict
	status=0; \
	$(MAKE) --no-print-directory antenna-check > build/antenna/antenna_check.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory antenna-strict-check > build/antenna_strict/antenna_check.log 2>&1 & strict=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/rigel_acq || status=1; \
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) || status=1; \
	wait $$antenna || status=1; \
	wait $$strict || status=1; \
	tail -n 20 build/antenna/antenna_check.log; \
	tail -n 20 build/antenna_strict/antenna_check.log; \
	exit $$status

clean:
	rm -rf build/*
