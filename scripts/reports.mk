# ============================================================================
# reports.mk   cell counts, worst paths, power and hold breakdowns
# ============================================================================

# This file is read before the Makefile sets its stage variables, so these
# appear only in recipes and recursive variables, never in a target line.

ANALYSIS_DIR ?= $(ROOT)/build/analysis
SIZE_STAGES   = $(addprefix $(FLOW_NAME)/,2_floorplan 3_place 4_cts 5_1_grt 5_route) $(FINAL_NAME)/6_final

.PHONY: size-report worst-paths power-breakdown port-hold

# ============================================================================
# Cells by kind and stage
# ============================================================================

size-report:
	@mkdir -p $(ANALYSIS_DIR)/cells
	@for stage in $(SIZE_STAGES); do \
	  list=$(ANALYSIS_DIR)/cells/$$(echo $$stage | tr / _); \
	  SIZE_ODB=$(BUILD)/results/asap7/$(TOP)/$$stage.odb SIZE_CELLS=$$list.tsv SIZE_HOLD=$$list.hold \
	    $(LAYOUT_SHELL) $(ROOT)/scripts/size_cells.tcl > $$list.log 2>&1 || \
	    { tail -3 $$list.log; echo "size: cannot read $$stage"; exit 1; }; \
	done
	@python3 $(ROOT)/scripts/size_breakdown.py --netlist $(NETLIST) --out $(ANALYSIS_DIR)/size.txt \
	  $(foreach stage,$(SIZE_STAGES),--stage $(stage)=$(ANALYSIS_DIR)/cells/$(subst /,_,$(stage)).tsv) \
	  --hold $(ANALYSIS_DIR)/cells/$(subst /,_,$(lastword $(SIZE_STAGES))).hold

# ============================================================================
# Worst paths of the final layout
# ============================================================================

# One session a corner, so that each sees its own libraries alone, with the
# hand-off parasitics, which are those of the sign-off timing. Logs stay out
# of the flow's folders.
worst_paths_run = PATHS_SDC=$(FUNC_SDC) PATHS_FILE=$(ANALYSIS_DIR)/worst_paths.txt \
  PATHS_SPEF=$(HANDOFF)/$(TOP)_$(1).spef \
  $(ORFS) FLOW_VARIANT=$(FINAL_NAME) CORNERS=$(1) NUM_CORES=4 LOG_DIR=$(ANALYSIS_DIR)/logs \
  REPORTS_DIR=$(ANALYSIS_DIR)/logs OBJECTS_DIR=$(ANALYSIS_DIR)/logs \
  run RUN_SCRIPT=$(ROOT)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_$(1)

worst-paths: handoff
	@mkdir -p $(ANALYSIS_DIR)/logs
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "worst paths: no $(ECO_RESULTS)/6_final.odb"; exit 1; }
	@{ echo "Written by make worst-paths (scripts/worst_paths.tcl), one session a corner:"; \
	  echo "  $(call worst_paths_run,slow)"; echo "  $(call worst_paths_run,fast)"; echo; } \
	  > $(ANALYSIS_DIR)/worst_paths.txt
	@$(call worst_paths_run,slow) > /dev/null
	@$(call worst_paths_run,fast) > /dev/null
	@cat $(ANALYSIS_DIR)/worst_paths.txt

# ============================================================================
# Power by group, unit and register
# ============================================================================

# A finished sign-off run and the final DEF of its layout, which must be the
# one that the run checked. The clock pin session takes about four minutes.
POWER_RUN     ?= $(ROOT)/build/signoff/full
POWER_DEF     ?= $(ECO_RESULTS)/6_final.def
POWER_NETLIST ?= $(NETLIST)
POWER_LIMITS  ?= $(ROOT)/signoff/$(TOP).limits.toml

power-breakdown:
	@mkdir -p $(ANALYSIS_DIR)
	@python3 $(ROOT)/scripts/power_breakdown.py --run $(POWER_RUN) --def $(POWER_DEF) --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	  --work $(ANALYSIS_DIR)/power --out $(ANALYSIS_DIR)/power_breakdown.txt

# ============================================================================
# Hold padding of the input port registers
# ============================================================================

# One session a corner with the hand-off parasitics, as for the worst paths
port_hold_run = PORT_HOLD_SDC=$(FUNC_SDC) PORT_HOLD_FILE=$(ANALYSIS_DIR)/port_hold.txt \
  PORT_HOLD_SPEF=$(HANDOFF)/$(TOP)_$(1).spef \
  $(ORFS) FLOW_VARIANT=$(FINAL_NAME) CORNERS=$(1) NUM_CORES=4 LOG_DIR=$(ANALYSIS_DIR)/logs \
  REPORTS_DIR=$(ANALYSIS_DIR)/logs OBJECTS_DIR=$(ANALYSIS_DIR)/logs \
  run RUN_SCRIPT=$(ROOT)/scripts/port_hold.tcl RUN_LOG_NAME_STEM=port_hold_$(1)

port-hold: handoff
	@mkdir -p $(ANALYSIS_DIR)/logs
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "port hold: no $(ECO_RESULTS)/6_final.odb"; exit 1; }
	@{ echo "Written by make port-hold (scripts/port_hold.tcl), one session a corner."; echo; } \
	  > $(ANALYSIS_DIR)/port_hold.txt
	@$(call port_hold_run,slow) > /dev/null || { tail -5 $(ANALYSIS_DIR)/logs/port_hold_slow.log; exit 1; }
	@$(call port_hold_run,fast) > /dev/null || { tail -5 $(ANALYSIS_DIR)/logs/port_hold_fast.log; exit 1; }
	@cat $(ANALYSIS_DIR)/port_hold.txt
