# SETTINGS
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TOP_RTL_DIR ?= $(TOP_ROOT)/rtl
TOP_WORK ?= $(TOP_ROOT)/build/pcn_top
TOP_CORES ?= 8

TOP_SRC := $(TOP_WORK)/src
TOP_VIEWS := $(TOP_WORK)/tile_views
TOP_RESULTS := $(TOP_WORK)/results/asap7/pcn_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/pcn_top/base
TOP_CHECKS := $(TOP_WORK)/checks

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin. SDFH stays free so that repair can size scan flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# The stage targets of one rule must run in order, also under make -j.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_SRC)/flow/pcn_top/config.mk \
    WORK_HOME=$(TOP_WORK) \
    NUM_CORES=$(TOP_CORES) \
    DONT_USE_CELLS='$(TOP_DONT_USE)'

# RUN-TIME COPIES
# ORFS rebuilds on dates. Each copy is compared on every run and rewritten
# only when its content differs, so a stage is redone only when one of its
# inputs really changed, whichever of the two files is newer.
TOP_RTL := pcn_pkg pcn_clock_gate pcn_sync pcn_reset_sync pcn_iso_clamp pcn_delay_ram \
    pcn_delay_line pcn_mbist pcn_lane_out pcn_ahb_slave pcn_regs pcn_pwr_ctrl \
    pcn_cfg_engine pcn_capture_ctrl pcn_top
TOP_RTL_COPIES := $(patsubst %,$(TOP_SRC)/rtl/%.sv,$(TOP_RTL))
TOP_SDC_COPIES := $(patsubst $(TOP_ROOT)/%,$(TOP_SRC)/%,$(wildcard $(TOP_ROOT)/constraints/pcn_top_*.sdc))
TOP_FLOW_COPIES := $(patsubst $(TOP_ROOT)/%,$(TOP_SRC)/%, \
    $(wildcard $(TOP_ROOT)/flow/pcn_top/*))
TOP_CHECK_SCRIPT := $(TOP_SRC)/scripts/check_top_floorplan.py
TOP_CONFIG := $(TOP_SRC)/flow/pcn_top/config.mk
TOP_FLOW := $(TOP_SRC)/flow/pcn_top
TOP_COMMON := $(TOP_SRC)/flow/common

$(TOP_SRC)/rtl/%.sv: $(TOP_RTL_DIR)/%.sv top-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(TOP_SRC)/%: $(TOP_ROOT)/% top-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

.PHONY: top-force
top-force:

# TILE VIEWS
# TOP_TILE_SOURCE = routed (the default) takes the routed tile's checked views,
# built by tile.mk: the abstract from 6_final.odb and one Liberty a corner,
# each written in a session of its own. TOP_TILE_SOURCE = placed, for the
# early runs in CI, writes views from the placed tile with ideal clocks, as the
# top has before its tree; a stub of the tile's size and budgets stands in
# before that.
TOP_TILE_SOURCE ?= routed
TOP_TILE_RESULTS ?= $(TOP_ROOT)/build/pcn_tile/results/asap7/pcn_tile/base
TOP_TILE_CORE ?= $(TOP_ROOT)/build/pcn_tile/core_area.mk
TOP_TILE_CORNERS := slow typical fast
TOP_TILE_DB ?= $(firstword $(wildcard $(addprefix $(TOP_TILE_RESULTS)/, \
    3_place.odb 3_3_place_gp.odb)))

ifeq ($(TOP_TILE_SOURCE),routed)
$(TOP_VIEWS)/pcn_tile.lef: $(TILE_CHECKS)/views.ok
	@mkdir -p $(@D)
	@changed=0; for file in $(TILE_VIEW_FILES); do \
	    cmp -s $$file $(@D)/$$(basename $$file) || { cp $$file $(@D)/; changed=1; }; \
	done; \
	if [ $$changed = 1 ]; then touch $@; echo "tile views copied from $(TILE_VIEWS)"; fi
else ifneq ($(TOP_TILE_DB),)
$(TOP_VIEWS)/pcn_tile.lef: $(TOP_TILE_DB) $(TOP_FLOW)/tile_views.tcl $(TOP_ROOT)/constraints/pcn_tile_flow.sdc \
        $(TOP_COMMON)/timing_view.tcl $(TOP_COMMON)/view_limits.py
	@mkdir -p $(@D)
	for corner in $(TOP_TILE_CORNERS); do \
	    TILE_DB=$(TOP_TILE_DB) TILE_SDC=$(TOP_ROOT)/constraints/pcn_tile_flow.sdc TILE_CORNER=$$corner \
	    VIEWS_DIR=$(TOP_VIEWS) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/tile_views.tcl \
	    RUN_LOG_NAME_STEM=0_tile_views_$$corner || exit 1; \
	done
else
$(TOP_VIEWS)/pcn_tile.lef: $(TOP_FLOW)/tile_stub_views.py $(wildcard $(TOP_TILE_CORE))
	python3 $(TOP_FLOW)/tile_stub_views.py --die-area $(TOP_TILE_CORE) --out $(TOP_VIEWS)
endif

# STAGES
# Every stage reads config.mk, which names scripts of later stages too, so all
# copies are made first. A stage depends only on its own scripts. The tile's
# LEF stands for all four views, since it is touched whenever one changes.
$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL_COPIES) $(TOP_SRC)/constraints/pcn_top_flow.sdc $(TOP_CONFIG) \
        $(TOP_FLOW)/set_rc.tcl $(TOP_VIEWS)/pcn_tile.lef | $(TOP_FLOW_COPIES)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_WORK)/die_area.mk: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/die_area.tcl $(TOP_FLOW)/plan.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/die_area.tcl RUN_LOG_NAME_STEM=1_4_die_area

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/die_area.mk $(TOP_CONFIG) \
        $(TOP_SDC_COPIES) $(addprefix $(TOP_FLOW)/,floorplan.tcl plan.tcl supplies.tcl pdn.tcl \
        probe_strips.tcl tile_blockages.tcl scan_swap.tcl)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/scan_stitch.tcl \
        $(TOP_FLOW)/connect_supplies.tcl
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl
	$(TOP_ORFS) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report's own drop analysis stops on a supply net in more than one
# piece (PSM-0069), which VSS and VDD_PRB are on the present grid. The drop is
# judged by scripts/ir, piece by piece, and by sign-off's ir check instead.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/final_rc.tcl
	$(TOP_ORFS) do-finish PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

# GDS
# ORFS merges the top with the kit's cells only and leaves pcn_tile empty, as
# it leaves the SRAM macros, which have no GDS. merge_gds.py then reads the
# routed tile's GDS into that placeholder and keeps a single copy of every cell
# the two share. Giving the tile to ORFS as ADDITIONAL_GDS instead lays the
# tile's copy of each kit cell over the kit's own and doubles its shapes.
# TOP_GDS_EMPTY is the GDS_ALLOW_EMPTY of config.mk with the tile added.
TOP_GDS_EMPTY := fake.*|pcn_tile
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_TILE_GDS ?= $(TOP_ROOT)/build/pcn_tile/results/asap7/pcn_tile/eco/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_TILE_GDS) $(TOP_FLOW)/merge_gds.py \
        $(GDS_WIRES_DIR)/gds_wires.py $(GDS_WIRES_DIR)/wire_boxes.py
	$(TOP_ORFS) do-gds ADDITIONAL_GDS= GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)'
	$(call gds_wires,$(TOP_LOGS)/6_1_merge.log,$(@D)/6_final.def,$(@D)/6_final.odb,$(@D)/6_1_merged.gds,pcn_top)
	set -o pipefail; $(TOP_PYTHON) $(TOP_FLOW)/merge_gds.py --top $(@D)/6_1_merged.gds --tile $(TOP_TILE_GDS) \
	    --out $@ 2>&1 | tee $(TOP_LOGS)/6_2_merge_tile.log || { rm -f $@; exit 1; }

# ECO
# The eco variant starts from the routed top of the base variant and repairs
# what the routed extraction shows (hold, slew, setup), routes the top again and
# writes its own 6_final.odb and GDS. The base variant stays as it was, so
# sign-off can be pointed at either. The hold margin, set in eco.tcl, covers
# the change in the routed parasitics, since every net is routed again.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/pcn_top/eco

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/connect_supplies.tcl \
        $(TOP_FLOW)/supplies.tcl $(TOP_COMMON)/eco_reroute.tcl
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# The final report takes the SDC of the fill step, as in the base variant.
$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_FLOW)/final_rc.tcl
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

# HOLD CELLS
# The top's hold delay cells by the input they serve, after the tree on the
# placement estimate and in the final database on its extraction; the probe
# strips' delay cells are placed by design and counted apart.
TOP_HOLD := $(TOP_WORK)/hold_cells
top_hold_cells = HOLD_DB=$(1) HOLD_SDC=$(2) HOLD_SPEF=$(3) HOLD_OUT=$(TOP_HOLD)/$(4).tsv HOLD_SKIP='prb*' \
    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/checks/hold_cells.tcl RUN_LOG_NAME_STEM=hold_cells_$(4)

.PHONY: top-hold-cells
top-hold-cells: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_RESULTS)/4_cts.odb
	@mkdir -p $(TOP_HOLD)
	$(call top_hold_cells,4_cts.odb,4_cts.sdc,,estimate)
	$(call top_hold_cells,../eco/6_final.odb,../eco/6_final.sdc,$(TOP_ECO_RESULTS)/6_final.spef,routed)
	$(PYTHON) $(TOP_ROOT)/scripts/checks/hold_cells.py $(TOP_HOLD)/routed.tsv $(TOP_HOLD)/estimate.tsv \
	    > $(TOP_HOLD)/hold_cells.rst
	cat $(TOP_HOLD)/hold_cells.rst

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_TILE_GDS) $(TOP_FLOW)/merge_gds.py \
        $(GDS_WIRES_DIR)/gds_wires.py $(GDS_WIRES_DIR)/wire_boxes.py
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds ADDITIONAL_GDS= GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)'
	$(call gds_wires,$(TOP_WORK)/logs/asap7/pcn_top/eco/6_1_merge.log,$(@D)/6_final.def,$(@D)/6_final.odb,$(@D)/6_1_merged.gds,pcn_top)
	set -o pipefail; $(TOP_PYTHON) $(TOP_FLOW)/merge_gds.py --top $(@D)/6_1_merged.gds --tile $(TOP_TILE_GDS) \
	    --out $@ 2>&1 | tee $(TOP_WORK)/logs/asap7/pcn_top/eco/6_2_merge_tile.log || { rm -f $@; exit 1; }

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# CHECKS
# check_top_floorplan.py holds the placed top to its floorplan targets and
# check_supplies.tcl counts every supply pin. Both exit non-zero on a miss.
TOP_CHECK_DB ?= 3_place.odb

TOP_CHECK_STAMP := $(TOP_CHECKS)/floorplan_$(basename $(TOP_CHECK_DB)).ok

$(TOP_CHECK_STAMP): $(TOP_RESULTS)/$(TOP_CHECK_DB) $(TOP_FLOW_COPIES) $(TOP_CHECK_SCRIPT)
	@mkdir -p $(@D)
	CHECK_DB=$(TOP_RESULTS)/$(TOP_CHECK_DB) $(TOP_ORFS) run \
	    RUN_SCRIPT=$(TOP_CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_top_floorplan_$(basename $(TOP_CHECK_DB))
	CHECK_DB=$(TOP_RESULTS)/$(TOP_CHECK_DB) $(TOP_ORFS) run \
	    RUN_SCRIPT=$(TOP_FLOW)/check_supplies.tcl RUN_LOG_NAME_STEM=check_supplies_$(basename $(TOP_CHECK_DB))
	touch $@

# The check must also fail, with the expected misses, on a copy of the placed
# top with six faults in its floorplan and chains.
$(TOP_CHECKS)/spoiled.ok: $(TOP_RESULTS)/$(TOP_CHECK_DB) $(TOP_FLOW)/spoil_floorplan.tcl $(TOP_CHECK_SCRIPT)
	@mkdir -p $(@D)
	CHECK_DB=$(TOP_RESULTS)/$(TOP_CHECK_DB) SPOILED_DB=$(TOP_CHECKS)/spoiled.odb $(TOP_ORFS) run \
	    RUN_SCRIPT=$(TOP_FLOW)/spoil_floorplan.tcl RUN_LOG_NAME_STEM=spoil_floorplan
	if CHECK_DB=$(TOP_CHECKS)/spoiled.odb $(TOP_ORFS) run \
	        RUN_SCRIPT=$(TOP_CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_spoiled; then \
	    echo "check_top_floorplan.py passed a spoiled floorplan"; exit 1; \
	fi
	for text in 'u_tile_5 is R0, not MX' 'channel east of u_tile_2' 'is MX, not R0 or MY' 'port probe\[0\] is 1.000 um off' 'has no SI' \
	        'u_delay_line_6.* has its pins facing away'; do \
	    grep -q "MISS .*$$text" $(TOP_LOGS)/check_spoiled.log || { echo "no miss for: $$text"; exit 1; }; \
	done
	touch $@

.PHONY: top-views top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-final top-gds
.PHONY: top-check top-check-spoiled top-report
top-views: $(TOP_VIEWS)/pcn_tile.lef

top-synth: $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-gpl: $(TOP_RESULTS)/3_3_place_gp.odb

top-place: $(TOP_RESULTS)/3_place.odb

top-cts: $(TOP_RESULTS)/4_cts.odb

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/5_route.odb

top-final: $(TOP_RESULTS)/6_final.odb

top-gds: $(TOP_RESULTS)/6_final.gds

top-check: $(TOP_CHECK_STAMP)

top-check-spoiled: $(TOP_CHECKS)/spoiled.ok

TOP_REPORT_STAGE ?= 3_place

top-report: $(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb $(TOP_FLOW_COPIES)
	REPORT_STAGE=$(TOP_REPORT_STAGE) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_placed.tcl \
	    RUN_LOG_NAME_STEM=report_$(TOP_REPORT_STAGE)

# PICTURE
TOP_PICTURE_STAGE ?= 6_final
TOP_PICTURE ?= $(TOP_ROOT)/runs/top_route.png

.PHONY: top-picture
top-picture: $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb $(TOP_FLOW)/layout_image.py
	IMAGE_DB=$< IMAGE_PNG=$(TOP_PICTURE) openroad -python -exit -no_splash -threads 4 $(TOP_FLOW)/layout_image.py
