# SETTINGS
XSIM_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

# CLAMP_DESIGN and RESET_X_DESIGN each name a netlist (.v) or database (.odb) of pcn_top, or
# the word rtl. An empty CLAMP_DESIGN takes the newest of the top flow (6_final.v, then the
# 5_route, 4_cts and 3_place databases). RESET_X_TILE gives the tiles of a top netlist, as
# rtl or as a netlist or database of pcn_tile.
CLAMP_DESIGN ?=
RESET_X_DESIGN ?= rtl
RESET_X_TILE ?= rtl

CLAMP_SIM = $(PYTHON) $(XSIM_DIR)/clamp_sim.py $(if $(CLAMP_DESIGN),--design $(CLAMP_DESIGN))
RESET_X_SIM = $(PYTHON) $(XSIM_DIR)/reset_x_sim.py --design $(RESET_X_DESIGN) --tile $(RESET_X_TILE)

.PHONY: clamp-sim reset-x-sim xsim-mutants

# FOUR-STATE SIMULATIONS
clamp-sim:
	$(CLAMP_SIM)

reset-x-sim:
	$(RESET_X_SIM)

# SEEN TO FAIL
# Every mutant must end in a failed check (exit 1). A pass or a run that could not start
# (exit 2) fails this target. The reset mutant is made on the RTL.
xsim-mutants:
	@for mutant in scan lane; do \
	    $(CLAMP_SIM) --mutant $$mutant; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL clamp mutant $$mutant gave exit $$status, expected 1"; exit 1; fi; \
	done
	@$(PYTHON) $(XSIM_DIR)/reset_x_sim.py --design rtl --mutant reset; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "FAIL reset mutant gave exit $$status, expected 1"; exit 1; fi
	@echo "PASS xsim mutants: every mutant was caught"
