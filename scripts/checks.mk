# ============================================================================
# checks.mk   equivalence, scan shift, reset X and SLVT checks
# ============================================================================

# This file is read before the Makefile sets its stage variables, so these
# appear only in recipes and recursive variables, never in a target line.
include $(ROOT)/tools/checks.mk

# ============================================================================
# Settings
# ============================================================================

# The stage under check, and the make target that builds its database
CHECK_STAGE   ?= 3_place
CHECK_BUILD   ?= place
CHECK_DIR     ?= $(ROOT)/build/checks
CHECK_ODB     ?= $(RESULTS)/$(CHECK_STAGE).odb
CHECK_NETLIST ?= $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_THREADS ?= 4

CLOCKS          := clk_core clk_reg
FUNCTIONAL_HELD := scan_en=0 scan_mode=0
SCAN_OUTPUTS    := scan_out
EQUIV_BUDGET_S  ?= 300

SCAN_RECORD   ?= $(REPORTS)/scan_chains.txt
EQUIV_RTL     ?= $(RTL)
XCHECK_DESIGN ?= rtl
SLVT_INPUT    ?= $(RESULTS)/$(CHECK_STAGE).def
SLVT_LIMIT    ?= 28

CELL_MODELS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS = $(ROOT)/macros/fakeram7_64x256.sv $(ROOT)/macros/fakeregfile_64x64.sv
FLAVOURS     = $(CHECK_DIR)/flavours.v

.PHONY: checks check-netlist equiv scan-check xcheck slvt
checks: equiv scan-check xcheck slvt

# ============================================================================
# Netlist of the stage
# ============================================================================

# Written afresh from the database each time, unless CHECK_NETLIST names
# another file.
check-netlist: $(CHECK_BUILD)
	@mkdir -p $(CHECK_DIR)
	@if [ "$(CHECK_NETLIST)" = "$(CHECK_DIR)/$(CHECK_STAGE).v" ]; then \
	  ODB_FILE=$(CHECK_ODB) NETLIST_FILE=$(CHECK_NETLIST) $(LAYOUT_SHELL) $(ROOT)/scripts/write_netlist.tcl \
	    > $(CHECK_DIR)/$(CHECK_STAGE).log 2>&1 || { tail -20 $(CHECK_DIR)/$(CHECK_STAGE).log; exit 1; }; \
	fi
	@test -s $(CHECK_NETLIST) || { echo "checks: no netlist at $(CHECK_NETLIST)"; exit 1; }
	@echo "checks: netlist $(CHECK_NETLIST)"

# The kit models RVT cells only.
$(FLAVOURS): $(ROOT)/scripts/cell_flavours.py
	@mkdir -p $(@D)
	python3 $< --models $(CELL_MODELS) --out $@

# ============================================================================
# Equivalence with the RTL in functional mode
# ============================================================================

equiv: check-netlist
	@mkdir -p $(CHECK_DIR)/equiv
	python3 $(ROOT)/scripts/netlist_ports.py $(addprefix --drop ,$(SCAN_OUTPUTS)) \
	  $(CHECK_NETLIST) $(CHECK_DIR)/equiv/functional.v
	EQUIV_WORK=$(CHECK_DIR)/equiv EQUIV_TOP=$(TOP) EQUIV_SOURCES="$(EQUIV_RTL)" \
	EQUIV_NETLIST=$(CHECK_DIR)/equiv/functional.v EQUIV_REMOVE="$(SCAN_OUTPUTS)" \
	EQUIV_CLOCKS="$(CLOCKS)" EQUIV_HELD="$(FUNCTIONAL_HELD)" EQUIV_STAGES=$(SYNTH_STAGES) \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(CHECK_THREADS) $(EQUIVALENCE_CHECK)

# ============================================================================
# Scan shift through every chain
# ============================================================================

# The chains are traced from scan_out back to scan_in and held against the
# stitch record, then a pattern is shifted through all of them at once. The
# shift runs even where the trace found a fault, so that both report it.
scan-check: check-netlist $(FLAVOURS)
	@mkdir -p $(CHECK_DIR)/scan
	@if [ -f "$(SCAN_RECORD)" ]; then record="--record $(SCAN_RECORD)"; \
	else record=""; echo "scan: no stitch record at $(SCAN_RECORD), lengths from the netlist alone"; fi; \
	python3 $(ROOT)/scripts/scan_chains.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  $$record --out $(CHECK_DIR)/scan > $(CHECK_DIR)/scan/chains.log 2>&1; \
	traced=$$?; grep -v '^scan: chain' $(CHECK_DIR)/scan/chains.log; \
	if [ ! -f $(CHECK_DIR)/scan/scan_chains.svh ]; then echo "scan: no chains to shift"; exit 1; fi; \
	$(call simulate,scan_shift_tb,$(CHECK_DIR)/scan,$(ROOT)/tests/scan_shift_tb.sv $(CHECK_NETLIST) \
	  $(FLAVOURS) $(CELL_MODELS) $(MACRO_MODELS)) > $(CHECK_DIR)/scan/shift.log 2>&1; \
	shifted=$$?; grep '^scan:' $(CHECK_DIR)/scan/shift.log | grep -v ' 0 wrong$$'; \
	if [ $$traced -ne 0 ] || [ $$shifted -ne 0 ] || ! grep -q '^scan: [0-9]* passed, 0 failed$$' $(CHECK_DIR)/scan/shift.log; then \
	  echo "scan: failed (trace exit $$traced, shift exit $$shifted)"; exit 1; fi

# ============================================================================
# Four-state reset check of the control outputs
# ============================================================================

XCHECK_FILES = $(if $(filter netlist,$(XCHECK_DESIGN)),$(CHECK_NETLIST) $(FLAVOURS),$(RTL))

xcheck: $(if $(filter netlist,$(XCHECK_DESIGN)),check-netlist $(FLAVOURS))
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call simulate,reset_x_tb,,$(ROOT)/tests/reset_x_tb.sv $(XCHECK_FILES) $(CELL_MODELS) $(MACRO_MODELS)) \
	  > $(CHECK_DIR)/xcheck/$(XCHECK_DESIGN).log 2>&1; \
	status=$$?; grep '^xcheck:' $(CHECK_DIR)/xcheck/$(XCHECK_DESIGN).log; \
	if [ $$status -ne 0 ] || ! grep -q '^xcheck: [0-9]* passed, 0 failed$$' $(CHECK_DIR)/xcheck/$(XCHECK_DESIGN).log; then \
	  grep -v '^xcheck:' $(CHECK_DIR)/xcheck/$(XCHECK_DESIGN).log | tail -5; \
	  echo "xcheck: failed on the $(XCHECK_DESIGN) (exit $$status)"; exit 1; fi

# ============================================================================
# SLVT share
# ============================================================================

slvt: $(CHECK_BUILD)
	python3 $(ROOT)/scripts/slvt_share.py $(if $(filter %.v,$(SLVT_INPUT)),--netlist,--def) $(SLVT_INPUT) \
	  --limit $(SLVT_LIMIT)

# The Makefile's own first target stays the default.
.DEFAULT_GOAL :=
