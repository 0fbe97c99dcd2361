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
	@for mutant in top_broken top_ungated; do \
	    $(SCAN_SIM) --design top --mutant $$mutant; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL scan mutant $$mutant gave exit $$status, expected 1"; exit 1; fi; \
	done
	@for design in tile top; do \
	    $(SCAN_SIM) --design $$design --enable-lead 9; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL $$design lead run gave exit $$status, expected 1"; exit 1; fi; \
	done
	@echo "PASS scan mutants: every mutant and lead run was caught"

# SCAN ENABLE SLEW
# Runs in the top flow's setup (top.mk). The routed top is read with its extracted
# parasitics, an earlier stage with parasitics estimated from placement.
SCAN_ENABLE_STAGE ?= 6_final
SCAN_ENABLE_DB ?= $(TOP_RESULTS)/$(SCAN_ENABLE_STAGE).odb
SCAN_ENABLE_SPEF ?= $(if $(filter 6_final,$(SCAN_ENABLE_STAGE)),$(TOP_RESULTS)/6_final.spef)

.PHONY: top-scan-enable
top-scan-enable: $(TOP_FLOW_COPIES) $(TOP_SDC_COPIES)
	SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	    SCAN_ENABLE_SDC=$(TOP_SRC)/constraints/pcn_top_func.sdc \
	    $(TOP_ORFS) run RUN_SCRIPT=$(SCAN_DIR)/scan_enable_slew.tcl RUN_LOG_NAME_STEM=scan_enable_slew_$(SCAN_ENABLE_STAGE)
