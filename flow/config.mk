# ============================================================================
# config.mk   flow settings for buddleia_ecc on asap7
# ============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = buddleia_ecc
export DESIGN_NICKNAME = buddleia_ecc
export PLATFORM        = asap7

# ============================================================================
# Netlist and constraints
# ============================================================================

# Synthesis runs outside this flow, and its netlist is handed in.
export VERILOG_FILES       = $(SYNTH_NETLIST)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(ROOT_DIR)/constraints/buddleia_ecc_flow.sdc

export NUM_CORES = 8

# ============================================================================
# Libraries and corners
# ============================================================================

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The memories have one typical view, which stands in at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets its own list after this file, so this one overrides it.
# DFFHQx4 has no scan twin. Scan flops stay free so that repair can size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ*

# ============================================================================
# Floorplan
# ============================================================================

OUTLINE ?= $(FLOW_DIR)/outline.mk
include $(OUTLINE)

export IO_CONSTRAINTS      = $(FLOW_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/unit_guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55

# Timing-driven placement weights nets by slack but leaves the netlist as it
# is. On r13 its own buffering added 5,328 buffers, mostly fan-out trees
# inside the nibble maps and the merge logic, and 4,695 of them stayed.
export GPL_KEEP_OVERFLOW      = 0

# ============================================================================
# Routing layers
# ============================================================================

# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ============================================================================
# Wire estimates
# ============================================================================

# Every stage prices clock wires on M5, where the tree's trunks run.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The memories join the register tree after it is built, and timing is
# repaired only once the constraints have been read again behind the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BACKEND_SDC            = $(SDC_FILE)

# Both corners are repaired together, with a little slack kept in hand for
# the routed wires (ps). On run r09 the sign-off timing read the fast
# corner's hold 1 ps above the flow's last figure; 6 ps are kept for the
# difference and for the hold that a block loses when it is timed flat in a
# chip.
export HOLD_SLACK_MARGIN  = 6
export SETUP_SLACK_MARGIN = 5

# Further options of hold repair, and a script of router settings that the
# floorplan stores in the database, from the tool settings
export HOLD_REPAIR_OPTIONS  ?=
export LAYOUT_TOOL_SETTINGS ?=

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# ============================================================================
# Final stage
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# The register file ships no layout.
export GDS_ALLOW_EMPTY = fake.*
