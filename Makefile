# Amberjack-PCN build and checks. Every result under build/ is rebuilt from the committed files.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6

export TMPDIR := /tmp

.PHONY: all model cases bench mutants coverage ci ci-function ci-flow tile-early top-early clean

all: ci

# MODEL AND TEST INPUTS
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py --check

# FUNCTION
bench:
	$(SIGNOFF) run signoff/pcn_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/pcn_top.bench

mutants:
	$(SIGNOFF) run signoff/pcn_top.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/pcn_top.mutants

coverage:
	$(SIGNOFF) run signoff/pcn_top.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/pcn_top.coverage

ci-function:
	$(SIGNOFF) run signoff/pcn_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/pcn_top.function

# FLOW
-include flow/gds_wires.mk
-include flow/tile.mk
-include flow/top.mk
-include flow/handoff.mk

# OWN CHECKS
include scripts/xsim/xsim.mk
include scripts/scan/scan.mk
include scripts/formal/formal.mk
include scripts/ir/ir.mk
include scripts/checks/checks.mk

# EARLY SIGN-OFF
TILE_EARLY_DB := build/pcn_tile/results/asap7/pcn_tile/base/3_3_place_gp.odb
TOP_EARLY_DB := build/pcn_top/results/asap7/pcn_top/base/3_3_place_gp.odb

tile-early: tile-gpl
	$(SIGNOFF) run signoff/pcn_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_EARLY_DB) --out build/signoff/pcn_tile.early

top-early: build/pcn_top/results/asap7/pcn_top/base/3_3_place_gp.odb
	$(SIGNOFF) run signoff/pcn_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_EARLY_DB) --out build/signoff/pcn_top.early

# CONTINUOUS INTEGRATION
# The function checks and the flows run side by side. The top's floorplan check runs on
# its global placement, since the macro orientation is judged against the delay-line
# cells around each macro. In CI the top reads views of the placed tile, since the
# tile is not routed there.
ci-flow:
	$(MAKE) tile-gpl
	$(MAKE) tile-check
	$(MAKE) tile-early
	$(MAKE) top-check TOP_CHECK_DB=3_3_place_gp.odb TOP_TILE_SOURCE=placed
	$(MAKE) top-early TOP_TILE_SOURCE=placed

ci: model cases mutant-proofs mutant-proofs-bad pwr-proofs pwr-proofs-bad
	$(MAKE) -j 2 ci-function ci-flow

clean:
	rm -rf build/*
