# SETTINGS
SCAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

# An empty name takes the newest database of that flow (6_final, 5_route, 4_cts, then 3_place).
SCAN_TILE_DB ?=
SCAN_TOP_DB ?=

SCAN_SIM = $(PYTHON) $(SCAN_DIR)/scan_sim.py \
    $(if $(SCAN_TILE_DB),--tile-db $(SCAN_TILE_DB)) \
    $(if $(SCAN_TOP_DB),--top-db $(SCAN_TOP_DB))

.PHONY: tile-scan-sim top-scan-sim scan-sim-mutants

# SHIFT SIMULATIONS
# Exit 1 is a failed check, exit 2 a run that could not start or finish.
tile-scan-sim:
	$(SCAN_SIM) --design tile

top-scan-sim:
	$(SCAN_SIM) --design top

# SEEN TO FAIL
# Each mutant is a copy of a netlist with one chain broken, and each lead run raises scan_en
# nine trace_clk cycles before the first checked edge. Every one must end in exit 1.
scan-sim-mutants:
	@for mutant in short broken enable; do \
	    $(SCAN_SIM) --design tile --mutant $$mutant; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL scan mutant $$mutant gave exit $$status, expected 1"; exit 1; fi; \
	done
	@$(SCAN_SIM) --design top --mutant top_broken; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL scan mutant top_broken gave exit $$status, expected 1"; exit 1; fi
	@for design in tile top; do \
	    $(SCAN_SIM) --design $$design --enable-lead 9; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL $$design lead run gave exit $$status, expected 1"; exit 1; fi; \
	done
	@echo "PASS scan mutants: every mutant and lead run was caught"
