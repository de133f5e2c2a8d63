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
LAYOUT_SETTINGS = CTS_ARGS='-max_skew 30 -repair_clock_nets'

# Simulation and equivalence
SIMULATOR     := poppy
EQUIVALENCE   := eqcheck

TOOL_VERSIONS  = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
