# GDS WIRES
# KLayout's DEF reader joins a routed wire that starts or ends with a segment
# shorter than its width into its neighbour and drops part of it, with only a
# warning in the merge log; sign-off's check of the GDS against the database then
# fails. After each level's merge the wires of the nets named in those warnings
# are added to the GDS from the database (flow/common/gds_wires.py).
#   $(call gds_wires,MERGE_LOG,DEF,ODB,GDS,TOP_CELL)
GDS_WIRES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/common
GDS_WIRES_PYTHON ?= $(or $(PYTHON_EXE),python3)

define gds_wires
$(GDS_WIRES_PYTHON) $(GDS_WIRES_DIR)/gds_wires.py nets --log $(1) --def $(2) --out $(4).joined_nets
WIRE_DB=$(3) WIRE_NETS=$(4).joined_nets WIRE_OUT=$(4).joined_boxes \
    openroad -python -no_splash -exit -threads 1 $(GDS_WIRES_DIR)/wire_boxes.py
$(GDS_WIRES_PYTHON) $(GDS_WIRES_DIR)/gds_wires.py patch --gds $(4) --boxes $(4).joined_boxes --top $(5)
endef
