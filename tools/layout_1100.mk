# ============================================================================
# layout_1100.mk   laypnr settings of the 1,100 MHz grade
# ============================================================================

# Read after tools.mk. In the grade's sub-make (FLOW_NAME=1100) they take the
# place of LAYOUT_SETTINGS. The tree builder picks its cells' library from
# the libraries it is given unless -library names one. For release 1.1 it
# kept to the SLVT buffers (run r22, about 270 ps of insertion at SS); on the
# grade's first netlist it took the RVT ones, and the tree came out at 382
# to 431 ps (run g01), which pushes every port's budget back by the mean
# arrival. The grade names the SLVT buffer library, as release 1.1's tree is.
ifeq ($(FLOW_NAME),1100)
LAYOUT_SETTINGS = CTS_ARGS='-max_skew 30 -repair_clock_nets -max_sink_slew 60 -sink_clustering_max_diameter 25 -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120' \
                  HOLD_REPAIR_OPTIONS=-hold_missed_only \
                  LAYOUT_TOOL_SETTINGS=$(ROOT)/tools/layout_settings.tcl
endif
