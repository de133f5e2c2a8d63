# ============================================================================
# Makefile   build stages of buddleia_ecc
# ============================================================================

ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(ROOT)/tools/tools.mk

TOP     := buddleia_ecc
THREADS := 8
BUILD   ?= $(ROOT)/build/flow
OUTLINE ?= $(ROOT)/flow/outline.mk

RTL ?= $(ROOT)/rtl/ecc_pkg.sv \
       $(filter-out $(ROOT)/rtl/ecc_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

SYNTH_DIR   := $(BUILD)/synth
NETLIST     := $(SYNTH_DIR)/$(TOP).synth.v
STAMPS      := $(BUILD)/stamps
RESULTS     := $(BUILD)/results/asap7/$(TOP)/base
LOGS        := $(BUILD)/logs/asap7/$(TOP)/base
REPORTS     := $(BUILD)/reports/asap7/$(TOP)/base
FLOW_SDC    := $(ROOT)/constraints/buddleia_ecc_flow.sdc

FLOORPLAN_INPUTS := $(FLOW_SDC) $(OUTLINE) $(addprefix $(ROOT)/flow/,config.mk floorplan.tcl io.tcl pdn.tcl scan_replace.tcl)
PLACE_INPUTS     := $(addprefix $(ROOT)/flow/,config.mk scan_stitch.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
         OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST=$(NETLIST) OUTLINE=$(OUTLINE)

.PHONY: all synth cells outline floorplan place flow-ci check-floorplan timing versions clean FORCE
all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the hashed content changes, so a stage runs
# again only when its own inputs changed and not on a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(FLOW_SDC),$(TOP) $(RTL))

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_INPUTS),)

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(STAMPS)/floorplan.sha $(PLACE_INPUTS),)

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) \
	  SYNTH_THREADS=$(THREADS) $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 $(ROOT)/scripts/outline.py --netlist $@ --counts | tee $(SYNTH_DIR)/counts.txt

cells: $(NETLIST)
	@cat $(SYNTH_DIR)/counts.txt

# The outline is committed, and is written again only on request.
outline: $(NETLIST)
	python3 $(ROOT)/scripts/outline.py --netlist $(NETLIST) --out $(OUTLINE)

# ============================================================================
# Floorplan: die, macros, pins, scan swap, taps, power grid
# ============================================================================

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB_FILE=$@ DEF_FILE=$(RESULTS)/2_floorplan.def $(LAYOUT_SHELL) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/2_def.log

# ============================================================================
# Placement: scan stitch, timing-driven global placement, repair, legalizing
# ============================================================================

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$(RESULTS)/3_3_place_gp.def $(LAYOUT_SHELL) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/3_3_def.log
	ODB_FILE=$@ DEF_FILE=$(RESULTS)/3_place.def $(LAYOUT_SHELL) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/3_def.log

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(RESULTS)/3_place.odb
	python3 $(ROOT)/scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.def \
	  --placed $(RESULTS)/3_place.def --config $(ROOT)/flow/config.mk --outline $(OUTLINE)

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, then holds the floorplan to its targets.
flow-ci: $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) FLOW_SDC=$(FLOW_SDC) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/check_place.tcl
	$(MAKE) --no-print-directory check-floorplan

# Timing of a saved stage in one mode at the slow corner
# (make timing STAGE=3_place MODE=func)
STAGE ?= 3_place
MODE  ?= func
timing: $(RESULTS)/$(STAGE).odb
	REPORT_STAGE=$(STAGE) REPORT_SDC=$(ROOT)/constraints/$(TOP)_$(MODE).sdc $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE)_$(MODE)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
