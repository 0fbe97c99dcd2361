# SETTINGS
IR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IR_SCRIPTS := $(IR_ROOT)/scripts/ir
IR_WORK := $(IR_ROOT)/build/ir
IR_RESULTS := $(IR_ROOT)/build/pcn_top/results/asap7/pcn_top/base
IR_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
IR_THREADS := 4
IR_OPENROAD := openroad -no_splash -no_init -threads $(IR_THREADS)

# The top's share of the 3% limit at 1.25 times peak load.
IR_LOAD_SCALE := 1.25
IR_LIMIT_PCT := 2.5
IR_RAM_MW := 4.0
IR_PAD_UM := 24

# Standard cells take their power under the workload from the sign-off runs'
# power/instances.tsv, which make signoff writes before ir-report. Without it
# the analysis stops. IR_POWER=timer takes the timer's power at the assumed
# peak activity instead, and is only for comparison.
IR_POWER ?= workload
IR_INST_POWER ?= $(IR_ROOT)/build/signoff/pcn_top/power/instances.tsv

# M8 and M9 take the resistance that sign-off gives them (kOhm/um at the
# narrowest width, 0.4 ohm a square). The extraction rules' 8.4e-3 and 8.9e-3
# read about 5% less drop.
IR_M8_RES := 0.01
IR_M9_RES := 0.01

IR_TILE_RUN := $(IR_ROOT)/build/signoff/pcn_tile
IR_TILE_LIB := $(IR_ROOT)/build/pcn_top/tile_views/pcn_tile_typical.lib
IR_TILE_DB ?= $(IR_ROOT)/build/pcn_tile/results/asap7/pcn_tile/eco/6_final.odb
IR_TILE_SPEF ?= $(wildcard $(IR_TILE_RUN)/parasitics/TT.spef)
IR_TILE_POWER ?= $(IR_TILE_RUN)/power/instances.tsv

# Both levels' drops add up on a rail. The tile's share is the rest of the limit.
IR_RAIL_LIMIT_PCT := 3.0
IR_TILE_LIMIT_PCT := 0.5

IR_FLOORPLAN_DB ?= $(firstword $(wildcard $(addprefix $(IR_RESULTS)/,3_place.odb 2_floorplan.odb)))
IR_FINAL_DB ?= $(IR_RESULTS)/6_final.odb
IR_FINAL_SPEF ?= $(wildcard $(IR_ROOT)/build/signoff/pcn_top/parasitics/TT.spef)
IR_SOURCES_FROM ?= $(if $(wildcard $(IR_FINAL_DB)),final,floorplan)

.PHONY: ir-floorplan ir-report ir-mutant ir-tile-mutant ir-sources ir-tile-peak ir-force
.PHONY: ir-top-power ir-tile-power

ir-force:

# WORKLOAD POWER
IR_POWER_CHECK = case "$(IR_POWER)" in \
    workload) [ -s "$(1)" ] || { echo "IR: no workload power for $(2), $(1) is missing." \
        "Run the sign-off runs first, or set IR_POWER=timer for the timer's power." >&2; exit 2; } ;; \
    timer) echo "IR: $(2) takes the timer's power at the assumed activity (IR_POWER=timer)" ;; \
    *) echo "IR: IR_POWER is workload or timer, not $(IR_POWER)" >&2; exit 2 ;; \
    esac

ir-top-power:
	@$(call IR_POWER_CHECK,$(IR_INST_POWER),pcn_top)

ir-tile-power:
	@$(call IR_POWER_CHECK,$(IR_TILE_POWER),pcn_tile)

# TILE AT PEAK
# The tile's sign-off power is taken over the workload's toggle phase, in which
# every probe net toggles each cycle and every lane carries a word: the peak load.
ir-tile-peak: $(IR_WORK)/tile/peak.tsv

$(IR_WORK)/tile/peak.tsv: $(IR_TILE_RUN)/report.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("peak_mw\t%.3f" % figures["power_mw"]); print("window_ns\t%.1f" % figures["workload_ns"])' $< > $@.new
	mv $@.new $@
	@echo "tile power at peak: $$(awk '$$1 == "peak_mw" {print $$2}' $@) mW, from $(IR_TILE_RUN)"

# DATABASE COPIES AND BUMPS
# The top's flow may rewrite its results at any time, so each run reads its own copy.
$(IR_WORK)/floorplan/pcn_top.odb: $(IR_FLOORPLAN_DB) ir-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo $(notdir $<) > $(@D)/source.txt; echo "copied $<"; }

$(IR_WORK)/final/pcn_top.odb: $(IR_FINAL_DB) ir-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo $(notdir $<) > $(@D)/source.txt; echo "copied $<"; }

$(IR_WORK)/tile/%/pcn_tile.odb: $(IR_TILE_DB) ir-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo $(notdir $<) > $(@D)/source.txt; echo "copied $<"; }

$(IR_WORK)/%/pcn_tile_typical.lib: $(IR_TILE_LIB) ir-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(IR_WORK)/%/points.tsv: $(IR_WORK)/%/pcn_top.odb $(IR_SCRIPTS)/bumps.py
	$(IR_OPENROAD) -python $(IR_SCRIPTS)/bumps.py --db $< --pad $(IR_PAD_UM) --table $(@D)/bumps.tsv \
	    --points $@.new --toml $(@D)/pcn_top.sources.toml \
	    --origin $$(cat $(@D)/source.txt) > $(@D)/bumps.log 2>&1; \
	    status=$$?; grep -v '^\[' $(@D)/bumps.log; [ $$status = 0 ] || exit 1
	mv $@.new $@

# ANALYSIS
# IR_TOP folder, points file, SPEF. IR_TILE folder, feed (pins or edge). Each
# clears its folder's last results and leaves its exit code in the shell
# variable top or tile for the summary.
define IR_TOP
	rm -f $(addprefix $(IR_WORK)/$(1)/,summary.tsv loads.tsv feeds.tsv *.voltage.csv *.em.csv); \
	IR_OUT=$(IR_WORK)/$(1) IR_DB=$(IR_WORK)/$(1)/pcn_top.odb IR_POINTS=$(2) IR_SPEF=$(3) \
	    IR_TILE_LIB=$(IR_WORK)/$(1)/pcn_tile_typical.lib \
	    IR_TILE_MW=$$(awk '$$1 == "peak_mw" {print $$2}' $(IR_WORK)/tile/peak.tsv) IR_RAM_MW=$(IR_RAM_MW) \
	    IR_POWER=$(IR_POWER) IR_INST_POWER=$(IR_INST_POWER) \
	    IR_LOAD_SCALE=$(IR_LOAD_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_M8_RES=$(IR_M8_RES) IR_M9_RES=$(IR_M9_RES) \
	    PLATFORM_DIR=$(IR_PLATFORM) $(IR_OPENROAD) -exit $(IR_SCRIPTS)/ir.tcl > $(IR_WORK)/$(1)/ir.log 2>&1; \
	    top=$$?; \
	    [ $$top = 0 ] || grep -E '^\[(ERROR|WARNING FLW)|^Error' $(IR_WORK)/$(1)/ir.log | tail -5
endef

define IR_TILE
	rm -f $(addprefix $(IR_WORK)/tile/$(1)/,sources.tsv loads.tsv *.voltage.csv *.em.csv); \
	IR_OUT=$(IR_WORK)/tile/$(1) IR_DB=$(IR_WORK)/tile/$(1)/pcn_tile.odb IR_SPEF=$(IR_TILE_SPEF) IR_TILE_FEED=$(2) \
	    IR_TILE_MW=$$(awk '$$1 == "peak_mw" {print $$2}' $(IR_WORK)/tile/peak.tsv) IR_LOAD_SCALE=$(IR_LOAD_SCALE) \
	    IR_POWER=$(IR_POWER) IR_TILE_POWER=$(IR_TILE_POWER) \
	    PLATFORM_DIR=$(IR_PLATFORM) $(IR_OPENROAD) -exit $(IR_SCRIPTS)/ir_tile.tcl > $(IR_WORK)/tile/$(1)/ir.log 2>&1; \
	    tile=$$?; \
	    [ $$tile = 0 ] || grep -E '^\[(ERROR|WARNING FLW)|^Error' $(IR_WORK)/tile/$(1)/ir.log | tail -5
endef

# IR_MAP run folder, design, net, nominal volts. A map that fails is counted in maps.
define IR_MAP
	python3 $(IR_SCRIPTS)/drop_map.py $(1) $(3) --nominal $(4) --out $(IR_WORK)/final/maps/$(2)_$(3).png \
	    --title "$(2) $(3) at $(IR_LOAD_SCALE)x peak" || maps=$$((maps + 1))
endef

IR_SUMMARY = python3 $(IR_SCRIPTS)/summary.py --rail-limit $(IR_RAIL_LIMIT_PCT) --tile-limit $(IR_TILE_LIMIT_PCT)

ir-floorplan: ir-top-power $(IR_WORK)/floorplan/points.tsv $(IR_WORK)/floorplan/pcn_tile_typical.lib \
    $(IR_WORK)/tile/peak.tsv
	$(call IR_TOP,floorplan,$(IR_WORK)/floorplan/points.tsv,); \
	    $(IR_SUMMARY) --out $(IR_WORK)/floorplan --top $(IR_WORK)/floorplan --top-status $$top \
	    --title "Static IR drop of pcn_top at $(IR_LOAD_SCALE) times peak load ($(notdir $(IR_FLOORPLAN_DB)))"

# The summary gives the verdict. A picture that could not be drawn fails the
# target as well.
IR_MAPS := $(addprefix $(IR_WORK)/final/maps/,pcn_top_VDD.png pcn_top_VDD_PRB.png pcn_top_VSS.png \
    pcn_tile_VDD.png pcn_tile_VSS.png)

ir-report: ir-top-power ir-tile-power $(IR_WORK)/final/points.tsv $(IR_WORK)/final/pcn_tile_typical.lib \
    $(IR_WORK)/tile/peak.tsv $(IR_WORK)/tile/final/pcn_tile.odb
	@rm -f $(IR_MAPS)
	$(call IR_TOP,final,$(IR_WORK)/final/points.tsv,$(IR_FINAL_SPEF)); \
	$(call IR_TILE,final,pins); \
	maps=0; \
	$(call IR_MAP,$(IR_WORK)/final,pcn_top,VDD,0.7); \
	$(call IR_MAP,$(IR_WORK)/final,pcn_top,VDD_PRB,0.7); \
	$(call IR_MAP,$(IR_WORK)/final,pcn_top,VSS,0); \
	$(call IR_MAP,$(IR_WORK)/tile/final,pcn_tile,VDD,0.7); \
	$(call IR_MAP,$(IR_WORK)/tile/final,pcn_tile,VSS,0); \
	$(IR_SUMMARY) --out $(IR_WORK)/final --top $(IR_WORK)/final --top-status $$top \
	    --tile $(IR_WORK)/tile/final --tile-status $$tile --maps $(IR_MAPS) \
	    --title "Static IR drop at $(IR_LOAD_SCALE) times peak load: pcn_top ($(notdir $(IR_FINAL_DB))) and pcn_tile ($(notdir $(IR_TILE_DB)))"; \
	verdict=$$?; \
	[ $$maps = 0 ] || echo "$$maps drop maps could not be drawn"; \
	[ $$verdict = 0 ] && [ $$maps = 0 ]

ir-sources: $(IR_WORK)/$(IR_SOURCES_FROM)/points.tsv
	cp $(IR_WORK)/$(IR_SOURCES_FROM)/pcn_top.sources.toml $(IR_ROOT)/signoff/pcn_top.sources.toml

# SPOILED RUNS
# VDD_PRB keeps only the west bump of each tile row. The run must fail on the
# drop, so this target ends with an error.
ir-mutant: ir-top-power $(IR_WORK)/floorplan/points.tsv $(IR_WORK)/floorplan/pcn_tile_typical.lib \
    $(IR_WORK)/tile/peak.tsv
	@mkdir -p $(IR_WORK)/mutant
	cp $(addprefix $(IR_WORK)/floorplan/,pcn_top.odb pcn_tile_typical.lib source.txt) $(IR_WORK)/mutant/
	awk -F'\t' 'NR == 1 || $$1 != "VDD_PRB" || $$5 == 0' $(IR_WORK)/floorplan/points.tsv > $(IR_WORK)/mutant/points.tsv
	$(call IR_TOP,mutant,$(IR_WORK)/mutant/points.tsv,); \
	    $(IR_SUMMARY) --out $(IR_WORK)/mutant --top $(IR_WORK)/mutant --top-status $$top \
	    --title "Spoiled run: VDD_PRB fed only at the west bump of each tile row"

# The tile is fed only at its southmost pin of each net, as if the top's straps
# reached one edge. The tile's share and, when the top's final run is there,
# the rail sums must fail, so this target ends with an error.
ir-tile-mutant: ir-tile-power $(IR_WORK)/tile/mutant/pcn_tile.odb $(IR_WORK)/tile/peak.tsv
	$(call IR_TILE,mutant,edge); \
	    $(IR_SUMMARY) --out $(IR_WORK)/tile/mutant --tile $(IR_WORK)/tile/mutant --tile-status $$tile \
	    $(if $(wildcard $(IR_WORK)/final/summary.tsv),--top $(IR_WORK)/final) \
	    --title "Spoiled run: pcn_tile fed only at its southmost supply pins"
