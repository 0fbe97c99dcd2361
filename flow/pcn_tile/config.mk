# RUN-TIME COPY
TILE_SRC := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(TILE_SRC)/flow/pcn_tile
TILE_COMMON := $(TILE_SRC)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = pcn_tile
export DESIGN_NICKNAME = pcn_tile

# CORNERS
# CORNER picks the Liberty for synthesis. The later stages read both CORNERS
# and repair at each.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The first flavour gives flops, clock buffers, taps and ties. SLVT is left out: with it,
# repair took the K = 7 tile to 25.4% SLVT, over the specification's 25%, and LVT with RVT
# alone met timing with 25 ps to spare (runs/k_choice.rst).
export ASAP7_USE_VT = LVT RVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TILE_SRC)/rtl/, \
    pcn_pkg.sv \
    pcn_clock_gate.sv \
    pcn_probe_reg.sv \
    pcn_stage1.sv \
    pcn_stage2.sv \
    pcn_select_chain.sv \
    pcn_tile.sv)
export SDC_FILE = $(TILE_SRC)/constraints/pcn_tile_flow.sdc

# ORFS can't read the period from the SDC, where it is a Tcl variable.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock FAx1/HAxp5 map is slow on ASAP7, and the tile has no adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# DIE_AREA and CORE_AREA follow from the synthesized netlist (size_core.tcl).
-include $(WORK_HOME)/core_area.mk

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_COMMON)/scan_swap.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/set_rc.tcl

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# With every pin placed in the floorplan, ORFS skips the placement without
# pins, so the chains are stitched after the timing-driven placement.
export POST_GLOBAL_PLACE_TCL = $(TILE_COMMON)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TILE_FLOW)/repair_rules.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/repair_placed.tcl

# CLOCK TREE
# Port budgets follow the tree, so the SDC is read again in POST_CTS_TCL
# before timing repair. SDC_FILE is unset by then.
export TILE_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_FLOW)/set_rc.tcl
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
