# ============================================================================
# layout_spare.mk   gatesyn and laypnr settings of release 1.4
# ============================================================================

# Read after tools.mk, layout_1100.mk and synth_units.mk. In the sub-make of
# the ECO-ready layout (FLOW_NAME=1100_spare) synthesis keeps the units and
# reads the base's border times, and laypnr takes the grade's settings.
ifeq ($(FLOW_NAME),1100_spare)
SYNTH_SCRIPT    = $(UNITS_SYNTH_SCRIPT)
SYNTH_COMMAND   = $(UNITS_SYNTH_COMMAND)
SYNTH_INPUTS    = $(UNITS_BORDERS) $(UNITS_SYNTH_SDC)
LAYOUT_SETTINGS = CTS_ARGS='-max_skew 30 -repair_clock_nets -max_sink_slew 60 -sink_clustering_max_diameter 25 -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120' \
                  HOLD_REPAIR_OPTIONS=-hold_missed_only \
                  LAYOUT_TOOL_SETTINGS=$(ROOT)/tools/layout_settings.tcl
endif
