# ============================================================================
# layout_spare.mk   gatesyn and laypnr settings of release 1.4
# ============================================================================

# Read after tools.mk, layout_1100.mk and synth_units.mk. In the sub-makes
# of the ECO-ready layouts (FLOW_NAME 1100_spare of release 1.4, 1100_cdc of
# release 1.5) synthesis keeps the units and reads the base's border times,
# and laypnr takes the grade's settings.
ifneq ($(filter 1100_spare 1100_cdc,$(FLOW_NAME)),)
SYNTH_SCRIPT    = $(UNITS_SYNTH_SCRIPT)
SYNTH_COMMAND   = $(UNITS_SYNTH_COMMAND)
SYNTH_INPUTS    = $(UNITS_BORDERS) $(UNITS_SYNTH_SDC)
LAYOUT_SETTINGS = CTS_ARGS='-max_skew 30 -repair_clock_nets -max_sink_slew 60 -sink_clustering_max_diameter 25 -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120' \
                  HOLD_REPAIR_OPTIONS=-hold_missed_only \
                  LAYOUT_TOOL_SETTINGS=$(ROOT)/tools/layout_settings.tcl
endif
