# SETTINGS
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/h_handoff
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := pcn_tile pcn_top

# The ASAP7 extraction rules hold a single model, which serves every timing
# corner. The check fails if the rules ever hold more.
HANDOFF_RC_CORNER ?= nominal

HANDOFF_SRAM := fakeregfile_64x64
HANDOFF_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(HANDOFF_SRAM).lib
HANDOFF_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/$(HANDOFF_SRAM).lef

# DATABASES
# Sign-off can point the top at another flow variant (for example eco).
HANDOFF_TILE_VARIANT ?= base
HANDOFF_TILE_RESULTS ?= $(HANDOFF_ROOT)/build/pcn_tile/results/asap7/pcn_tile/$(HANDOFF_TILE_VARIANT)
HANDOFF_TILE_DB ?= $(HANDOFF_TILE_RESULTS)/6_final.odb
HANDOFF_TILE_GDS ?= $(HANDOFF_TILE_RESULTS)/6_final.gds

HANDOFF_TOP_VARIANT ?= base
HANDOFF_TOP_RESULTS ?= $(HANDOFF_ROOT)/build/pcn_top/results/asap7/pcn_top/$(HANDOFF_TOP_VARIANT)
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds

# SESSIONS
# Every view is written in an openroad session of its own, run by ORFS with the
# level's configuration for the kit's file lists. The logs go to
# $(HANDOFF_WORK)/LEVEL/logs and each session's time to times.tsv.
# Arguments: level, log name, script, environment.
handoff_log = $(HANDOFF_WORK)/$(1)/logs/asap7/$(1)/base/$(2).log

handoff_run = @mkdir -p $(@D); echo "$(1) $(2)"; \
    $(4) /usr/bin/time -a -o $(HANDOFF_WORK)/times.tsv -f '$(1)\t$(2)\t%e' \
    $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(HANDOFF_WORK)/$(1) \
    NUM_CORES=$(HANDOFF_THREADS) \
    run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(2) > /dev/null \
    || { tail -5 $(call handoff_log,$(1),$(2)); echo "$(1) $(2) failed"; rm -f $@; exit 1; }

# DATABASE COPIES
# The sources are named in the recipes only, so that a handoff never starts
# the flows. The flows may rewrite their results during a run, so the views
# are written from copies, each renewed only when its source differs.
.PHONY: handoff-force
handoff-force:

handoff_copy = @mkdir -p $(@D); \
    test -f $(1) || { echo "$(1) is missing"; exit 1; }; \
    cmp -s $(1) $@ || { cp $(1) $@; echo "copied $(1)"; }

$(HANDOFF_WORK)/pcn_tile/6_final.odb: handoff-force
	$(call handoff_copy,$(HANDOFF_TILE_DB))

$(HANDOFF_WORK)/pcn_top/6_final.odb: handoff-force
	$(call handoff_copy,$(HANDOFF_TOP_DB))

# LAYOUT
$(HANDOFF_OUT)/gds/pcn_tile.gds: handoff-force
	$(call handoff_copy,$(HANDOFF_TILE_GDS))

$(HANDOFF_OUT)/gds/pcn_top.gds: handoff-force
	$(call handoff_copy,$(HANDOFF_TOP_GDS))

# PARASITICS
$(HANDOFF_OUT)/spef/%_$(HANDOFF_RC_CORNER).spef: $(HANDOFF_WORK)/%/6_final.odb $(HANDOFF_SCRIPTS)/write_spef.tcl
	$(call handoff_run,$*,spef,$(HANDOFF_SCRIPTS)/write_spef.tcl, \
	    HANDOFF_DB=$< HANDOFF_RC_CORNER=$(HANDOFF_RC_CORNER) HANDOFF_OUT=$@)

# ABSTRACTS
# The tile keeps its M6 bands open for the top's routing. The top is closed on
# every layer it uses.
$(HANDOFF_OUT)/lef/pcn_tile.lef: $(HANDOFF_WORK)/pcn_tile/6_final.odb $(HANDOFF_SCRIPTS)/write_abstract.tcl
	$(call handoff_run,pcn_tile,abstract,$(HANDOFF_SCRIPTS)/write_abstract.tcl, \
	    HANDOFF_DB=$< HANDOFF_OPEN_BANDS=1 HANDOFF_LEF_ARGS= HANDOFF_OUT=$@)

$(HANDOFF_OUT)/lef/pcn_top.lef: $(HANDOFF_WORK)/pcn_top/6_final.odb $(HANDOFF_SCRIPTS)/write_abstract.tcl
	$(call handoff_run,pcn_top,abstract,$(HANDOFF_SCRIPTS)/write_abstract.tcl, \
	    HANDOFF_DB=$< HANDOFF_OPEN_BANDS=0 HANDOFF_LEF_ARGS=-bloat_occupied_layers HANDOFF_OUT=$@)

# NETLISTS
$(HANDOFF_OUT)/verilog/%.v: $(HANDOFF_WORK)/%/6_final.odb $(HANDOFF_SCRIPTS)/write_netlist.tcl
	$(call handoff_run,$*,netlist,$(HANDOFF_SCRIPTS)/write_netlist.tcl, \
	    HANDOFF_DB=$< HANDOFF_SUPPLIES=0 HANDOFF_OUT=$@)

$(HANDOFF_OUT)/verilog/%_pg.v: $(HANDOFF_WORK)/%/6_final.odb $(HANDOFF_SCRIPTS)/write_netlist.tcl
	$(call handoff_run,$*,netlist_pg,$(HANDOFF_SCRIPTS)/write_netlist.tcl, \
	    HANDOFF_DB=$< HANDOFF_SUPPLIES=1 HANDOFF_OUT=$@)

# TIMING VIEWS
# One corner a session, from the flow SDC and the handoff's own SPEF. The
# top's view links the tile's view of the same corner.
$(HANDOFF_OUT)/lib/pcn_tile_%.lib: $(HANDOFF_WORK)/pcn_tile/6_final.odb \
        $(HANDOFF_OUT)/spef/pcn_tile_$(HANDOFF_RC_CORNER).spef \
        $(HANDOFF_OUT)/sdc/pcn_tile_flow.sdc $(HANDOFF_SCRIPTS)/write_liberty.tcl
	$(call handoff_run,pcn_tile,liberty_$*,$(HANDOFF_SCRIPTS)/write_liberty.tcl, \
	    HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	    HANDOFF_CORNER=$* HANDOFF_CELL=pcn_tile HANDOFF_LIBS= HANDOFF_OUT=$@)

$(HANDOFF_OUT)/lib/pcn_top_%.lib: $(HANDOFF_WORK)/pcn_top/6_final.odb \
        $(HANDOFF_OUT)/spef/pcn_top_$(HANDOFF_RC_CORNER).spef \
        $(HANDOFF_OUT)/sdc/pcn_top_flow.sdc $(HANDOFF_OUT)/lib/pcn_tile_%.lib $(HANDOFF_SCRIPTS)/write_liberty.tcl
	$(call handoff_run,pcn_top,liberty_$*,$(HANDOFF_SCRIPTS)/write_liberty.tcl, \
	    HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	    HANDOFF_CORNER=$* HANDOFF_CELL=pcn_top HANDOFF_LIBS="$(word 4,$^) $(HANDOFF_SRAM_LIB)" HANDOFF_OUT=$@)

# CONSTRAINTS AND POWER INTENT
# The mode files source the flow SDC beside them, so it is copied too.
$(HANDOFF_OUT)/sdc/%.sdc: $(HANDOFF_ROOT)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The RTL UPF names the tiles only. The handoff's also names every strip
# buffer of the routed netlist, which the flow places on VDD_PRB, so that a
# tool reading it keeps them out of PD_TOP.
$(HANDOFF_OUT)/upf/pcn_top.upf: $(HANDOFF_ROOT)/upf/pcn_top.upf $(HANDOFF_OUT)/verilog/pcn_top.v \
        $(HANDOFF_SCRIPTS)/layout_upf.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/layout_upf.py --upf $< --netlist $(word 2,$^) --out $@

# MANIFEST
HANDOFF_FILES := \
    $(foreach level,$(HANDOFF_LEVELS), \
        gds/$(level).gds lef/$(level).lef verilog/$(level).v verilog/$(level)_pg.v \
        $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib) \
        spef/$(level)_$(HANDOFF_RC_CORNER).spef \
        $(foreach mode,flow $(HANDOFF_MODES),sdc/$(level)_$(mode).sdc)) \
    upf/pcn_top.upf

# Made on every run, since the commit and the tree's state may change without
# any view changing. The file is rewritten only when its content differs.
$(HANDOFF_OUT)/MANIFEST.tsv: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_FILES)) $(HANDOFF_SCRIPTS)/manifest.py handoff-force
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --root $(HANDOFF_ROOT) --handoff $(HANDOFF_OUT) \
	    --level pcn_tile $(HANDOFF_TILE_VARIANT) $(HANDOFF_TILE_DB) $(HANDOFF_TILE_GDS) $(HANDOFF_WORK)/pcn_tile/6_final.odb \
	    --level pcn_top $(HANDOFF_TOP_VARIANT) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_WORK)/pcn_top/6_final.odb \
	    --reference $(HANDOFF_SRAM_LEF) --reference $(HANDOFF_SRAM_LIB) \
	    $(HANDOFF_FILES)

# CHECKS
# check_views.tcl is the tile flow's own check of its abstract and timing
# views (bands open, every port, fast view faster), run here on the handoff's.
$(HANDOFF_WORK)/tile_views.ok: $(addprefix $(HANDOFF_OUT)/,lef/pcn_tile.lef lib/pcn_tile_slow.lib lib/pcn_tile_fast.lib) \
        $(HANDOFF_WORK)/pcn_tile/6_final.odb $(HANDOFF_ROOT)/flow/pcn_tile/check_views.tcl
	$(call handoff_run,pcn_tile,check_views,$(HANDOFF_ROOT)/flow/pcn_tile/check_views.tcl, \
	    CHECK_DB=$(word 4,$^) CHECK_LEF=$< CHECK_SLOW_LIB=$(word 2,$^) CHECK_FAST_LIB=$(word 3,$^))
	touch $@

# Exit 1 is a miss, exit 2 a check that could not run.
HANDOFF_CHECK = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_handoff.py --flow-home $(FLOW_HOME) \
    --config $(HANDOFF_ROOT)/flow/pcn_top/config.mk --threads $(HANDOFF_THREADS) \
    --rc-corner $(HANDOFF_RC_CORNER) --sram $(HANDOFF_SRAM_LIB) $(HANDOFF_SRAM_LEF)

$(HANDOFF_WORK)/check.ok: $(HANDOFF_OUT)/MANIFEST.tsv $(wildcard $(HANDOFF_SCRIPTS)/check_*)
	$(HANDOFF_CHECK) --handoff $(HANDOFF_OUT) --work $(HANDOFF_WORK)/check
	touch $@

# The check must fail on a copy of the handoff with the tile's slow Liberty cut
# in half, the tile's SPEF cut after its first 1000 nets, the top's SPEF
# removed and the RTL UPF in place of the handoff's, and name all four. The
# copy shares its files with the handoff through hard links, so each spoiled
# file is written anew and moved over its link.
HANDOFF_SPOILED := $(HANDOFF_WORK)/spoiled
HANDOFF_TILE_SPEF := spef/pcn_tile_$(HANDOFF_RC_CORNER).spef
HANDOFF_TOP_SPEF := spef/pcn_top_$(HANDOFF_RC_CORNER).spef

handoff-check-spoiled:
	$(MAKE) -j1 --no-print-directory handoff-views
	rm -rf $(HANDOFF_SPOILED)
	cp -al $(HANDOFF_OUT) $(HANDOFF_SPOILED)
	head -c $$(( $$(stat -c %s $(HANDOFF_OUT)/lib/pcn_tile_slow.lib) / 2 )) $(HANDOFF_OUT)/lib/pcn_tile_slow.lib \
	    > $(HANDOFF_SPOILED)/lib/pcn_tile_slow.lib.cut
	mv $(HANDOFF_SPOILED)/lib/pcn_tile_slow.lib.cut $(HANDOFF_SPOILED)/lib/pcn_tile_slow.lib
	awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(HANDOFF_OUT)/$(HANDOFF_TILE_SPEF) \
	    > $(HANDOFF_SPOILED)/$(HANDOFF_TILE_SPEF).cut
	mv $(HANDOFF_SPOILED)/$(HANDOFF_TILE_SPEF).cut $(HANDOFF_SPOILED)/$(HANDOFF_TILE_SPEF)
	rm $(HANDOFF_SPOILED)/$(HANDOFF_TOP_SPEF)
	cp $(HANDOFF_ROOT)/upf/pcn_top.upf $(HANDOFF_SPOILED)/upf/pcn_top.upf.rtl
	mv $(HANDOFF_SPOILED)/upf/pcn_top.upf.rtl $(HANDOFF_SPOILED)/upf/pcn_top.upf
	$(HANDOFF_CHECK) --handoff $(HANDOFF_SPOILED) --work $(HANDOFF_WORK)/check_spoiled \
	    > $(HANDOFF_WORK)/check_spoiled.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/check_spoiled.log; \
	    if [ $$status -ne 1 ]; then echo "FAIL the spoiled handoff gave exit $$status, expected 1"; exit 1; fi
	@for text in 'lib/pcn_tile_slow.lib can.t be read' '$(HANDOFF_TOP_SPEF) is missing' \
	        'pcn_top slow func: could not run' 'pcn_tile typical func: $(HANDOFF_TILE_SPEF) annotates 1000 of' \
	        '8192 of 8192 strip buffers of verilog/pcn_top.v are no elements of PD_PRB'; do \
	    grep -q "MISS .*$$text" $(HANDOFF_WORK)/check_spoiled.log || { echo "FAIL no miss for: $$text"; exit 1; }; \
	done
	@echo "PASS spoiled handoff: the cut Liberty, the cut SPEF, the missing SPEF and the RTL UPF were caught"

# TARGETS
# Each session is pinned to HANDOFF_THREADS, so the views are built one at a time.
.PHONY: handoff handoff-views handoff-check handoff-check-spoiled
handoff:
	$(MAKE) -j1 --no-print-directory $(HANDOFF_WORK)/tile_views.ok $(HANDOFF_WORK)/check.ok

handoff-views:
	$(MAKE) -j1 --no-print-directory $(HANDOFF_OUT)/MANIFEST.tsv

handoff-check:
	$(MAKE) -j1 --no-print-directory $(HANDOFF_WORK)/check.ok
