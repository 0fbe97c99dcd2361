# Read from the run-time copy under build/, so every path below stays inside it.
TOP_SRC := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_SRC)/flow/pcn_top
TOP_COMMON := $(TOP_SRC)/flow/common
TOP_VIEWS ?= $(WORK_HOME)/tile_views
KIT_MACROS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export PLATFORM = asap7
export DESIGN_NAME = pcn_top
export DESIGN_NICKNAME = pcn_top

# CORNERS
# CORNER picks the Liberty for synthesis. The later stages read both CORNERS and
# repair at each. The tile has a view of its own at each corner, the SRAM only
# its typical one.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/pcn_tile_slow.lib $(KIT_MACROS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/pcn_tile_fast.lib $(KIT_MACROS)

# The first flavour gives flops, clock buffers, taps and ties.
export ASAP7_USE_VT = LVT RVT SLVT

# HARDENED TILES AND SRAM MACROS
export ADDITIONAL_LEFS = $(TOP_VIEWS)/pcn_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/pcn_tile_slow.lib $(KIT_MACROS)
export SYNTH_BLACKBOXES = pcn_tile
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TOP_SRC)/rtl/, \
    pcn_pkg.sv \
    pcn_clock_gate.sv \
    pcn_sync.sv \
    pcn_reset_sync.sv \
    pcn_iso_clamp.sv \
    pcn_delay_ram.sv \
    pcn_delay_line.sv \
    pcn_mbist.sv \
    pcn_lane_out.sv \
    pcn_ahb_slave.sv \
    pcn_regs.sv \
    pcn_pwr_ctrl.sv \
    pcn_cfg_engine.sv \
    pcn_capture_ctrl.sv \
    pcn_top.sv)
export SDC_FILE = $(TOP_SRC)/constraints/pcn_top_flow.sdc

# The SDC sets its periods through variables, which ORFS can't parse.
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# DIE_AREA and CORE_AREA follow from the tile's LEF (die_area.tcl). The
# floorplan script places tiles, macros, strips and pins, so the stock pin
# placement and macro placer have nothing left to do.
-include $(WORK_HOME)/die_area.mk

export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/probe_strips.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/tile_blockages.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl

# Scan inputs into the tiles are the top's tightest paths once the tile views
# time input slew, and flat timing must keep 10 ps on them at SS. Repair aims
# for 20 ps to leave room for the routed parasitics.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# report_metrics runs find_timing_paths from every input, which takes many
# minutes with 8,192 probe ports. report_placed.tcl gives the figures instead.
export SKIP_REPORT_METRICS = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The chains are stitched by location once the flops are placed. Port, scan
# and repair buffers come without supply connections, so each stage that adds
# cells connects and counts them.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/connect_supplies.tcl

# improve_placement stops on the cells of the PD_PRB regions (DPL-0400,
# unable to assign single height cell to segment).
export ENABLE_DPO = 0

# CLOCK TREE
# Port budgets follow the tree, so the SDC is read again in POST_CTS_TCL before
# timing repair. SDC_FILE is unset by then.
export TOP_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/connect_supplies.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
