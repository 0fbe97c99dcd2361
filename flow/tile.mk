# SETTINGS
TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TILE_RTL_DIR ?= $(TILE_ROOT)/rtl
TILE_WORK ?= $(TILE_ROOT)/build/pcn_tile
TILE_CORES ?= 8

TILE_SRC := $(TILE_WORK)/src
TILE_RESULTS := $(TILE_WORK)/results/asap7/pcn_tile/base
TILE_CHECKS := $(TILE_WORK)/checks

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin. SDFH stays free so that repair can size scan flops.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# The stage targets of one rule must run in order, also under make -j.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TILE_SRC)/flow/pcn_tile/config.mk \
    WORK_HOME=$(TILE_WORK) \
    NUM_CORES=$(TILE_CORES) \
    DONT_USE_CELLS='$(TILE_DONT_USE)'

# RUN-TIME COPIES
# ORFS rebuilds on dates. Each copy is compared on every run and rewritten
# only when its content differs, so a stage is redone only when one of its
# inputs really changed, whichever of the two files is newer.
TILE_RTL := pcn_pkg pcn_clock_gate pcn_probe_reg pcn_stage1 pcn_stage2 pcn_select_chain pcn_tile
TILE_RTL_COPIES := $(patsubst %,$(TILE_SRC)/rtl/%.sv,$(TILE_RTL))
TILE_SDC_COPIES := $(patsubst $(TILE_ROOT)/%,$(TILE_SRC)/%,$(wildcard $(TILE_ROOT)/constraints/pcn_tile_*.sdc))
TILE_FLOW_COPIES := $(patsubst $(TILE_ROOT)/%,$(TILE_SRC)/%, \
    $(wildcard $(TILE_ROOT)/flow/pcn_tile/*) \
    $(wildcard $(TILE_ROOT)/flow/common/*) \
    $(TILE_ROOT)/scripts/check_floorplan.tcl)
TILE_CONFIG := $(TILE_SRC)/flow/pcn_tile/config.mk

$(TILE_SRC)/rtl/%.sv: $(TILE_RTL_DIR)/%.sv tile-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(TILE_SRC)/%: $(TILE_ROOT)/% tile-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

.PHONY: tile-force
tile-force:

# STAGES
TILE_FLOW := $(TILE_SRC)/flow/pcn_tile
TILE_COMMON := $(TILE_SRC)/flow/common

$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL_COPIES) $(TILE_SRC)/constraints/pcn_tile_flow.sdc $(TILE_CONFIG) \
        $(TILE_FLOW)/set_rc.tcl
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_WORK)/core_area.mk: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOW)/size_core.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/size_core.tcl RUN_LOG_NAME_STEM=1_4_size_core

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_WORK)/core_area.mk $(TILE_CONFIG) \
        $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/m6_bands.tcl $(TILE_FLOW)/pins.tcl $(TILE_COMMON)/scan_swap.tcl
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG) $(TILE_COMMON)/scan_stitch.tcl
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_CONFIG) \
        $(TILE_FLOW)/repair_rules.tcl $(TILE_FLOW)/repair_placed.tcl
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_CONFIG) $(TILE_FLOW)/post_cts.tcl
	$(TILE_ORFS) do-4_1_cts do-4_cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_CONFIG)
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

# ECO
# The eco variant starts from the routed tile of the base variant, repairs hold
# against its routed extraction, routes the tile again and writes its own
# 6_final.odb and GDS. The base variant stays as it was. Every later step (the
# tile's views, the top, sign-off and the hand-off) reads the eco variant.
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/pcn_tile/eco

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_RESULTS)/6_final.odb $(TILE_FLOW)/eco.tcl $(TILE_COMMON)/eco_reroute.tcl
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TILE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# The final report takes the SDC of the fill step, as in the base variant.
$(TILE_ECO_RESULTS)/6_final.odb: $(TILE_ECO_RESULTS)/6_1_fill.odb
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ORFS) FLOW_VARIANT=eco do-6_report

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_final.odb $(GDS_WIRES_DIR)/gds_wires.py $(GDS_WIRES_DIR)/wire_boxes.py
	$(TILE_ORFS) FLOW_VARIANT=eco do-gds
	$(call gds_wires,$(TILE_WORK)/logs/asap7/pcn_tile/eco/6_1_merge.log,$(@D)/6_final.def,$(@D)/6_final.odb,$@,pcn_tile)

# CHECKS
# check_placed.tcl fails on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an unconnected supply pin. The shift SDC is not
# checked here: with SE held high, OpenSTA passes no clock edge through the
# ICGs and leaves their registers untimed, which sign-off does not.
TILE_CHECK_DB ?= 3_3_place_gp.odb

tile_check_placed = CHECK_DB=$(TILE_RESULTS)/$(1) CHECK_SDC=$(TILE_SRC)/constraints/pcn_tile_$(2).sdc \
    $(TILE_ORFS) run RUN_SCRIPT=$(TILE_COMMON)/check_placed.tcl RUN_LOG_NAME_STEM=check_$(2)_$(basename $(1))

$(TILE_CHECKS)/gpl.ok: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_SDC_COPIES) $(TILE_COMMON)/check_placed.tcl
	@mkdir -p $(@D)
	$(call tile_check_placed,3_3_place_gp.odb,flow)
	touch $@

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-final tile-gds tile-eco
.PHONY: tile-check tile-report
tile-synth: $(TILE_RESULTS)/1_synth.odb

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

tile-gpl: $(TILE_CHECKS)/gpl.ok

tile-place: $(TILE_RESULTS)/3_place.odb

tile-cts: $(TILE_RESULTS)/4_cts.odb

tile-grt: $(TILE_RESULTS)/5_1_grt.odb

tile-route: $(TILE_RESULTS)/5_route.odb

tile-final: $(TILE_RESULTS)/6_final.odb

tile-gds: $(TILE_RESULTS)/6_final.gds

tile-eco: $(TILE_ECO_RESULTS)/6_final.gds

tile-check: $(TILE_RESULTS)/$(TILE_CHECK_DB) $(TILE_SDC_COPIES) $(TILE_FLOW_COPIES)
	$(call tile_check_placed,$(TILE_CHECK_DB),flow)
	$(call tile_check_placed,$(TILE_CHECK_DB),func)
	CHECK_DB=$(TILE_RESULTS)/$(TILE_CHECK_DB) \
	    $(TILE_ORFS) run RUN_SCRIPT=$(TILE_SRC)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(basename $(TILE_CHECK_DB))

TILE_REPORT_STAGES ?= 3_3_place_gp 3_place 4_cts 5_1_grt 6_final

tile-report: $(addprefix $(TILE_RESULTS)/,$(addsuffix .odb,$(TILE_REPORT_STAGES))) $(TILE_COMMON)/report_placed.tcl
	for stage in $(TILE_REPORT_STAGES); do \
	    REPORT_DB=$(TILE_RESULTS)/$$stage.odb \
	        $(TILE_ORFS) run RUN_SCRIPT=$(TILE_COMMON)/report_placed.tcl RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
	done

# HOLD CELLS
# Classes the delay cells of the final tile by the input they serve, on its
# extraction, and those of the clock-tree stage on the placement estimate
# (runs/hold_cells.rst), into $(TILE_WORK)/hold_cells/.
TILE_HOLD := $(TILE_WORK)/hold_cells
tile_hold_cells = HOLD_DB=$(1) HOLD_SDC=$(2) HOLD_SPEF=$(3) HOLD_OUT=$(TILE_HOLD)/$(4).tsv \
    $(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/checks/hold_cells.tcl RUN_LOG_NAME_STEM=hold_cells_$(4)

.PHONY: tile-hold-cells
tile-hold-cells: $(TILE_ECO_RESULTS)/6_final.odb $(TILE_RESULTS)/4_cts.odb
	@mkdir -p $(TILE_HOLD)
	$(call tile_hold_cells,4_cts.odb,4_cts.sdc,,estimate)
	$(call tile_hold_cells,../eco/6_final.odb,../eco/6_final.sdc,$(TILE_ECO_RESULTS)/6_final.spef,routed)
	$(PYTHON) $(TILE_ROOT)/scripts/checks/hold_cells.py $(TILE_HOLD)/routed.tsv $(TILE_HOLD)/estimate.tsv \
	    > $(TILE_HOLD)/hold_cells.rst
	cat $(TILE_HOLD)/hold_cells.rst

# VIEWS
# Each view is written in a session of its own, the timing views one corner at
# a time, from the flow SDC without driving cells. The abstract keeps the M6
# bands open, which check_views.tcl proves on the written LEF.
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,pcn_tile.lef pcn_tile_slow.lib pcn_tile_typical.lib pcn_tile_fast.lib)
TILE_VIEW_INPUTS := $(TILE_ECO_RESULTS)/6_final.odb $(TILE_SRC)/constraints/pcn_tile_flow.sdc $(TILE_FLOW)/write_views.tcl \
    $(TILE_COMMON)/timing_view.tcl $(TILE_COMMON)/view_limits.py

tile_write_view = VIEW=$(1) VIEWS_DIR=$(TILE_VIEWS) \
    $(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TILE_FLOW)/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)

$(TILE_VIEWS)/pcn_tile.lef: $(TILE_VIEW_INPUTS)
	@mkdir -p $(@D)
	$(call tile_write_view,abstract)

$(TILE_VIEWS)/pcn_tile_%.lib: $(TILE_VIEW_INPUTS)
	@mkdir -p $(@D)
	$(call tile_write_view,$*)

$(TILE_CHECKS)/views.ok: $(TILE_VIEW_FILES) $(TILE_FLOW)/check_views.tcl
	@mkdir -p $(@D)
	CHECK_LEF=$(TILE_VIEWS)/pcn_tile.lef CHECK_SLOW_LIB=$(TILE_VIEWS)/pcn_tile_slow.lib \
	    CHECK_FAST_LIB=$(TILE_VIEWS)/pcn_tile_fast.lib \
	    $(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TILE_FLOW)/check_views.tcl RUN_LOG_NAME_STEM=check_views
	touch $@

.PHONY: tile-views tile-views-unlimited
tile-views: $(TILE_CHECKS)/views.ok

# The views without their pin limits, as release 1.1 wrote them, must fail the check.
TILE_UNLIMITED := $(TILE_WORK)/views_unlimited
tile-views-unlimited: $(TILE_VIEW_FILES) $(TILE_FLOW)/check_views.tcl
	@mkdir -p $(TILE_UNLIMITED)
	@for corner in slow fast; do \
	    grep -v -E 'max_(transition|capacitance) :' $(TILE_VIEWS)/pcn_tile_$$corner.lib > $(TILE_UNLIMITED)/pcn_tile_$$corner.lib; \
	done
	@CHECK_LEF=$(TILE_VIEWS)/pcn_tile.lef CHECK_SLOW_LIB=$(TILE_UNLIMITED)/pcn_tile_slow.lib \
	    CHECK_FAST_LIB=$(TILE_UNLIMITED)/pcn_tile_fast.lib \
	    $(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TILE_FLOW)/check_views.tcl RUN_LOG_NAME_STEM=check_views_unlimited \
	    > /dev/null 2>&1; status=$$?; \
	log=$(TILE_WORK)/logs/asap7/pcn_tile/eco/check_views_unlimited.log; \
	grep -E '^(MISS|check_views)' $$log | head -4; \
	if [ $$status -eq 0 ] || ! grep -q 'no limit' $$log; then \
	    echo "FAIL the views without pin limits passed the check"; exit 1; fi
	@echo "PASS the views without pin limits failed the check"

# PICTURE
TILE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
    asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef)
TILE_PICTURE ?= $(TILE_ROOT)/runs/tile_trial_place.png
TILE_ROUTE_PICTURE ?= $(TILE_ROOT)/runs/tile_route.png

.PHONY: tile-picture tile-route-picture
tile-picture: $(TILE_RESULTS)/3_place.odb $(TILE_COMMON)/layout_png.py
	$(TILE_ORFS) 3_place.odb.def
	klayout -zz -rd def_file=$(TILE_RESULTS)/3_place.odb.def -rd lef_files="$(TILE_LEFS)" \
	    -rd out=$(TILE_PICTURE) -r $(TILE_COMMON)/layout_png.py

# From 6_final.odb, whose M6 blockages the final DEF leaves out.
tile-route-picture: $(TILE_RESULTS)/6_final.odb $(TILE_COMMON)/layout_png.py
	$(TILE_ORFS) 6_final.odb.def
	klayout -zz -rd def_file=$(TILE_RESULTS)/6_final.odb.def -rd lef_files="$(TILE_LEFS)" \
	    -rd out=$(TILE_ROUTE_PICTURE) -r $(TILE_COMMON)/layout_png.py
