# ============================================================================
# tools.mk   the tools behind each build step
# ============================================================================

# Synthesis: gatesyn runs tools/synth.tcl, which reads its inputs from the
# environment (SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS).
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := $(ROOT)/tools/synth.tcl
SYNTH_COMMAND  = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout: laypnr takes the flow's OpenROAD scripts in place of openroad.
LAYOUT_TOOL   := $(or $(shell command -v laypnr),$(error laypnr is not on PATH))
LAYOUT_SHELL   = $(LAYOUT_TOOL) -exit

# laypnr's tree builder spends skew on timing unless it is bounded. 30 ps
# keeps the port registers within the specification's 5% of the period.
# Its leaves aimed at a slew that the return FIFO's wide leaves missed: on
# run r16 sign-off read 72.6 ps at the typical corner, over its 60 ps. The
# aim (-max_sink_slew) and a cluster span of 25 um bring them to 57 ps at
# the slow corner (r19). Hold repair keeps nothing in hand at ends that
# already meet the margin.
LAYOUT_SETTINGS = CTS_ARGS='-max_skew 30 -repair_clock_nets -max_sink_slew 60 -sink_clustering_max_diameter 25' \
                  HOLD_REPAIR_OPTIONS=-hold_missed_only \
                  LAYOUT_TOOL_SETTINGS=$(ROOT)/tools/layout_settings.tcl

# Simulation and equivalence
SIMULATOR     := poppy
EQUIVALENCE   := eqcheck

TOOL_VERSIONS  = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
