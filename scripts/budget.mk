# ============================================================================
# budget.mk   slack by path class at 941 and 909 ps
# ============================================================================

# Read like reports.mk, before the Makefile sets its stage variables, so
# these appear only in recipes and recursive variables.

BUDGET_DIR        ?= $(ROOT)/build/analysis_budget
BUDGET_SETUP_MAX  ?= 120
BUDGET_HOLD_MAX   ?= 30
BUDGET_BASE_SDC    = $(ROOT)/constraints/$(TOP)_func.sdc
BUDGET_GRADE_SDC   = $(ROOT)/constraints/$(TOP)_1100_func.sdc

# Release 1.1 (r22, the eco variant) and release 1.2 (r24, log_overflow),
# each with its own hand-off parasitics. Both stay in the base build folder
# when the caller names another one.
BUDGET_WORK     = $(ROOT)/build/flow
budget_variant  = $(if $(filter r22,$(1)),eco,log_overflow)
budget_spef     = $(ROOT)/build/handoff$(if $(filter r24,$(1)),_log_overflow)/$(TOP)_$(2).spef
budget_odb      = $(BUDGET_WORK)/results/asap7/$(TOP)/$(call budget_variant,$(1))/6_final.odb

.PHONY: budget budget-sessions

# ============================================================================
# Sessions
# ============================================================================

# One session a layout, constraint file and corner: setup at SS, hold at FF.
# Hold does not depend on the period, so FF runs on the grade's file alone.
budget_run = BUDGET_SDC=$(3) BUDGET_SPEF=$(call budget_spef,$(1),$(4)) \
  BUDGET_FILE=$(BUDGET_DIR)/$(1)_$(2)_$(4).txt \
  BUDGET_SLACK_MAX=$(if $(filter slow,$(4)),$(BUDGET_SETUP_MAX),$(BUDGET_HOLD_MAX)) \
  $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUDGET_WORK) \
  FLOW_VARIANT=$(call budget_variant,$(1)) CORNERS=$(4) NUM_CORES=4 LOG_DIR=$(BUDGET_DIR)/logs \
  REPORTS_DIR=$(BUDGET_DIR)/logs OBJECTS_DIR=$(BUDGET_DIR)/logs \
  run RUN_SCRIPT=$(ROOT)/scripts/budget_paths.tcl RUN_LOG_NAME_STEM=$(1)_$(2)_$(4) \
  > /dev/null || { tail -5 $(BUDGET_DIR)/logs/$(1)_$(2)_$(4).log; exit 1; }

BUDGET_INPUTS = $(foreach run,r22 r24,$(call budget_odb,$(run)) $(call budget_spef,$(run),slow) $(call budget_spef,$(run),fast))

budget-sessions:
	@for file in $(BUDGET_INPUTS); do \
	  test -f $$file || { echo "budget: no $$file (make eco, log-eco, handoff)"; exit 1; }; \
	done
	@rm -rf $(BUDGET_DIR)
	@mkdir -p $(BUDGET_DIR)/logs
	@$(call budget_run,r22,941,$(BUDGET_BASE_SDC),slow)
	@$(call budget_run,r22,909,$(BUDGET_GRADE_SDC),slow)
	@$(call budget_run,r24,941,$(BUDGET_BASE_SDC),slow)
	@$(call budget_run,r24,909,$(BUDGET_GRADE_SDC),slow)
	@$(call budget_run,r22,909,$(BUDGET_GRADE_SDC),fast)
	@$(call budget_run,r24,909,$(BUDGET_GRADE_SDC),fast)

# ============================================================================
# Table
# ============================================================================

budget: budget-sessions
	@python3 $(ROOT)/scripts/budget_classes.py \
	  --r22-base $(BUDGET_DIR)/r22_941_slow.txt --r22-grade $(BUDGET_DIR)/r22_909_slow.txt \
	  --r24-base $(BUDGET_DIR)/r24_941_slow.txt --r24-grade $(BUDGET_DIR)/r24_909_slow.txt \
	  --r22-hold $(BUDGET_DIR)/r22_909_fast.txt --r24-hold $(BUDGET_DIR)/r24_909_fast.txt \
	  > $(BUDGET_DIR)/budget_table.txt
	@cat $(BUDGET_DIR)/budget_table.txt
