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
# The final database of each level is its ECO variant.
HANDOFF_TILE_VARIANT ?= eco
HANDOFF_TILE_RESULTS ?= $(HANDOFF_ROOT)/build/pcn_tile/results/asap7/pcn_tile/$(HANDOFF_TILE_VARIANT)
HANDOFF_TILE_DB ?= $(HANDOFF_TILE_RESULTS)/6_final.odb
HANDOFF_TILE_GDS ?= $(HANDOFF_TILE_RESULTS)/6_final.gds

HANDOFF_TOP_VARIANT ?= eco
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
HANDOFF_VIEW_SCRIPTS := $(addprefix $(HANDOFF_ROOT)/flow/common/,timing_view.tcl view_limits.py)

# One corner a session, from the flow SDC of constraints/ and the handoff's own
# SPEF. The top's view links the tile's view of the same corner.
$(HANDOFF_OUT)/lib/pcn_tile_%.lib: $(HANDOFF_WORK)/pcn_tile/6_final.odb \
        $(HANDOFF_OUT)/spef/pcn_tile_$(HANDOFF_RC_CORNER).spef \
        $(HANDOFF_ROOT)/constraints/pcn_tile_flow.sdc $(HANDOFF_SCRIPTS)/write_liberty.tcl $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_run,pcn_tile,liberty_$*,$(HANDOFF_SCRIPTS)/write_liberty.tcl, \
	    HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	    HANDOFF_CORNER=$* HANDOFF_CELL=pcn_tile HANDOFF_LIBS= HANDOFF_OUT=$@)

$(HANDOFF_OUT)/lib/pcn_top_%.lib: $(HANDOFF_WORK)/pcn_top/6_final.odb \
        $(HANDOFF_OUT)/spef/pcn_top_$(HANDOFF_RC_CORNER).spef \
        $(HANDOFF_ROOT)/constraints/pcn_top_flow.sdc $(HANDOFF_OUT)/lib/pcn_tile_%.lib $(HANDOFF_SCRIPTS)/write_liberty.tcl \
        $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_run,pcn_top,liberty_$*,$(HANDOFF_SCRIPTS)/write_liberty.tcl, \
	    HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	    HANDOFF_CORNER=$* HANDOFF_CELL=pcn_top HANDOFF_LIBS="$(word 4,$^) $(HANDOFF_SRAM_LIB)" HANDOFF_OUT=$@)

# CONSTRAINTS
# Plain SDC of each level in each mode, which write_sdc.tcl writes from the
# level's database and SPEF with the mode file of constraints/, read with the
# tree built. The mode files source the flow SDC and the sign-off helper,
# which the handoff leaves out.
HANDOFF_SIGNOFF_SDC ?= /opt/signoff/sdc.tcl

$(HANDOFF_OUT)/sdc/pcn_tile_%.sdc: $(HANDOFF_WORK)/pcn_tile/6_final.odb \
        $(HANDOFF_OUT)/spef/pcn_tile_$(HANDOFF_RC_CORNER).spef $(HANDOFF_ROOT)/constraints/pcn_tile_%.sdc \
        $(HANDOFF_ROOT)/constraints/pcn_tile_flow.sdc $(HANDOFF_SIGNOFF_SDC) $(HANDOFF_SCRIPTS)/write_sdc.tcl
	$(call handoff_run,pcn_tile,sdc_$*,$(HANDOFF_SCRIPTS)/write_sdc.tcl, \
	    HANDOFF_DB=$< HANDOFF_SOURCE_DB=$(HANDOFF_TILE_DB) HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	    HANDOFF_LIBS_SLOW= HANDOFF_LIBS_FAST= HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_OUT=$@)

$(HANDOFF_OUT)/sdc/pcn_top_%.sdc: $(HANDOFF_WORK)/pcn_top/6_final.odb \
        $(HANDOFF_OUT)/spef/pcn_top_$(HANDOFF_RC_CORNER).spef $(HANDOFF_ROOT)/constraints/pcn_top_%.sdc \
        $(HANDOFF_ROOT)/constraints/pcn_top_flow.sdc $(HANDOFF_SIGNOFF_SDC) $(HANDOFF_SCRIPTS)/write_sdc.tcl \
        $(HANDOFF_OUT)/lib/pcn_tile_slow.lib $(HANDOFF_OUT)/lib/pcn_tile_fast.lib
	$(call handoff_run,pcn_top,sdc_$*,$(HANDOFF_SCRIPTS)/write_sdc.tcl, \
	    HANDOFF_DB=$< HANDOFF_SOURCE_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	    HANDOFF_LIBS_SLOW="$(word 7,$^) $(HANDOFF_SRAM_LIB)" HANDOFF_LIBS_FAST="$(word 8,$^) $(HANDOFF_SRAM_LIB)" \
	    HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_OUT=$@)

# POWER INTENT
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
        $(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc)) \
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
    --constraints $(HANDOFF_ROOT)/constraints \
    --rc-corner $(HANDOFF_RC_CORNER) --sram $(HANDOFF_SRAM_LIB) $(HANDOFF_SRAM_LEF)

$(HANDOFF_WORK)/check.ok: $(HANDOFF_OUT)/MANIFEST.tsv $(wildcard $(HANDOFF_SCRIPTS)/check_*) \
        $(wildcard $(HANDOFF_ROOT)/constraints/*.sdc)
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
	        'pcn_top func, sdc/pcn_top_func.sdc: could not run' 'pcn_tile func: $(HANDOFF_TILE_SPEF) annotates 1000 of' \
	        '8192 of 8192 strip buffers of verilog/pcn_top.v are no elements of PD_PRB'; do \
	    grep -q "MISS .*$$text" $(HANDOFF_WORK)/check_spoiled.log || { echo "FAIL no miss for: $$text"; exit 1; }; \
	done
	@echo "PASS spoiled handoff: the cut Liberty, the cut SPEF, the missing SPEF and the RTL UPF were caught"

# The SDC part of the check must fail on a copy of the handoff whose top shift
# SDC has lost one exception and whose tile func SDC sources the sign-off
# helper, and name both. The exception dropped is the first command that
# matches HANDOFF_SDC_DROPPED, with its continued lines: the hold false path
# from fabric_clk to the trace_clk registers named as crossing endpoints,
# without which the top's worst hold in shift falls below -100 ps. The top's
# SPEF stays, so that the top is timed.
HANDOFF_SDC_SPOILED := $(HANDOFF_WORK)/sdc_spoiled
HANDOFF_SDC_DROPPED := ^set_false_path -hold[^\n]*\n *-from \[get_clocks \{fabric_clk\}\]

handoff-check-sdc-spoiled:
	$(MAKE) -j1 --no-print-directory handoff-views
	rm -rf $(HANDOFF_SDC_SPOILED)
	cp -al $(HANDOFF_OUT) $(HANDOFF_SDC_SPOILED)
	DROPPED='$(HANDOFF_SDC_DROPPED)' awk '{command = command $$0 "\n"} /\\$$/ {next} \
	    {if (!dropped && command ~ ENVIRON["DROPPED"]) {dropped = 1; printf "%s", command > "/dev/stderr"} \
	     else printf "%s", command; command = ""} END {exit !dropped}' \
	    $(HANDOFF_OUT)/sdc/pcn_top_shift.sdc > $(HANDOFF_SDC_SPOILED)/sdc/pcn_top_shift.sdc.cut \
	    || { echo "FAIL sdc/pcn_top_shift.sdc has no command that matches $(HANDOFF_SDC_DROPPED)"; exit 1; }
	mv $(HANDOFF_SDC_SPOILED)/sdc/pcn_top_shift.sdc.cut $(HANDOFF_SDC_SPOILED)/sdc/pcn_top_shift.sdc
	{ cat $(HANDOFF_OUT)/sdc/pcn_tile_func.sdc; echo "source $(HANDOFF_SIGNOFF_SDC)"; } \
	    > $(HANDOFF_SDC_SPOILED)/sdc/pcn_tile_func.sdc.source
	mv $(HANDOFF_SDC_SPOILED)/sdc/pcn_tile_func.sdc.source $(HANDOFF_SDC_SPOILED)/sdc/pcn_tile_func.sdc
	$(HANDOFF_CHECK) --only-sdc --handoff $(HANDOFF_SDC_SPOILED) --work $(HANDOFF_WORK)/check_sdc_spoiled \
	    > $(HANDOFF_WORK)/check_sdc_spoiled.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/check_sdc_spoiled.log; \
	    if [ $$status -ne 1 ]; then echo "FAIL the spoiled SDC gave exit $$status, expected 1"; exit 1; fi
	@for text in 'sdc/pcn_tile_func.sdc line [0-9]+ is no plain SDC: source sources a file' \
	        'pcn_top (slow|fast) shift: worst (setup|hold) .* ps from sdc/pcn_top_shift.sdc|pcn_top shift: [0-9]+ unconstrained endpoints from sdc/pcn_top_shift.sdc'; do \
	    grep -Eq "^MISS ($$text)" $(HANDOFF_WORK)/check_sdc_spoiled.log || { echo "FAIL no miss for: $$text"; exit 1; }; \
	done
	@echo "PASS spoiled SDC: the dropped exception and the source line were caught"

# TARGETS
# Each session is pinned to HANDOFF_THREADS, so the views are built one at a time.
.PHONY: handoff handoff-views handoff-check handoff-check-spoiled handoff-check-sdc-spoiled
handoff:
	$(MAKE) -j1 --no-print-directory $(HANDOFF_WORK)/tile_views.ok $(HANDOFF_WORK)/check.ok

handoff-views:
	$(MAKE) -j1 --no-print-directory $(HANDOFF_OUT)/MANIFEST.tsv

handoff-check:
	$(MAKE) -j1 --no-print-directory $(HANDOFF_WORK)/check.ok

# SPOILED LAYOUT
# The layout check must also fail on the top's GDS as release 1.0 merged it,
# with the tile given to ORFS as ADDITIONAL_GDS, which doubles the shapes of
# every kit cell that the tile shares with the top. That merge is run again in
# a scratch WORK_HOME on copies of the routed top's DEF, the tile's LEF view
# and the tile's GDS, and only the layout part of the check is run on it.
HANDOFF_GDS_SPOILED := $(HANDOFF_WORK)/gds_spoiled
HANDOFF_GDS_SPOILED_RESULTS := $(HANDOFF_GDS_SPOILED)/results/asap7/pcn_top/base
HANDOFF_TOP_VIEWS ?= $(HANDOFF_ROOT)/build/pcn_top/tile_views

.PHONY: handoff-check-gds-spoiled
handoff-check-gds-spoiled:
	rm -rf $(HANDOFF_GDS_SPOILED)
	mkdir -p $(HANDOFF_GDS_SPOILED_RESULTS) $(HANDOFF_GDS_SPOILED)/logs/asap7/pcn_top/base \
	    $(HANDOFF_GDS_SPOILED)/tile_views $(HANDOFF_GDS_SPOILED)/handoff/gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_GDS_SPOILED_RESULTS)/
	cp $(HANDOFF_TOP_VIEWS)/pcn_tile.lef $(HANDOFF_GDS_SPOILED)/tile_views/
	cp $(HANDOFF_TILE_GDS) $(HANDOFF_GDS_SPOILED)/handoff/gds/pcn_tile.gds
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/pcn_top/config.mk \
	    WORK_HOME=$(HANDOFF_GDS_SPOILED) NUM_CORES=$(HANDOFF_THREADS) \
	    do-gds ADDITIONAL_GDS=$(HANDOFF_GDS_SPOILED)/handoff/gds/pcn_tile.gds
	mv $(HANDOFF_GDS_SPOILED_RESULTS)/6_final.gds $(HANDOFF_GDS_SPOILED)/handoff/gds/pcn_top.gds
	$(HANDOFF_CHECK) --handoff $(HANDOFF_GDS_SPOILED)/handoff --work $(HANDOFF_GDS_SPOILED)/check --only-layout \
	    > $(HANDOFF_GDS_SPOILED)/check.log 2>&1; status=$$?; cat $(HANDOFF_GDS_SPOILED)/check.log; \
	    if [ $$status -ne 1 ]; then echo "FAIL the old merge gave exit $$status, expected 1"; exit 1; fi
	@grep -q "^MISS gds/pcn_top.gds: [0-9]* of [0-9]* kit cells carry more shapes than the kit's GDS" \
	    $(HANDOFF_GDS_SPOILED)/check.log || { echo "FAIL no miss for the doubled kit cells"; exit 1; }
	@grep -q "^ok gds/pcn_tile.gds: its [0-9]* kit cells match the kit's GDS" $(HANDOFF_GDS_SPOILED)/check.log \
	    || { echo "FAIL the tile's own GDS did not pass the kit comparison"; exit 1; }
	@echo "PASS old merge: the doubled kit cells of the top's GDS were caught"
