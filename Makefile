# Amberjack-PCN build and checks. Every result under build/ is rebuilt from the committed files.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all model cases bench mutants coverage ci ci-function tile-early clean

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
-include flow/tile.mk
-include flow/top.mk

# OWN CHECKS
include scripts/xsim/xsim.mk
include scripts/scan/scan.mk

# EARLY SIGN-OFF
tile-early: tile-gpl
	$(SIGNOFF) run signoff/pcn_tile.toml -j $(SIGNOFF_JOBS) --early build/pcn_tile/results/asap7/pcn_tile/base/3_3_place_gp.odb --out build/signoff/pcn_tile.early

# CONTINUOUS INTEGRATION
ci: model cases ci-function tile-gpl tile-check tile-early

clean:
	rm -rf build/*
