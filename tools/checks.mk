# ============================================================================
# checks.mk   tool commands behind the netlist checks
# ============================================================================

# Equivalence: eqcheck proves the netlist against a reference that gatesyn
# writes from the RTL, guided by the stages of the synthesis run.
EQUIVALENCE_CHECK = $(ROOT)/tools/equiv.sh
SYNTH_STAGES     ?= $(SYNTH_DIR)/stages

# Simulation: Poppy in four states, cell timing off.
# $(call simulate,TOP,INCLUDE FOLDERS,FILES)
simulate = $(SIMULATOR) sim -nospecify --threads 4 --build-threads 4 \
             --top $(1) $(addprefix -I ,$(2)) $(3)
