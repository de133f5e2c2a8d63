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

# The kept units take constants at their ports from tie cells in their
# parents, up to 27 pins on one tie net. The floorplan's split of such nets
# is skipped, and placement's repair splits those that hold too many pins or
# too much wire. That left the tie cells as they were (91 against 93 in run
# s09), but release 1.4's layout (run s10) is built with it.
export SKIP_REPAIR_TIE_FANOUT = 1
