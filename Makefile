# ============================================================================
# Makefile   build stages of buddleia_ecc
# ============================================================================

ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/layout_1100.mk
include $(ROOT)/tools/synth_units.mk
include $(ROOT)/tools/layout_spare.mk
include $(ROOT)/scripts/checks.mk
include $(ROOT)/scripts/reports.mk
include $(ROOT)/scripts/budget.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/tools/coverage.mk
include $(ROOT)/scripts/coverage_grade.mk
include $(ROOT)/scripts/spare.mk
include $(ROOT)/scripts/perturb.mk

.DEFAULT_GOAL := all

TOP     := buddleia_ecc
THREADS := 8
BUILD   ?= $(ROOT)/build/flow
OUTLINE ?= $(ROOT)/flow/outline.mk

# The flow's settings, and the names of its variants: the flow up to the
# final stage, and the ECO stage's final layout. The 1,100 MHz grade sets
# its own (see Release 1.3 below).
FLOW_CONFIG ?= $(ROOT)/flow/config.mk
FLOW_NAME   ?= base
FINAL_NAME  ?= eco
FUNC_SDC    ?= $(ROOT)/constraints/$(TOP)_func.sdc
SHIFT_SDC   ?= $(ROOT)/constraints/$(TOP)_shift.sdc

RTL ?= $(ROOT)/rtl/ecc_pkg.sv \
       $(filter-out $(ROOT)/rtl/ecc_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

SYNTH_DIR   := $(BUILD)/synth
NETLIST     := $(SYNTH_DIR)/$(TOP).synth.v
STAMPS      := $(BUILD)/stamps
RESULTS     := $(BUILD)/results/asap7/$(TOP)/$(FLOW_NAME)
LOGS        := $(BUILD)/logs/asap7/$(TOP)/$(FLOW_NAME)
REPORTS     := $(BUILD)/reports/asap7/$(TOP)/$(FLOW_NAME)
FLOW_SDC    ?= $(ROOT)/constraints/buddleia_ecc_flow.sdc

# A variant's own settings file joins every stage's inputs.
VARIANT_INPUTS ?=
VARIANT_CONFIG := $(filter-out $(ROOT)/flow/config.mk,$(FLOW_CONFIG)) $(VARIANT_INPUTS)

FLOORPLAN_INPUTS := $(FLOW_SDC) $(OUTLINE) $(ROOT)/tools/layout_settings.tcl $(addprefix $(ROOT)/flow/,config.mk parasitics.tcl floorplan.tcl io.tcl pdn.tcl scan_replace.tcl) $(VARIANT_CONFIG)
PLACE_INPUTS     := $(addprefix $(ROOT)/flow/,config.mk parasitics.tcl unit_guides.tcl scan_stitch.tcl) $(VARIANT_CONFIG)
CTS_INPUTS       := $(ROOT)/tools/tools.mk $(addprefix $(ROOT)/flow/,config.mk parasitics.tcl cts_prepare.tcl cts_repair.tcl) $(VARIANT_CONFIG)
GRT_INPUTS       := $(addprefix $(ROOT)/flow/,config.mk parasitics.tcl global_route.tcl) $(VARIANT_CONFIG)
ROUTE_INPUTS     := $(addprefix $(ROOT)/flow/,config.mk parasitics.tcl) $(VARIANT_CONFIG)
FINAL_INPUTS     := $(addprefix $(ROOT)/flow/,config.mk parasitics.tcl final_report.tcl) $(VARIANT_CONFIG)
ECO_INPUTS       := $(addprefix $(ROOT)/flow/,config.mk parasitics.tcl eco.tcl) $(VARIANT_CONFIG)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_NAME) \
         OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST=$(NETLIST) OUTLINE=$(OUTLINE) \
         $(LAYOUT_SETTINGS)

.PHONY: all synth cells outline floorplan place cts grt route final eco handoff picture unit-picture signoff
.PHONY: flow-ci check-floorplan timing clock-report versions clean FORCE views-check views-compare
all: final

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
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(FLOW_SDC) $(SYNTH_INPUTS),$(TOP) $(RTL))

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_INPUTS),)

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(STAMPS)/floorplan.sha $(PLACE_INPUTS),)

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(STAMPS)/place.sha $(CTS_INPUTS),)

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(STAMPS)/cts.sha $(GRT_INPUTS),)

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(STAMPS)/grt.sha $(ROUTE_INPUTS),)

$(STAMPS)/final.sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(STAMPS)/route.sha $(FINAL_INPUTS),)

$(STAMPS)/eco.sha: $(RESULTS)/6_final.odb FORCE
	$(call stamp,$(STAMPS)/final.sha $(ECO_INPUTS) $(wildcard $(ECO_SPEF_DIR)/*.spef),)

# A DEF beside each saved database, for the tools that cannot read it
write_def = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def \
  $(LAYOUT_SHELL) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$(1)_def.log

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
# Clock tree: memories on the register tree, repair behind the tree
# ============================================================================

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	$(call write_def,4_cts)

# ============================================================================
# Routing: global route (stops on overflow), detailed route, filler cells
# ============================================================================

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
	$(call write_def,5_1_grt)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)

# ============================================================================
# Final: extraction, reports, DEF, netlist, GDS
# ============================================================================

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ============================================================================
# ECO: repair on the routed database, into the eco variant
# ============================================================================

# ECO_SPEF_DIR may name a sign-off run's parasitics of the base layout
# (make eco ECO_SPEF_DIR=build/signoff/backend/parasitics). Without it the
# routed wires are extracted in the ECO session.
ECO_RESULTS  := $(BUILD)/results/asap7/$(TOP)/$(FINAL_NAME)
ECO_SPEF_DIR ?=

eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco.sha
	ECO_RESULTS=$(ECO_RESULTS) ECO_SPEF_DIR=$(or $(ECO_SPEF_DIR),none) \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(ORFS) FLOW_VARIANT=$(FINAL_NAME) do-6_report do-gds

# ============================================================================
# Release 1.2: error log ECO on the routed database of release 1.1
# ============================================================================

# The patches apply to a copy of the frozen RTL and bench, which the ECO's
# own synthesis and sign-off configuration read.
ECO_VARIANT := log_overflow
ECO_DIR     := $(ROOT)/build/$(ECO_VARIANT)
ECO_SOURCE  := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard $(addprefix $(ROOT)/eco/,rtl.patch model.patch bench.patch))
ECO_RTL     := $(ECO_SOURCE)/rtl/ecc_pkg.sv \
               $(filter-out $(ECO_SOURCE)/rtl/ecc_pkg.sv,$(patsubst $(ROOT)/%,$(ECO_SOURCE)/%,$(sort $(wildcard $(ROOT)/rtl/*.sv))))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE)/patched

$(STAMPS)/eco_sources.sha: FORCE
	$(call stamp,$(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ECO_PATCHES)),)

$(ECO_SOURCE)/patched: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, by the frozen script, which equivalence and
# the ECO's netlist edit read
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).synth.v

$(STAMPS)/eco_synth.sha: $(ECO_SOURCE)/patched FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(FLOW_SDC),$(TOP))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(ECO_SYNTH) \
	  SYNTH_THREADS=$(THREADS) $(SYNTH_COMMAND) > $(ECO_SYNTH)/synth.log 2>&1 || \
	  { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# The edit list: the smallest change of the 1.1 netlist that computes what
# the patched RTL's netlist computes at every register, clock gate, memory
# and port. The search is confined to the error logs' registers.
LOG_ECO_RESULTS := $(BUILD)/results/asap7/$(TOP)/$(ECO_VARIANT)
LOG_ECO_LOGS    := $(BUILD)/logs/asap7/$(TOP)/$(ECO_VARIANT)
LOG_ECO_REPORTS := $(BUILD)/reports/asap7/$(TOP)/$(ECO_VARIANT)
LOG_ECO_EDIT    := $(ECO_DIR)/edit.tcl
LOG_ECO_SCOPE   := ^u_sub_[ab]\.u_error_log\.

$(STAMPS)/log_eco_edit_list.sha: $(ECO_NETLIST) $(ECO_RESULTS)/6_final.odb FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_RESULTS)/6_final.v $(ROOT)/scripts/eco_patch.py,$(LOG_ECO_SCOPE))

$(LOG_ECO_EDIT): $(STAMPS)/log_eco_edit_list.sha
	python3 $(ROOT)/scripts/eco_patch.py --base $(ECO_RESULTS)/6_final.v --target $(ECO_NETLIST) \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --scope '$(LOG_ECO_SCOPE)' --prefix eco12 \
	  --edit $@ > $(ECO_DIR)/eco_patch.log 2>&1 || { tail -20 $(ECO_DIR)/eco_patch.log; rm -f $@; exit 1; }
	grep -v '^  changed' $(ECO_DIR)/eco_patch.log

# Edit, scan stitch, placement, global route of the changed nets, and repair
# of the changed paths on estimates, on the eco variant's final database
$(STAMPS)/log_eco_edit.sha: $(LOG_ECO_EDIT) FORCE
	$(call stamp,$(LOG_ECO_EDIT) $(STAMPS)/eco.sha $(ROOT)/flow/log_eco_edit.tcl $(ROOT)/flow/log_eco_repair.tcl $(ROOT)/scripts/spef_drop_nets.py $(ROOT)/flow/global_route.tcl,)

$(LOG_ECO_RESULTS)/6_eco_edit.odb: $(STAMPS)/log_eco_edit.sha
	@mkdir -p $(LOG_ECO_RESULTS) $(LOG_ECO_LOGS)
	LOG_ECO_RESULTS=$(LOG_ECO_RESULTS) LOG_ECO_EDIT=$(LOG_ECO_EDIT) LOG_ECO_SCAN_BASE=$(REPORTS)/scan_chains.txt \
	  $(ORFS) FLOW_VARIANT=eco LOG_DIR=$(LOG_ECO_LOGS) REPORTS_DIR=$(LOG_ECO_REPORTS) \
	  run RUN_SCRIPT=$(ROOT)/flow/log_eco_edit.tcl RUN_LOG_NAME_STEM=8_1_eco_edit

# Detailed route, timing and repair rounds of the changed paths, fill, final
# report and GDS
$(STAMPS)/log_eco_route.sha: $(LOG_ECO_RESULTS)/6_eco_edit.odb FORCE
	$(call stamp,$(STAMPS)/log_eco_edit.sha $(ROOT)/flow/log_eco_route.tcl $(ROOT)/flow/log_eco_repair.tcl,)

$(LOG_ECO_RESULTS)/6_final.odb: $(STAMPS)/log_eco_route.sha
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/log_eco_route.tcl RUN_LOG_NAME_STEM=8_2_eco_route
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

.PHONY: log-eco log-eco-edit
log-eco-edit: $(LOG_ECO_RESULTS)/6_eco_edit.odb
log-eco: $(LOG_ECO_RESULTS)/6_final.odb

# The repair rounds of the ECO, on margins raised above what its changed
# paths have. In the variant log_overflow_repair the edit and route steps
# must meet 35 ps of setup and 30 ps of hold; in log_overflow_route the edit
# step runs on the flow's margins and the route step on the raised ones, so
# that its own rounds act; and at the edit step of log_overflow_stop, 60 ps
# of setup, which three rounds can't reach, must stop the ECO with its
# error. None of them is a release layout; each step's log stays in its
# variant's log folder.
LOG_ECO_TEST_RUN = results=$(BUILD)/results/asap7/$(TOP)/$$variant; \
  logs=$(BUILD)/logs/asap7/$(TOP)/$$variant; \
  rm -rf $$results $$logs; mkdir -p $$results $$logs; \
  LOG_ECO_RESULTS=$$results LOG_ECO_EDIT=$(LOG_ECO_EDIT) LOG_ECO_SCAN_BASE=$(REPORTS)/scan_chains.txt \
    $(ORFS) FLOW_VARIANT=eco LOG_DIR=$$logs REPORTS_DIR=$(BUILD)/reports/asap7/$(TOP)/$$variant $$edit_margins \
    run RUN_SCRIPT=$(ROOT)/flow/log_eco_edit.tcl RUN_LOG_NAME_STEM=8_1_eco_edit > $$logs/make_edit.log 2>&1
LOG_ECO_TEST_ROUTE = $(LOG_ECO_TEST_RUN) || { tail -20 $$logs/make_edit.log; echo "log-eco-repair-test: edit step failed"; exit 1; }; \
  $(ORFS) FLOW_VARIANT=$$variant $$route_margins run RUN_SCRIPT=$(ROOT)/flow/log_eco_route.tcl \
    RUN_LOG_NAME_STEM=8_2_eco_route > $$logs/make_route.log 2>&1 || \
    { tail -20 $$logs/make_route.log; echo "log-eco-repair-test: route step failed"; exit 1; }; \
  grep -h '^eco: \(miss\|setup at\|hold at\|round\|placement\|extracted\)' $$logs/8_1_eco_edit.log $$logs/8_2_eco_route.log

.PHONY: log-eco-repair-test
log-eco-repair-test: $(LOG_ECO_EDIT) $(ECO_RESULTS)/6_final.odb
	@variant=$(ECO_VARIANT)_repair; edit_margins="SETUP_SLACK_MARGIN=35 HOLD_SLACK_MARGIN=30"; \
	route_margins=$$edit_margins; $(LOG_ECO_TEST_ROUTE); \
	$(ORFS) FLOW_VARIANT=$$variant do-6_report do-gds > $$logs/make_final.log 2>&1 || \
	  { tail -20 $$logs/make_final.log; echo "log-eco-repair-test: final report or GDS failed"; exit 1; }; \
	echo "log-eco-repair-test: 35 ps of setup and 30 ps of hold met at both steps"
	@variant=$(ECO_VARIANT)_route; edit_margins=""; route_margins="SETUP_SLACK_MARGIN=35 HOLD_SLACK_MARGIN=30"; \
	$(LOG_ECO_TEST_ROUTE); \
	grep -q '^eco: round 1,' $$logs/8_2_eco_route.log || { echo "log-eco-repair-test: the route step ran no round"; exit 1; }; \
	echo "log-eco-repair-test: 35 ps of setup and 30 ps of hold met by the route step's rounds"
	@variant=$(ECO_VARIANT)_stop; edit_margins="SETUP_SLACK_MARGIN=60"; \
	if $(LOG_ECO_TEST_RUN); then echo "log-eco-repair-test: 60 ps of setup did not stop the ECO"; exit 1; fi; \
	grep -h '^eco: \(placement\|.*after three repair rounds\)' $$logs/8_1_eco_edit.log; \
	grep -q 'after three repair rounds' $$logs/8_1_eco_edit.log || \
	  { echo "log-eco-repair-test: the ECO stopped, but not on its rounds"; exit 1; }; \
	echo "log-eco-repair-test: 60 ps of setup stopped the ECO after three rounds"

# The sign-off command's layout checks on the layout of log_overflow_repair,
# whose resized start cells and hold cells the frozen check must allow
.PHONY: log-eco-repair-signoff
log-eco-repair-signoff:
	@test -f $(BUILD)/results/asap7/$(TOP)/$(ECO_VARIANT)_repair/6_final.def || \
	  { echo "log-eco-repair-signoff: run make log-eco-repair-test first"; exit 1; }
	cd $(ROOT) && signoff run $(ECO_CONFIG) -D layout=$(ECO_VARIANT)_repair \
	  --only frozen,placement,routing,drc,lvs,electrical,slack -j $(THREADS) \
	  --out build/signoff/$(ECO_VARIANT)_repair

# ============================================================================
# Release 1.3: the 1,100 MHz grade
# ============================================================================

# The grade runs this Makefile again in a build folder of its own, on the
# patched RTL of release 1.2 (build/log_overflow/src), with the grade's
# constraints and flow settings, its own variants (1100 up to the final
# stage, 1100_eco for the ECO stage's final layout) and the same outline.
# Any target of this file runs so as grade-TARGET: make grade-place,
# make grade-eco, make grade-handoff, make grade-timing STAGE=3_place.
GRADE_DIR     := $(ROOT)/build/flow_1100
GRADE_RESULTS := $(GRADE_DIR)/results/asap7/$(TOP)/1100_eco
GRADE_VARS     = BUILD=$(GRADE_DIR) FLOW_CONFIG=$(ROOT)/flow/config_1100.mk FLOW_NAME=1100 FINAL_NAME=1100_eco \
                 FLOW_SDC=$(ROOT)/constraints/$(TOP)_1100_flow.sdc FUNC_SDC=$(ROOT)/constraints/$(TOP)_1100_func.sdc \
                 SHIFT_SDC=$(ROOT)/constraints/$(TOP)_1100_shift.sdc \
                 VARIANT_INPUTS="$(ROOT)/tools/layout_1100.mk $(ROOT)/flow/unit_guides_1100.tcl" \
                 RTL="$(ECO_RTL)" ANALYSIS_DIR=$(ROOT)/build/analysis_1100 VIEWS_BASE=$(ROOT)/build/handoff \
                 POWER_LIMITS=$(ROOT)/signoff/$(TOP)_1100.limits.toml UNIT_PICTURE=$(ROOT)/doc/placement_units_1100.png
GRADE_CHECKS  := CHECK_STAGE=6_final CHECK_BUILD=eco CHECK_ODB=$(GRADE_RESULTS)/6_final.odb \
                 CHECK_DIR=$(ROOT)/build/checks_1100 SLVT_INPUT=$(GRADE_RESULTS)/6_final.def XCHECK_DESIGN=netlist
GRADE_CONFIG  := $(ROOT)/signoff/$(TOP)_1100.toml

grade-%: eco-sources
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

.PHONY: grade-final-checks
grade-final-checks: eco-sources
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_CHECKS) checks

# The grade's views written with the base's constraints at 941 ps, checked
# and compared with release 1.1's, for a parent at 1.0625 GHz
GRADE_941_VARS := FUNC_SDC=$(ROOT)/constraints/$(TOP)_func.sdc SHIFT_SDC=$(ROOT)/constraints/$(TOP)_shift.sdc \
                  HANDOFF=$(ROOT)/build/handoff_1100_941 VIEW_WORK=$(ROOT)/build/views_1100_941
.PHONY: grade-views-941
grade-views-941: eco-sources
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_941_VARS) views-check
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_941_VARS) views-compare

# ============================================================================
# Release 1.4: the grade's layout made ready for metal-only ECOs
# ============================================================================

# The grade's RTL, constraints and settings on a synthesis that keeps the
# units (tools/synth_units.mk), with spare cell groups placed after the first
# placement (flow/spare_cells.txt), in a build folder of its own: variants
# 1100_spare up to the final stage and 1100_spare_eco for the ECO stage's
# final layout. Any target runs so as spare-TARGET (make spare-eco).
SPARE_DIR     := $(ROOT)/build/flow_1100_spare
SPARE_RESULTS := $(SPARE_DIR)/results/asap7/$(TOP)/1100_spare_eco
SPARE_NETLIST := $(SPARE_DIR)/synth/$(TOP).synth.v
SPARE_VARS     = BUILD=$(SPARE_DIR) FLOW_CONFIG=$(ROOT)/flow/config_1100_spare.mk FLOW_NAME=1100_spare \
                 FINAL_NAME=1100_spare_eco \
                 FLOW_SDC=$(ROOT)/constraints/$(TOP)_1100_flow.sdc FUNC_SDC=$(ROOT)/constraints/$(TOP)_1100_func.sdc \
                 SHIFT_SDC=$(ROOT)/constraints/$(TOP)_1100_shift.sdc \
                 VARIANT_INPUTS="$(ROOT)/tools/layout_spare.mk $(ROOT)/flow/config_1100.mk $(ROOT)/flow/unit_guides_1100.tcl \
                   $(ROOT)/flow/spare_cells.tcl $(ROOT)/flow/spare_cells.txt $(ROOT)/scripts/spare_places.py" \
                 RTL="$(ECO_RTL)" ANALYSIS_DIR=$(ROOT)/build/analysis_1100_spare VIEWS_BASE=$(ROOT)/build/handoff_1100_eco \
                 POWER_LIMITS=$(ROOT)/signoff/$(TOP)_1100.limits.toml UNIT_PICTURE=$(ROOT)/doc/placement_units_1100_spare.png
SPARE_CHECKS  := CHECK_STAGE=6_final CHECK_BUILD=eco CHECK_ODB=$(SPARE_RESULTS)/6_final.odb \
                 CHECK_DIR=$(ROOT)/build/checks_1100_spare SLVT_INPUT=$(SPARE_RESULTS)/6_final.def XCHECK_DESIGN=netlist
SPARE_CONFIG  := $(ROOT)/signoff/$(TOP)_1100_spare.toml

spare-%: eco-sources
	$(MAKE) --no-print-directory $(SPARE_VARS) $*

.PHONY: spare-final-checks spare-borders
spare-final-checks: eco-sources
	$(MAKE) --no-print-directory $(SPARE_VARS) $(SPARE_CHECKS) checks

# The layout's views written with the base's constraints at 941 ps, checked
# and compared with release 1.1's, for a parent at 1.0625 GHz
SPARE_941_VARS := FUNC_SDC=$(ROOT)/constraints/$(TOP)_func.sdc SHIFT_SDC=$(ROOT)/constraints/$(TOP)_shift.sdc \
                  HANDOFF=$(ROOT)/build/handoff_1100_spare_941 VIEW_WORK=$(ROOT)/build/views_1100_spare_941 \
                  VIEWS_BASE=$(ROOT)/build/handoff
.PHONY: spare-views-941
spare-views-941: eco-sources
	$(MAKE) --no-print-directory $(SPARE_VARS) $(SPARE_941_VARS) views-check
	$(MAKE) --no-print-directory $(SPARE_VARS) $(SPARE_941_VARS) views-compare

# The times at the kept units' ports, from a synthesis of the patched RTL
# that reads none. Written once and committed; every later synthesis of a
# changed text reads them.
spare-borders: eco-sources
	@mkdir -p $(ROOT)/build/borders
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(ROOT)/constraints/$(TOP)_1100_flow.sdc \
	  SYNTH_OUT=$(ROOT)/build/borders SYNTH_THREADS=$(THREADS) $(UNITS_BORDERS_COMMAND) > $(ROOT)/build/borders/synth.log 2>&1 || \
	  { tail -20 $(ROOT)/build/borders/synth.log; exit 1; }

# ============================================================================
# Release 1.5: the register port crossing mended
# ============================================================================

# Release 1.4's RTL and bench with the crossing's patch and its test, on a
# new layout of release 1.4's plan in a build folder of its own: variants
# 1100_cdc up to the final stage and 1100_cdc_eco for the ECO stage's final
# layout. Any target runs so as cdc-TARGET (make cdc-eco).
CDC_VARIANT := reg_cdc
CDC_SOURCE  := $(ROOT)/build/$(CDC_VARIANT)/src
CDC_PATCHES := $(ECO_PATCHES) $(addprefix $(ROOT)/eco/,reg_cdc.patch reg_cdc_bench.patch)
CDC_RTL     := $(CDC_SOURCE)/rtl/ecc_pkg.sv \
               $(filter-out $(CDC_SOURCE)/rtl/ecc_pkg.sv,$(patsubst $(ROOT)/%,$(CDC_SOURCE)/%,$(sort $(wildcard $(ROOT)/rtl/*.sv))))

.PHONY: cdc-sources
cdc-sources: $(CDC_SOURCE)/patched

$(STAMPS)/cdc_sources.sha: FORCE
	$(call stamp,$(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv) $(CDC_PATCHES),)

$(CDC_SOURCE)/patched: $(STAMPS)/cdc_sources.sha
	rm -rf $(CDC_SOURCE)
	mkdir -p $(CDC_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(CDC_SOURCE)/
	for patch in $(CDC_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(CDC_SOURCE) < $$patch || exit 1; \
	done
	touch $@

CDC_DIR     := $(ROOT)/build/flow_1100_cdc
CDC_RESULTS := $(CDC_DIR)/results/asap7/$(TOP)/1100_cdc_eco
CDC_VARS     = $(SPARE_VARS) BUILD=$(CDC_DIR) FLOW_NAME=1100_cdc FINAL_NAME=1100_cdc_eco RTL="$(CDC_RTL)" \
               ANALYSIS_DIR=$(ROOT)/build/analysis_1100_cdc VIEWS_BASE=$(ROOT)/build/handoff_1100_spare_eco \
               UNIT_PICTURE=$(ROOT)/doc/placement_units_1100_cdc.png SPARE_DEF=$(CDC_RESULTS)/6_final.def
CDC_CHECKS  := CHECK_STAGE=6_final CHECK_BUILD=eco CHECK_ODB=$(CDC_RESULTS)/6_final.odb \
               CHECK_DIR=$(ROOT)/build/checks_1100_cdc SLVT_INPUT=$(CDC_RESULTS)/6_final.def XCHECK_DESIGN=netlist
CDC_CONFIG  := $(ROOT)/signoff/$(TOP)_1100_cdc.toml

cdc-%: cdc-sources
	$(MAKE) --no-print-directory $(CDC_VARS) $*

.PHONY: cdc-final-checks
cdc-final-checks: cdc-sources
	$(MAKE) --no-print-directory $(CDC_VARS) $(CDC_CHECKS) checks

# The register runs of the patched bench in both builds, in the four-state
# simulator
.PHONY: cdc-bench-sim
cdc-bench-sim: cdc-sources
	$(MAKE) --no-print-directory bench-sim test-3lane SIM_JSON=$(ROOT)/design_1100_cdc.json \
	  SIM_SOURCE=$(CDC_SOURCE)/rtl/$(TOP).sv SIM_BUILD=$(ROOT)/build/sim_cdc \
	  SIM_RUNS="reset_wait resets registers" SIM_PERIOD=+period_ns=0.909

# ============================================================================
# Hand-off views
# ============================================================================

# The kit has one set of extraction rules, with no minimum or maximum RC
# variant, and sign-off times every corner with it. So the slow (max RC) and
# fast (min RC) SPEF are one extraction of the final DEF with the platform's
# RCX_RULES, its cuts at the resistances of setRC.tcl, in OpenROAD as the
# sign-off timing does. The router's own extraction gave 8% more capacitance
# on this layout, and port figures up to 15 ps slower, which would hide hold
# at the fast corner. Each timing view is written in a session of its own,
# with only its corner's libraries and SPEF loaded, from the functional
# constraints without their driving cells. Logs go to VIEW_WORK, and the
# flow's own folders are only read.
# LAYOUT names the flow variant that the views come from: eco for release
# 1.1, or the ECO's own variant (make handoff LAYOUT=log_overflow).
LAYOUT         ?= $(FINAL_NAME)
LAYOUT_RESULTS := $(BUILD)/results/asap7/$(TOP)/$(LAYOUT)
LAYOUT_SUFFIX  := $(if $(filter eco,$(LAYOUT)),,_$(LAYOUT))
LAYOUT_SCAN    := $(if $(filter $(FINAL_NAME),$(LAYOUT)),$(REPORTS),$(LAYOUT_RESULTS))/scan_chains.txt
HANDOFF    := $(ROOT)/build/handoff$(LAYOUT_SUFFIX)
VIEW_WORK  := $(ROOT)/build/views$(LAYOUT_SUFFIX)
VIEW_SDC   := $(VIEW_WORK)/$(TOP)_views.sdc
VIEW_FILES := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc _scan_chains.txt)

# A script in the flow's environment on the final layout, its log, and
# further settings
view_run = $(ORFS) FLOW_VARIANT=$(LAYOUT) LOG_DIR=$(VIEW_WORK) REPORTS_DIR=$(VIEW_WORK) $(3) \
  run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null || { tail -20 $(VIEW_WORK)/$(2).log; false; }

handoff: $(VIEW_FILES)

$(HANDOFF)/$(TOP)_slow.spef: $(LAYOUT_RESULTS)/6_final.odb $(ROOT)/flow/extract.tcl
	@mkdir -p $(HANDOFF) $(VIEW_WORK)
	VIEW_DEF=$(LAYOUT_RESULTS)/6_final.def VIEW_SPEF=$@ \
	  $(call view_run,$(ROOT)/flow/extract.tcl,extract,OPENROAD_EXE=openroad NUM_CORES=1)

$(HANDOFF)/$(TOP)_fast.spef: $(HANDOFF)/$(TOP)_slow.spef
	cp $< $@

$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP).lef &: $(HANDOFF)/$(TOP)_slow.spef $(VIEW_SDC) $(ROOT)/flow/abstract.tcl
	VIEW_CORNER=slow VIEW_SPEF=$< VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$(HANDOFF)/$(TOP)_slow.lib VIEW_LEF=$(HANDOFF)/$(TOP).lef \
	  $(call view_run,$(ROOT)/flow/abstract.tcl,abstract_slow)

$(HANDOFF)/$(TOP)_fast.lib: $(HANDOFF)/$(TOP)_fast.spef $(VIEW_SDC) $(ROOT)/flow/abstract.tcl
	VIEW_CORNER=fast VIEW_SPEF=$< VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$@ VIEW_LEF= \
	  $(call view_run,$(ROOT)/flow/abstract.tcl,abstract_fast)

$(HANDOFF)/$(TOP).gds: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/6_final.gds $@

$(HANDOFF)/$(TOP).v: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/6_final.v $@

# Chain, position from scan_in, and flip-flop, as stitched after placement
$(HANDOFF)/$(TOP)_scan_chains.txt: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_SCAN) $@

# Each mode's constraints, written back from a session on the final layout
# so that they stand without the project's helper script
$(HANDOFF)/$(TOP)_func.sdc: $(FUNC_SDC)
$(HANDOFF)/$(TOP)_shift.sdc: $(SHIFT_SDC)
$(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc: $(HANDOFF)/$(TOP)_slow.spef $(ROOT)/flow/handoff_sdc.tcl
	VIEW_MODE_SDC=$(if $(filter %_func.sdc,$@),$(FUNC_SDC),$(SHIFT_SDC)) VIEW_SPEF=$(HANDOFF)/$(TOP)_slow.spef VIEW_OUT_SDC=$@ \
	  $(call view_run,$(ROOT)/flow/handoff_sdc.tcl,sdc_$(patsubst $(TOP)_%.sdc,%,$(@F)))

# The LEF against the final DEF, both Liberty views against the netlist's
# ports, and the slow view's port figures against a flat timing of the
# routed netlist with the slow SPEF and the functional constraints, at every
# port of VIEW_PORTS.
VIEW_PORTS  := dfi_a_* dfi_b_* fab_a_* fab_b_* sch_* reg_*
VIEW_TIMING := $(VIEW_WORK)/flat_timing.txt
views-check: handoff
	@rm -f $(VIEW_TIMING)
	@status=0; \
	VIEW_NETLIST=$(HANDOFF)/$(TOP).v VIEW_SPEF=$(HANDOFF)/$(TOP)_slow.spef VIEW_TIMING=$(VIEW_TIMING) \
	VIEW_TIMING_SDC=$(FUNC_SDC) VIEW_PORTS="$(VIEW_PORTS)" \
	  $(call view_run,$(ROOT)/scripts/views_timing.tcl,views_timing) || status=1; \
	python3 $(ROOT)/scripts/check_views.py --lef $(HANDOFF)/$(TOP).lef --def $(LAYOUT_RESULTS)/6_final.def \
	  --netlist $(HANDOFF)/$(TOP).v --slow $(HANDOFF)/$(TOP)_slow.lib --fast $(HANDOFF)/$(TOP)_fast.lib \
	  --sdc $(FUNC_SDC) --timing $(VIEW_TIMING) || status=1; \
	exit $$status

# A new set of views against a base release that a parent has placed and
# timed. LEF and Liberty pins must match, port figures that moved are listed,
# and the clk_core insertion delay of both sets is measured at each corner.
# The views are compared as they stand, and make handoff writes the new ones.
# VIEWS_BASE holds release 1.0's views, as make handoff writes them in a
# checkout of commit e2c12a1.
VIEWS_BASE   ?= $(ROOT)/build/views_1_0
VIEWS_NEW    ?= $(HANDOFF)
VIEW_COMPARE := $(VIEW_WORK)/compare.txt
views-compare: $(VIEW_SDC)
	@rm -f $(VIEW_COMPARE) $(VIEW_WORK)/compare_figures.tsv $(VIEW_WORK)/insertion_*.txt
	@status=0; \
	python3 $(ROOT)/scripts/compare_views.py --base $(VIEWS_BASE) --new $(VIEWS_NEW) \
	  --sdc $(FUNC_SDC) --figures $(VIEW_WORK)/compare_figures.tsv \
	  > $(VIEW_COMPARE) || status=1; \
	for run in base:$(VIEWS_BASE) new:$(VIEWS_NEW); do \
	  views=$${run%%:*}; folder=$${run#*:}; \
	  for corner in slow fast; do \
	    report=$(VIEW_WORK)/insertion_$${views}_$$corner.txt; \
	    INSERTION_CORNER=$$corner INSERTION_NETLIST=$$folder/$(TOP).v INSERTION_SPEF=$$folder/$(TOP)_$$corner.spef \
	    INSERTION_SDC=$(VIEW_SDC) INSERTION_REPORT=$$report \
	      $(call view_run,$(ROOT)/scripts/clock_insertion.tcl,insertion_$${views}_$$corner,OPENROAD_EXE=openroad NUM_CORES=4) \
	      || status=1; \
	    { echo; echo "$$views views"; cat $$report; } >> $(VIEW_COMPARE) || status=1; \
	  done; \
	done; \
	cat $(VIEW_COMPARE); \
	exit $$status

# ============================================================================
# Layout picture
# ============================================================================

picture: $(ROOT)/doc/layout.png

$(ROOT)/doc/layout.png: $(ECO_RESULTS)/6_final.odb $(ROOT)/scripts/layout_picture.tcl
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
	@test -s $@ || { tail $(BUILD)/picture.log; exit 1; }
	convert $@ -colors 32 $@

# ============================================================================
# Unit picture
# ============================================================================

UNIT_PICTURE ?= $(ROOT)/doc/placement_units.png

unit-picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(ECO_RESULTS)/6_final.odb $(ROOT)/scripts/unit_picture.py
	python3 $(ROOT)/scripts/unit_picture.py --def $(ECO_RESULTS)/6_final.def --out $@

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

# Timing of a saved stage in one mode at one corner
# (make timing STAGE=3_place MODE=func TIMING_CORNER=slow TIMING_VARIANT=base)
STAGE          ?= 3_place
MODE           ?= func
TIMING_CORNER  ?= slow
TIMING_VARIANT ?= base
timing: $(BUILD)/results/asap7/$(TOP)/$(TIMING_VARIANT)/$(STAGE).odb
	REPORT_STAGE=$(STAGE) REPORT_SDC=$(if $(filter func,$(MODE)),$(FUNC_SDC),$(ROOT)/constraints/$(TOP)_$(MODE).sdc) REPORT_CORNER=$(TIMING_CORNER) \
	  $(ORFS) FLOW_VARIANT=$(TIMING_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_$(STAGE)_$(MODE)_$(TIMING_CORNER)

# Clock skew and insertion delay at the registers of the final layout
clock-report: $(LAYOUT_RESULTS)/6_final.odb
	for corner in slow fast; do \
	  CLOCK_SDC=$(FUNC_SDC) $(ORFS) FLOW_VARIANT=$(LAYOUT) CORNERS=$$corner \
	    run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner || exit 1; \
	done

# Every stage from the checkout to the GDS of release 1.1, its error log
# ECO (release 1.2), the 1,100 MHz grade (release 1.3), its ECO-ready layout
# (release 1.4) and the layout of the mended crossing (release 1.5), then
# the sign-off command on each of the five layouts, the project's own checks
# on each (the equivalence of 1.2 to 1.5 against their patched RTL, and the
# spare check on 1.4 and 1.5), and the hand-off views of each with their
# check. The views of 1.3 are compared with 1.1's, those of 1.4 with 1.3's
# and those of 1.5 with 1.4's, and the LEFs of 1.3 to 1.5 must equal 1.1's
# byte for byte (views-compare leaves its lists in build/views_*/compare.txt).
# The final DEFs of releases 1.1 to 1.4 must equal those of runs r22, r24,
# g04 and s10 (runs/layouts.sha256, written by sha256sum on them). Each part runs, and
# the target fails if any of them failed. SIGNOFF_ARGS passes options to the
# command: --record writes the runs' figures to runs/signoff.csv, to be
# committed.
SIGNOFF_OUT  := $(ROOT)/build/signoff/full
SIGNOFF_ARGS ?=
FINAL_CHECKS := CHECK_STAGE=6_final CHECK_BUILD=eco CHECK_ODB=$(ECO_RESULTS)/6_final.odb \
                SLVT_INPUT=$(ECO_RESULTS)/6_final.def XCHECK_DESIGN=netlist
LOG_ECO_CHECKS := CHECK_STAGE=6_final CHECK_BUILD=log-eco CHECK_ODB=$(LOG_ECO_RESULTS)/6_final.odb \
                  CHECK_DIR=$(ROOT)/build/checks_$(ECO_VARIANT) SLVT_INPUT=$(LOG_ECO_RESULTS)/6_final.def \
                  XCHECK_DESIGN=netlist EQUIV_RTL="$(ECO_RTL)" SYNTH_STAGES=$(ECO_SYNTH)/stages \
                  SCAN_RECORD=$(LOG_ECO_RESULTS)/scan_chains.txt
ECO_CONFIG   := $(ROOT)/signoff/$(TOP)_$(ECO_VARIANT).toml
signoff: eco log-eco grade-eco spare-eco cdc-eco
	@status=0; \
	(cd $(ROOT) && sha256sum -c runs/layouts.sha256) || { echo "signoff: a final DEF of r22, r24, g04 or s10 changed"; status=1; }; \
	(cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS)) || status=1; \
	(cd $(ROOT) && signoff run $(ECO_CONFIG) --out $(SIGNOFF_OUT)_$(ECO_VARIANT) -j $(THREADS) $(SIGNOFF_ARGS)) || status=1; \
	(cd $(ROOT) && signoff run $(GRADE_CONFIG) --out $(SIGNOFF_OUT)_1100 -j $(THREADS) $(SIGNOFF_ARGS)) || status=1; \
	(cd $(ROOT) && signoff run $(SPARE_CONFIG) --out $(SIGNOFF_OUT)_1100_spare -j $(THREADS) $(SIGNOFF_ARGS)) || status=1; \
	(cd $(ROOT) && signoff run $(CDC_CONFIG) --out $(SIGNOFF_OUT)_1100_cdc -j $(THREADS) $(SIGNOFF_ARGS)) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-report LAYOUT=$(ECO_VARIANT) || status=1; \
	$(MAKE) --no-print-directory grade-clock-report || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory grade-check-floorplan || status=1; \
	$(MAKE) --no-print-directory $(FINAL_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory $(LOG_ECO_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory grade-final-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory views-check LAYOUT=$(ECO_VARIANT) || status=1; \
	$(MAKE) --no-print-directory grade-views-check || status=1; \
	cmp $(ROOT)/build/handoff/$(TOP).lef $(ROOT)/build/handoff_1100_eco/$(TOP).lef || \
	  { echo "signoff: the grade's LEF differs from release 1.1's"; status=1; }; \
	$(MAKE) --no-print-directory grade-views-compare > /dev/null || status=1; \
	$(MAKE) --no-print-directory spare-clock-report || status=1; \
	$(MAKE) --no-print-directory spare-check-floorplan || status=1; \
	$(MAKE) --no-print-directory spare-final-checks || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory spare-views-check || status=1; \
	cmp $(ROOT)/build/handoff/$(TOP).lef $(ROOT)/build/handoff_1100_spare_eco/$(TOP).lef || \
	  { echo "signoff: release 1.4's LEF differs from release 1.1's"; status=1; }; \
	$(MAKE) --no-print-directory spare-views-compare > /dev/null || status=1; \
	$(MAKE) --no-print-directory cdc-clock-report || status=1; \
	$(MAKE) --no-print-directory cdc-check-floorplan || status=1; \
	$(MAKE) --no-print-directory cdc-final-checks || status=1; \
	$(MAKE) --no-print-directory cdc-spare-check || status=1; \
	$(MAKE) --no-print-directory cdc-views-check || status=1; \
	cmp $(ROOT)/build/handoff/$(TOP).lef $(ROOT)/build/handoff_1100_cdc_eco/$(TOP).lef || \
	  { echo "signoff: release 1.5's LEF differs from release 1.1's"; status=1; }; \
	$(MAKE) --no-print-directory cdc-views-compare > /dev/null || status=1; \
	exit $$status

.PHONY: log-eco-checks
log-eco-checks:
	$(MAKE) --no-print-directory $(LOG_ECO_CHECKS) checks

# The cones of the registers that the sign-off equivalence of the ECO leaves
# undecided, in the ECO's netlist and in the patched RTL's synthesis: the
# gates of each without a functional twin in the other (runs/r24_equiv_attempts)
EQUIV_POINTS ?= $(SIGNOFF_OUT)_$(ECO_VARIANT)/equiv/points.txt
.PHONY: equiv-cones test-cone-twins
equiv-cones: $(LOG_ECO_RESULTS)/6_final.odb $(ECO_NETLIST)
	python3 $(ROOT)/scripts/cone_twins.py --layout $(LOG_ECO_RESULTS)/6_final.v --synth $(ECO_NETLIST) \
	  --points $(EQUIV_POINTS) --models $(CELL_MODELS) $(MACRO_MODELS)

# The SAT conflicts that each parity register's two cones need, joined as
# one miter and proved alone (runs/r24_equiv_attempts.rst, section 5)
CONE_MITER_DIR   := $(ROOT)/build/analysis/cone_miter
CONE_CONFLICTS   ?= 40000000
.PHONY: equiv-conflicts test-cone-miter
equiv-conflicts: $(LOG_ECO_RESULTS)/6_final.odb $(ECO_NETLIST)
	rm -rf $(CONE_MITER_DIR)
	python3 $(ROOT)/scripts/cone_miter.py --layout $(LOG_ECO_RESULTS)/6_final.v --synth $(ECO_NETLIST) \
	  --match '\.g_encode\[[0-9]+\]\.u_lane\.codeword\[(6[4-9]|7[0-9])\]$$' --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --work $(CONE_MITER_DIR) --conflicts $(CONE_CONFLICTS) --seconds 2400 --jobs $(THREADS)

# The flow's DRC deck on every window of 10 um that holds the ECO's new cells
# or rerouted wires, cut from the ECO's GDS and from release 1.1's: the
# markers that the ECO adds (runs/release_1_2.rst, section 4)
DRC_CLIPS_DIR  := $(ROOT)/build/analysis/drc_clips
DRC_DECK       := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
.PHONY: drc-clips test-drc-clips
drc-clips: $(LOG_ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	rm -rf $(DRC_CLIPS_DIR)
	mkdir -p $(DRC_CLIPS_DIR)
	python3 $(ROOT)/scripts/compare_wires.py --start $(ECO_RESULTS)/6_final.def --final $(LOG_ECO_RESULTS)/6_final.def \
	  --destroyed $(LOG_ECO_RESULTS)/changed_nets_final.txt --cells '^eco12_|\.log_overflow\$$' \
	  --boxes $(DRC_CLIPS_DIR)/boxes.txt > $(DRC_CLIPS_DIR)/wires.txt
	python3 $(ROOT)/scripts/drc_clips.py --base $(ECO_RESULTS)/6_final.gds --eco $(LOG_ECO_RESULTS)/6_final.gds \
	  --targets $(DRC_CLIPS_DIR)/boxes.txt --deck $(DRC_DECK) --work $(DRC_CLIPS_DIR) --jobs 6

# The script on small cases: a regrouped tree passes, a tree that leaves out
# a register and a points file with a line it can't read must fail
CONE_CASES := $(ROOT)/tests/cases/cone_twins
test-cone-twins:
	python3 $(ROOT)/scripts/cone_twins.py --layout $(CONE_CASES)/layout.v --synth $(CONE_CASES)/synth.v \
	  --points $(CONE_CASES)/points.txt --models $(CELL_MODELS) $(MACRO_MODELS)
	! python3 $(ROOT)/scripts/cone_twins.py --layout $(CONE_CASES)/layout.v --synth $(CONE_CASES)/synth_bad.v \
	  --points $(CONE_CASES)/points.txt --models $(CELL_MODELS) $(MACRO_MODELS)
	! python3 $(ROOT)/scripts/cone_twins.py --layout $(CONE_CASES)/layout.v --synth $(CONE_CASES)/synth.v \
	  --points $(CONE_CASES)/points_bad.txt --models $(CELL_MODELS) $(MACRO_MODELS)

# The miter on the same cases: the regrouped tree is proved, and the tree
# without a register, a proof cut off by its conflict limit and the bad
# points file must fail
CONE_MITER = python3 $(ROOT)/scripts/cone_miter.py --layout $(CONE_CASES)/layout.v --models $(CELL_MODELS) $(MACRO_MODELS)
test-cone-miter:
	rm -rf $(ROOT)/build/test_cone_miter
	$(CONE_MITER) --synth $(CONE_CASES)/synth.v --points $(CONE_CASES)/points.txt --work $(ROOT)/build/test_cone_miter/good
	! $(CONE_MITER) --synth $(CONE_CASES)/synth_bad.v --points $(CONE_CASES)/points.txt --work $(ROOT)/build/test_cone_miter/bad
	! $(CONE_MITER) --synth $(CONE_CASES)/synth.v --points $(CONE_CASES)/points.txt --conflicts 1 \
	  --work $(ROOT)/build/test_cone_miter/limit
	! $(CONE_MITER) --synth $(CONE_CASES)/synth.v --points $(CONE_CASES)/points_bad.txt --work $(ROOT)/build/test_cone_miter/points

# The clip DRC on small layouts: a legal added wire passes, and so does a
# narrow one where the base has one too; a wire too narrow for M2, a bad
# targets line and a deck that can't run must fail
DRC_CASES := $(ROOT)/build/test_drc_clips
DRC_CLIPS  = python3 $(ROOT)/scripts/drc_clips.py --base $(DRC_CASES)/base.gds
test-drc-clips:
	rm -rf $(DRC_CASES)
	python3 $(ROOT)/tests/cases/drc_clips/make_layouts.py $(DRC_CASES)
	$(DRC_CLIPS) --eco $(DRC_CASES)/eco.gds --targets $(DRC_CASES)/targets.txt --deck $(DRC_DECK) --work $(DRC_CASES)/good
	! $(DRC_CLIPS) --eco $(DRC_CASES)/eco_bad.gds --targets $(DRC_CASES)/targets.txt --deck $(DRC_DECK) --work $(DRC_CASES)/bad
	python3 $(ROOT)/scripts/drc_clips.py --base $(DRC_CASES)/base_narrow.gds --eco $(DRC_CASES)/eco_bad.gds \
	  --targets $(DRC_CASES)/targets.txt --deck $(DRC_DECK) --work $(DRC_CASES)/kind | tee $(DRC_CASES)/kind.txt
	grep -q '^drc_clips: 1 new under M2.W.1, a rule that the base breaks too' $(DRC_CASES)/kind.txt
	! $(DRC_CLIPS) --eco $(DRC_CASES)/eco.gds --targets $(DRC_CASES)/targets_bad.txt --deck $(DRC_DECK) \
	  --work $(DRC_CASES)/targets
	! $(DRC_CLIPS) --eco $(DRC_CASES)/eco.gds --targets $(DRC_CASES)/targets.txt --deck $(DRC_CASES)/missing.lydrc \
	  --work $(DRC_CASES)/deck

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF_CONFIG := $(ROOT)/signoff/$(TOP).toml
CI_OUT         := $(ROOT)/build/signoff

.PHONY: ci test-model test-function test-function-eco test-early
test-model:
	python3 -m pytest -q $(ROOT)/model

test-function:
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# The same groups on the patched copy of the error log ECO
test-function-eco: eco-sources
	cd $(ROOT) && signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_$(ECO_VARIANT)

# Toggle coverage of the patched RTL over the patched bench's runs
.PHONY: toggle-coverage-eco
toggle-coverage-eco: eco-sources
	$(MAKE) --no-print-directory toggle-coverage TOGGLE_DESIGN=$(ROOT)/eco/design.json \
	  TOGGLE_DIR=$(ROOT)/build/toggle_$(ECO_VARIANT)

test-early: $(RESULTS)/3_place.odb
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(CI_OUT)/early

# The same groups for the 1,100 MHz grade, and its constraints and taps on
# its own placement
.PHONY: test-function-grade test-early-grade
test-function-grade: eco-sources
	cd $(ROOT) && signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_1100

test-early-grade: grade-place
	cd $(ROOT) && signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/results/asap7/$(TOP)/1100/3_place.def \
	  --out $(CI_OUT)/early_1100

# Release 1.4's flow through global placement, with its spare groups, and
# its constraints and taps on that placement. Its design and bench are the
# grade's.
.PHONY: test-early-spare
test-early-spare: spare-place
	cd $(ROOT) && signoff run $(SPARE_CONFIG) --early $(SPARE_DIR)/results/asap7/$(TOP)/1100_spare/3_place.def \
	  --out $(CI_OUT)/early_1100_spare

# Release 1.5's function groups on the crossing's patched RTL and bench,
# and its constraints and taps on its own placement
.PHONY: test-function-cdc test-early-cdc
test-function-cdc: cdc-sources
	cd $(ROOT) && signoff run $(CDC_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_1100_cdc

test-early-cdc: cdc-place
	cd $(ROOT) && signoff run $(CDC_CONFIG) --early $(CDC_DIR)/results/asap7/$(TOP)/1100_cdc/3_place.def \
	  --out $(CI_OUT)/early_1100_cdc

ci: test-model test-cone-twins test-cone-miter test-drc-clips test-spare-check test-unit-compare test-unit-cost \
    test-function test-function-eco test-function-grade test-function-cdc cdc-bench-sim flow-ci checks test-early \
    test-early-grade test-early-spare test-early-cdc
