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

# M8 and M9 take the resistance that sign-off gives them (kOhm/um at the
# narrowest width, 0.4 ohm a square). The extraction rules' 8.4e-3 and 8.9e-3
# read about 5% less drop.
IR_M8_RES := 0.01
IR_M9_RES := 0.01

IR_TILE_RUN := $(IR_ROOT)/build/signoff/pcn_tile
IR_TILE_LIB := $(IR_ROOT)/build/pcn_top/tile_views/pcn_tile_typical.lib
IR_FLOORPLAN_DB ?= $(firstword $(wildcard $(addprefix $(IR_RESULTS)/,3_place.odb 2_floorplan.odb)))
IR_FINAL_DB ?= $(IR_RESULTS)/6_final.odb
IR_FINAL_SPEF ?= $(wildcard $(IR_ROOT)/build/signoff/pcn_top/parasitics/TT.spef)
IR_SOURCES_FROM ?= $(if $(wildcard $(IR_FINAL_DB)),final,floorplan)

.PHONY: ir-floorplan ir-report ir-mutant ir-sources ir-tile-peak ir-force

ir-force:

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
# IR_RUN folder, points file, SPEF, title. The verdict is the summary's.
define IR_RUN
	IR_OUT=$(IR_WORK)/$(1) IR_DB=$(IR_WORK)/$(1)/pcn_top.odb IR_POINTS=$(2) IR_SPEF=$(3) \
	    IR_TILE_LIB=$(IR_WORK)/$(1)/pcn_tile_typical.lib \
	    IR_TILE_MW=$$(awk '$$1 == "peak_mw" {print $$2}' $(IR_WORK)/tile/peak.tsv) IR_RAM_MW=$(IR_RAM_MW) \
	    IR_LOAD_SCALE=$(IR_LOAD_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_M8_RES=$(IR_M8_RES) IR_M9_RES=$(IR_M9_RES) \
	    PLATFORM_DIR=$(IR_PLATFORM) $(IR_OPENROAD) -exit $(IR_SCRIPTS)/ir.tcl > $(IR_WORK)/$(1)/ir.log 2>&1; \
	    solver=$$?; \
	    python3 $(IR_SCRIPTS)/summary.py $(IR_WORK)/$(1) --title "$(4)"; \
	    verdict=$$?; \
	    [ $$solver = 0 ] || grep -E '^\[(ERROR|WARNING FLW)|^Error' $(IR_WORK)/$(1)/ir.log | tail -5; \
	    [ $$solver = 0 ] && [ $$verdict = 0 ]
endef

ir-floorplan: $(IR_WORK)/floorplan/points.tsv $(IR_WORK)/floorplan/pcn_tile_typical.lib $(IR_WORK)/tile/peak.tsv
	$(call IR_RUN,floorplan,$<,,Static IR drop of pcn_top at $(IR_LOAD_SCALE) times peak load ($(notdir $(IR_FLOORPLAN_DB))))

ir-report: $(IR_WORK)/final/points.tsv $(IR_WORK)/final/pcn_tile_typical.lib $(IR_WORK)/tile/peak.tsv
	$(call IR_RUN,final,$<,$(IR_FINAL_SPEF),Static IR drop of pcn_top at $(IR_LOAD_SCALE) times peak load (6_final.odb))

ir-sources: $(IR_WORK)/$(IR_SOURCES_FROM)/points.tsv
	cp $(IR_WORK)/$(IR_SOURCES_FROM)/pcn_top.sources.toml $(IR_ROOT)/signoff/pcn_top.sources.toml

# SPOILED RUN
# VDD_PRB keeps only the west bump of each tile row. The run must fail on the
# drop, so this target ends with an error.
ir-mutant: $(IR_WORK)/floorplan/points.tsv $(IR_WORK)/floorplan/pcn_tile_typical.lib $(IR_WORK)/tile/peak.tsv
	@mkdir -p $(IR_WORK)/mutant
	cp $(addprefix $(IR_WORK)/floorplan/,pcn_top.odb pcn_tile_typical.lib source.txt) $(IR_WORK)/mutant/
	awk -F'\t' 'NR == 1 || $$1 != "VDD_PRB" || $$5 == 0' $< > $(IR_WORK)/mutant/points.tsv
	$(call IR_RUN,mutant,$(IR_WORK)/mutant/points.tsv,,Spoiled run: VDD_PRB fed only at the west bump of each tile row)
