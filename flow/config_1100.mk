# ============================================================================
# config_1100.mk   flow settings of the 1,100 MHz grade
# ============================================================================

# The grade is release 1.1's flow on the same die, pins, macros, unit
# regions, grid and clock plan, with the grade's constraints. Settings that
# the grade changes stand here, so that the base's own settings and the
# stages built from them stay as they are.

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/config.mk

export SDC_FILE = $(ROOT_DIR)/constraints/buddleia_ecc_1100_flow.sdc

# Placement: the base's unit regions, and a density cap in the two pocket
# mouths beside the mask register files
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/unit_guides_1100.tcl
