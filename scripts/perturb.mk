# ============================================================================
# perturb.mk   error log edits held to the unit-kept synthesis
# ============================================================================

# Read before the Makefile sets its stage variables, so these appear only in
# recipes and recursive variables. Target lines name SPARE_NETLIST alone,
# whose default below is the path that the Makefile gives it.

PERTURB_DIR        = $(ROOT)/build/synth_perturb
PERTURB_CASES      = $(sort $(wildcard $(ROOT)/tests/cases/synth_perturb/*.patch))
PERTURB_SDC        = $(ROOT)/constraints/$(TOP)_1100_flow.sdc
PERTURB_THREADS    = 4
PERTURB_FLAT_CASE ?= status_bit
PERTURB_FLAT_BASE ?= $(ROOT)/build/flow_1100/synth/buddleia_ecc.synth.v

SPARE_NETLIST     ?= $(ROOT)/build/flow_1100_spare/synth/buddleia_ecc.synth.v
PERTURB_BASE_UNITS = $(SPARE_NETLIST:.synth.v=.units.v)

UNIT_COMPARE  = python3 $(ROOT)/scripts/unit_compare.py
PERTURB_CONES = python3 $(ROOT)/scripts/cone_twins.py --layout $(SPARE_NETLIST) --summary \
                --match '\.g_encode\[[0-9]+\]\.u_lane\.codeword\[' --models $(CELL_MODELS) $(MACRO_MODELS)

.PHONY: synth-perturb synth-perturb-flat test-unit-compare unit-cost test-unit-cost

# ============================================================================
# Case sources and synthesis
# ============================================================================

# $(call perturb_sources,FOLDER,PATCH): the patched RTL, with a case on top
# if one is named
perturb_sources = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_SOURCE) $(1)/src \
  $(if $(2),&& patch -p1 --no-backup-if-mismatch -s -d $(1)/src < $(2))

# $(call perturb_synth,FOLDER,COMMAND)
perturb_synth = SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(patsubst $(ECO_SOURCE)/%,$(1)/src/%,$(ECO_RTL))" \
  SYNTH_SDC=$(PERTURB_SDC) SYNTH_OUT=$(1)/out SYNTH_THREADS=$(PERTURB_THREADS) $(2) > $(1)/synth.log 2>&1 || \
  { tail -20 $(1)/synth.log; exit 1; }

# ============================================================================
# Unit-kept synthesis
# ============================================================================

# The unchanged RTL must give the base netlists byte for byte. Each case
# must then leave every unit but the error log as the base synthesis built
# it, in the netlist with the units kept and in the flat one that the layout
# reads. Exit 2 of the comparison (a netlist it can't read) stops the run.
# The encoder cone line is for information.
synth-perturb: eco-sources $(SPARE_NETLIST) $(SPARE_NETLIST:.synth.v=.units.v)
	@test -n "$(PERTURB_CASES)" || { echo "synth-perturb: no cases"; exit 1; }
	@dir=$(PERTURB_DIR)/unchanged; $(call perturb_sources,$$dir,) || exit 1; \
	$(call perturb_synth,$$dir,$(UNITS_SYNTH_COMMAND)); \
	cmp -s $$dir/out/$(TOP).synth.v $(SPARE_NETLIST) && cmp -s $$dir/out/$(TOP).units.v $(PERTURB_BASE_UNITS) || \
	  { echo "synth-perturb: FAIL: the unchanged RTL does not give the base netlists"; exit 1; }; \
	echo "synth-perturb: unchanged: the base netlists, byte for byte"; echo
	@failed=; for patch in $(PERTURB_CASES); do \
	  name=$$(basename $$patch .patch); dir=$(PERTURB_DIR)/$$name; \
	  $(call perturb_sources,$$dir,$$patch) || exit 1; \
	  $(call perturb_synth,$$dir,$(UNITS_SYNTH_COMMAND)); \
	  echo "synth-perturb: $$name"; \
	  $(UNIT_COMPARE) --changed ecc_error_log --expect-change --show 3 \
	    $(PERTURB_BASE_UNITS) $$dir/out/$(TOP).units.v; status=$$?; \
	  [ $$status -le 1 ] || exit 1; [ $$status -eq 0 ] || failed="$$failed $$name"; \
	  $(UNIT_COMPARE) --changed ecc_error_log --expect-change --brief \
	    $(SPARE_NETLIST) $$dir/out/$(TOP).synth.v; status=$$?; \
	  [ $$status -le 1 ] || exit 1; [ $$status -eq 0 ] || failed="$$failed $$name(flat)"; \
	  $(PERTURB_CONES) --synth $$dir/out/$(TOP).synth.v > $$dir/cones.txt || { cat $$dir/cones.txt; exit 1; }; \
	  echo "synth-perturb: $$name: encoder cones: $$(grep -o '[0-9]* of [0-9]* registers have.*twin' $$dir/cones.txt)"; \
	  echo; \
	done; \
	if [ -n "$$failed" ]; then echo "synth-perturb: FAIL: units beside the error log changed in:$$failed"; exit 1; fi; \
	echo "synth-perturb: PASS: every case changed the error log alone"

# ============================================================================
# Flat synthesis
# ============================================================================

# The same comparison on release 1.3's flat synthesis must fail: there the
# edit of one case reaches cells of other units. The unchanged RTL must give
# the base netlist first, so that the failure is the edit's.
synth-perturb-flat: eco-sources
	@test -f $(PERTURB_FLAT_BASE) || { echo "synth-perturb-flat: no netlist at $(PERTURB_FLAT_BASE)"; exit 1; }
	@dir=$(PERTURB_DIR)/flat_unchanged; $(call perturb_sources,$$dir,) || exit 1; \
	$(call perturb_synth,$$dir,$(SYNTH_COMMAND)); \
	cmp -s $$dir/out/$(TOP).synth.v $(PERTURB_FLAT_BASE) || \
	  { echo "synth-perturb-flat: FAIL: the unchanged RTL does not give $(PERTURB_FLAT_BASE)"; exit 1; }
	@dir=$(PERTURB_DIR)/flat_$(PERTURB_FLAT_CASE); \
	$(call perturb_sources,$$dir,$(ROOT)/tests/cases/synth_perturb/$(PERTURB_FLAT_CASE).patch) || exit 1; \
	$(call perturb_synth,$$dir,$(SYNTH_COMMAND)); \
	$(UNIT_COMPARE) --changed ecc_error_log --brief $(PERTURB_FLAT_BASE) $$dir/out/$(TOP).synth.v; status=$$?; \
	if [ $$status -ne 1 ]; then echo "synth-perturb-flat: FAIL: the comparison gave exit $$status, not 1"; exit 1; fi; \
	echo "synth-perturb-flat: PASS: the flat synthesis of $(PERTURB_FLAT_CASE) changed units beside the error log"

# ============================================================================
# The comparison on small cases
# ============================================================================

# $(call expect_exit,STATUS,COMMAND)
expect_exit = $(2); status=$$?; [ $$status -eq $(1) ] || { echo "$@: exit $$status, not $(1)"; exit 1; }

UNIT_CASES = $(ROOT)/tests/cases/unit_compare
test-unit-compare:
	$(UNIT_COMPARE) --changed ecc_error_log --expect-change $(UNIT_CASES)/base.v $(UNIT_CASES)/log_changed.v
	$(UNIT_COMPARE) --changed ecc_error_log --expect-change $(UNIT_CASES)/flat_base.v $(UNIT_CASES)/flat_log_changed.v
	$(call expect_exit,1,$(UNIT_COMPARE) --changed ecc_error_log $(UNIT_CASES)/base.v $(UNIT_CASES)/merge_changed.v)
	$(call expect_exit,1,$(UNIT_COMPARE) --changed ecc_error_log $(UNIT_CASES)/flat_base.v $(UNIT_CASES)/flat_top_changed.v)
	$(call expect_exit,1,$(UNIT_COMPARE) --changed ecc_error_log --expect-change $(UNIT_CASES)/base.v $(UNIT_CASES)/base.v)
	$(call expect_exit,2,$(UNIT_COMPARE) $(UNIT_CASES)/base.v $(UNIT_CASES)/bad.v)
	$(call expect_exit,2,$(UNIT_COMPARE) --changed ecc_error_logs $(UNIT_CASES)/base.v $(UNIT_CASES)/log_changed.v)
	@echo "test-unit-compare: PASS"

# ============================================================================
# Cost of the kept units
# ============================================================================

UNIT_COST = python3 $(ROOT)/scripts/unit_cost.py --top $(TOP)
unit-cost: $(SPARE_NETLIST) $(SPARE_NETLIST:.synth.v=.units.v)
	@test -f $(PERTURB_FLAT_BASE) || { echo "unit-cost: no netlist at $(PERTURB_FLAT_BASE)"; exit 1; }
	$(UNIT_COST) --kept $(SPARE_NETLIST) --kept-units $(PERTURB_BASE_UNITS) \
	  --estimate $(dir $(SPARE_NETLIST))reports/estimate.txt --flat $(PERTURB_FLAT_BASE)

# A report with a path line it can't read must fail.
test-unit-cost:
	$(UNIT_COST) --kept $(UNIT_CASES)/flat_base.v --kept-units $(UNIT_CASES)/base.v \
	  --estimate $(UNIT_CASES)/estimate.txt --flat $(UNIT_CASES)/flat_base.v
	$(call expect_exit,1,$(UNIT_COST) --kept $(UNIT_CASES)/flat_base.v --kept-units $(UNIT_CASES)/base.v \
	  --estimate $(UNIT_CASES)/estimate_bad.txt --flat $(UNIT_CASES)/flat_base.v > /dev/null)
	@echo "test-unit-cost: PASS"
