# SETTINGS
CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/../..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases/checks
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
FLOW_HOME ?= /opt/orfs/flow

# FLAT_ARGS passes --out, --threads or --corner to every flat timing run.
FLAT_ARGS ?=
FLAT_TIMING = $(PYTHON) $(CHECKS_DIR)/flat_timing.py $(FLAT_ARGS)
LEVEL_CHECKS = $(PYTHON) $(CHECKS_DIR)/level_checks.py

# The spoiled copies are made from the tile's sign-off run and the newest top database.
CHECKS_TILE_DB ?= $(firstword $(wildcard \
    $(CHECKS_ROOT)/build/signoff/pcn_tile/layout/final.odb \
    $(CHECKS_ROOT)/build/pcn_tile/results/asap7/pcn_tile/eco/6_final.odb))
CHECKS_TOP_DB ?= $(firstword $(wildcard \
    $(CHECKS_ROOT)/build/signoff/pcn_top/layout/final.odb \
    $(addprefix $(CHECKS_ROOT)/build/pcn_top/results/asap7/pcn_top/base/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
FLAT_MUTANT_LEVEL ?= tile

spoil = FLOW_HOME=$(FLOW_HOME) SPOIL_DB=$(1) SPOIL_KIND=$(2) SPOIL_OUT=$(3) \
    openroad -threads 4 -no_init -no_splash -exit $(CHECKS_DIR)/spoil_db.tcl > $(basename $(3)).log 2>&1

.PHONY: tile-signoff top-signoff flat-timing flat-timing-tile level-checks tile-pins
.PHONY: flat-timing-mutant level-checks-mutants signoff

# SIGN-OFF RUNS
# signoff exits 0 on OPEN and PARTIAL too, and only SIGNOFF PASS is signed off.
# SIGNOFF_RECORD = --record writes the run's figures into runs/signoff.csv.
SIGNOFF_RECORD ?=
tile-signoff top-signoff: %-signoff:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(SIGNOFF) run signoff/pcn_$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/pcn_$* \
	    | tee $(CHECKS_BUILD)/pcn_$*_signoff.log
	tail -n 1 $(CHECKS_BUILD)/pcn_$*_signoff.log | grep -q '^SIGNOFF PASS '

# OWN CHECKS
# Each script exits 1 on a miss and 2 when it could not run.
flat-timing:
	$(FLAT_TIMING) --level top

# The tile alone, which must give its own sign-off figures.
flat-timing-tile:
	$(FLAT_TIMING) --level tile

level-checks:
	$(LEVEL_CHECKS)

# Slew at the tiles' input pins and load on their outputs, at the slow corner.
tile-pins:
	$(PYTHON) $(CHECKS_DIR)/tile_pins.py

# SEEN TO FAIL
# Every mutant must end in exit 1. A pass, or a run that could not start (exit 2),
# fails the target.
flat-timing-mutant:
	@$(FLAT_TIMING) --level $(FLAT_MUTANT_LEVEL) --mode func --corner SS \
	    --sdc $(CHECKS_CASES)/pcn_$(FLAT_MUTANT_LEVEL)_func_cut.sdc; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL flat timing mutant gave exit $$status, expected 1"; exit 1; fi
	@echo "PASS flat timing mutant: the cut period was caught"

level-checks-mutants:
	@mkdir -p $(CHECKS_BUILD)/mutants
	@for kind in slvt outline; do \
	    $(call spoil,$(CHECKS_TILE_DB),$$kind,$(CHECKS_BUILD)/mutants/pcn_tile_$$kind.odb) \
	        || { echo "FAIL could not spoil a copy of $(CHECKS_TILE_DB)"; exit 1; }; \
	    $(LEVEL_CHECKS) --level tile --tile-db $(CHECKS_BUILD)/mutants/pcn_tile_$$kind.odb --skip-clocks \
	        --name mutant_$$kind; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL $$kind mutant gave exit $$status, expected 1"; exit 1; fi; \
	done
	@$(call spoil,$(CHECKS_TOP_DB),channel,$(CHECKS_BUILD)/mutants/pcn_top_channel.odb) \
	    || { echo "FAIL could not spoil a copy of $(CHECKS_TOP_DB)"; exit 1; }
	@$(LEVEL_CHECKS) --level top --top-db $(CHECKS_BUILD)/mutants/pcn_top_channel.odb --skip-clocks \
	    --name mutant_channel; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL channel mutant gave exit $$status, expected 1"; exit 1; fi
	@$(LEVEL_CHECKS) --level tile --mode func --corner SS --sdc $(CHECKS_CASES)/pcn_tile_func_clock_slew.sdc \
	    --name mutant_clock_slew; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL clock slew mutant gave exit $$status, expected 1"; exit 1; fi
	@$(LEVEL_CHECKS) --level tile --mode func --corner SS --sdc $(CHECKS_CASES)/pcn_tile_func_design_slew.sdc \
	    --name mutant_design_slew; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL design-wide slew mutant gave exit $$status, expected 1"; exit 1; fi
	@echo "PASS level check mutants: every mutant was caught"

# SIGN-OFF
# Every step runs whatever the ones before it gave, and the target fails at the end if
# any step failed. Each step's output is kept in build/checks/signoff/.
# The hand-off comes first, so that its manifest names the commit before a
# --record run of sign-off rewrites runs/signoff.csv.
SIGNOFF_BUILD := tile-eco top-eco
SIGNOFF_STEPS := handoff tile-signoff top-signoff flat-timing level-gap level-checks tile-pins tile-views-unlimited \
    tile-scan-sim top-scan-sim top-scan-enable clamp-sim reset-x-sim ir-report

# Every own check reads the final databases, the ECO variant of each level.
SIGNOFF_TILE_DB := $(CHECKS_ROOT)/build/pcn_tile/results/asap7/pcn_tile/eco/6_final.odb
SIGNOFF_TOP_DB := $(CHECKS_ROOT)/build/pcn_top/results/asap7/pcn_top/eco/6_final.odb
SIGNOFF_VARS := SCAN_TILE_DB=$(SIGNOFF_TILE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB) \
    CLAMP_DESIGN=$(SIGNOFF_TOP_DB) RESET_X_DESIGN=$(SIGNOFF_TOP_DB) RESET_X_TILE=$(SIGNOFF_TILE_DB) \
    SCAN_ENABLE_DB=$(SIGNOFF_TOP_DB) SCAN_ENABLE_SPEF=$(basename $(SIGNOFF_TOP_DB)).spef \
    IR_FINAL_DB=$(SIGNOFF_TOP_DB) HANDOFF_TILE_VARIANT=eco HANDOFF_TOP_VARIANT=eco

signoff:
	@mkdir -p $(CHECKS_BUILD)/signoff
	@rm -f $(CHECKS_BUILD)/signoff/steps.txt
	@set -o pipefail; for step in databases $(SIGNOFF_STEPS); do \
	    targets=$$step; \
	    if [ $$step = databases ]; then targets="$(SIGNOFF_BUILD)"; fi; \
	    $(MAKE) --no-print-directory $$targets $(SIGNOFF_VARS) 2>&1 | tee $(CHECKS_BUILD)/signoff/$$step.log; \
	    echo "$$step $$?" >> $(CHECKS_BUILD)/signoff/steps.txt; \
	done
	@status=0; echo; printf '%-14s %s\n' Step Result; \
	while read step code; do \
	    if [ $$code -eq 0 ]; then result=pass; else result="FAIL, see build/checks/signoff/$$step.log"; status=1; fi; \
	    printf '%-14s %s\n' $$step "$$result"; \
	done < $(CHECKS_BUILD)/signoff/steps.txt; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

# LEVEL GAP
# Flat setup slack of the worst paths against the top and tile timed alone, at func SS.
# A measurement, so it exits 0 whatever the gap, and 2 when it could not run.
.PHONY: level-gap
level-gap:
	$(PYTHON) $(CHECKS_DIR)/level_gap.py --mode func --corner SS

# The same trace on one path out of a tile, into the delay line's write register,
# and one inside a tile, for the branches that the five worst paths do not reach.
.PHONY: level-gap-branches
level-gap-branches:
	$(PYTHON) $(CHECKS_DIR)/level_gap.py --mode func --corner SS --name out --paths 1 \
	    --from 'u_tile_0/u_stage2.g_lane[4].lane_q$$_SDFF_PN0_/CLK'
	$(PYTHON) $(CHECKS_DIR)/level_gap.py --mode func --corner SS --name inside --paths 1 \
	    --to 'u_tile_0/u_stage2.g_lane[0].lane_q$$_SDFF_PN0_/D'

# TILE PIN BUFFERS
# The buffers between each tile input and the cell or port that drives it, on the
# final top database. A record, so it has no limit.
.PHONY: tile-pin-buffers
tile-pin-buffers:
	@mkdir -p $(CHECKS_BUILD)/tile_pins
	BUFFERS_DB=$(CHECKS_ROOT)/build/pcn_top/results/asap7/pcn_top/eco/6_final.odb \
	    BUFFERS_OUT=$(CHECKS_BUILD)/tile_pins/buffers.tsv \
	    openroad -no_splash -no_init -threads 2 -exit $(CHECKS_DIR)/tile_pin_buffers.tcl
