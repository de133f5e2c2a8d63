# ============================================================================
# synth_units.mk   gatesyn synthesis with the units kept (release 1.4)
# ============================================================================

# tools/synth_units.tcl reads SYNTH_SDC_UNITS beside the inputs of synth.tcl,
# and SYNTH_BORDERS (times to keep at the kept ports) or SYNTH_WRITE_BORDERS
# (where to write them).
UNITS_SYNTH_SCRIPT   = $(ROOT)/tools/synth_units.tcl
UNITS_BORDERS        = $(ROOT)/tools/synth_borders.txt
UNITS_SYNTH_SDC      = $(ROOT)/constraints/$(TOP)_units_synth.sdc
UNITS_SYNTH_COMMAND  = SYNTH_SDC_UNITS=$(UNITS_SYNTH_SDC) SYNTH_BORDERS=$(UNITS_BORDERS) \
                       $(SYNTH_TOOL) $(UNITS_SYNTH_SCRIPT)
UNITS_BORDERS_COMMAND = SYNTH_SDC_UNITS=$(UNITS_SYNTH_SDC) SYNTH_WRITE_BORDERS=$(UNITS_BORDERS) \
                        $(SYNTH_TOOL) $(UNITS_SYNTH_SCRIPT)
