# ============================================================================
# config_1100_spare.mk   flow settings of the ECO-ready grade layout
# ============================================================================

# Release 1.4: the grade's flow, die, pins, unit regions and clock plan on
# the unit-kept netlist, with spare cell groups placed after the first
# placement (flow/spare_cells.txt holds their plan).

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/config_1100.mk

export SPARE_CELLS_TCL     = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PLAN          = $(FLOW_DIR)/spare_cells.txt
export SPARE_PLACES_SCRIPT = $(ROOT_DIR)/scripts/spare_places.py
export SPARE_CLEARANCE     = 4
