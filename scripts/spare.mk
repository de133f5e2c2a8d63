# ============================================================================
# spare.mk   spare cell check of the ECO-ready layout
# ============================================================================

# Read like checks.mk, before the Makefile sets its stage variables, so
# these appear only in recipes and recursive variables.

# ============================================================================
# Settings
# ============================================================================

SPARE_DEF     ?= $(ROOT)/build/flow_1100_spare/results/asap7/buddleia_ecc/1100_spare_eco/6_final.def
SPARE_PLAN     = $(ROOT)/flow/spare_cells.txt
SPARE_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS     = $(addprefix $(SPARE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram7_64x256.lef fakeregfile_64x64.lef)
SPARE_CHECK    = python3 $(ROOT)/scripts/spare_check.py $(addprefix --lef ,$(SPARE_LEFS))
SPARE_CASES    = $(ROOT)/tests/cases/spare_check
SPARE_TESTS    = $(ROOT)/build/test_spare_check

# Group and gate that the mutated copies of the final DEF break
SPARE_GROUP   ?= 05
SPARE_GATE    ?= nand0 Y

.PHONY: spare-check test-spare-check spare-check-mutants

# ============================================================================
# Final layout
# ============================================================================

spare-check:
	$(SPARE_CHECK) --def $(SPARE_DEF) --plan $(SPARE_PLAN)

# ============================================================================
# Test cases
# ============================================================================

# A bad case must fail, and with the finding that it was made for.
define spare_reject
! $(SPARE_CHECK) --def $(SPARE_TESTS)/cases/$(1).def --plan $(SPARE_CASES)/plan.txt > $(SPARE_TESTS)/cases/$(1).log
grep -m 2 '$(2)' $(SPARE_TESTS)/cases/$(1).log
endef

# A copy of a passing DEF without one group, and one with a spare gate's
# output on an existing net
define spare_mutants
rm -rf $(3)
python3 $(ROOT)/scripts/spare_mutate.py --def $(1) --drop-group $(4) --out $(3)/drop_group.def
! $(SPARE_CHECK) --def $(3)/drop_group.def --plan $(2) > $(3)/drop_group.log
grep '^FAIL  group  *$(4) ' $(3)/drop_group.log
python3 $(ROOT)/scripts/spare_mutate.py --def $(1) --connect spare_g$(4)_$(5) --out $(3)/output_used.def
! $(SPARE_CHECK) --def $(3)/output_used.def --plan $(2) > $(3)/output_used.log
grep '^FAIL  open output  *spare_g$(4)_$(5) ' $(3)/output_used.log
endef

test-spare-check:
	rm -rf $(SPARE_TESTS)/cases
	python3 $(SPARE_CASES)/make_cases.py --plan $(SPARE_CASES)/plan.txt --out $(SPARE_TESTS)/cases
	$(SPARE_CHECK) --def $(SPARE_TESTS)/cases/good.def --plan $(SPARE_CASES)/plan.txt
	python3 $(ROOT)/scripts/spare_check.py --lef $(SPARE_LEF_DIR) --def $(SPARE_TESTS)/cases/good.def \
	  --plan $(SPARE_CASES)/plan.txt > $(SPARE_TESTS)/cases/good_lef_folder.log
	$(call spare_reject,missing_group,^FAIL  group  *01 )
	$(call spare_reject,output_used,^FAIL  open output  *spare_g01_nand0 Y)
	$(call spare_reject,flop_off_chain,^FAIL  chain  *spare_g01_flop0 )
	$(call spare_reject,d_untied,^FAIL  tie  *spare_g02_flop0 D)
	$(call spare_reject,far,^FAIL  distance)
	$(call spare_reject,wrong_master,^FAIL  master  *spare_g01_mux0 )
	$(call spare_reject,extra_spare,^FAIL  extra  *spare_g01_nand1 )
	$(call spare_reject,gate_on_chain,^FAIL  apart  *spare_g02_inverter1 .*scan chain)
	$(call spare_reject,gate_on_clock,^FAIL  apart  *spare_g03_nand0 B .*clock tree)
	$(call spare_reject,wrong_clock,^FAIL  clock  *spare_g00_register_flop0 )
	$(call spare_reject,scan_enable,^FAIL  scan enable  *spare_g02_flop0 )
	$(call spare_reject,unknown_master,^FAIL  input .*NAND2x1_ASAP7_75t_Q)
	$(call spare_reject,truncated,^FAIL  input .*NETS section)
	$(call spare_reject,absent,^FAIL  input .*absent.def)
	! $(SPARE_CHECK) --def $(SPARE_TESTS)/cases/good.def --plan $(SPARE_TESTS)/cases/plan_bad.txt \
	  > $(SPARE_TESTS)/cases/plan_bad.log
	grep '^FAIL  input .*plan_bad.txt line' $(SPARE_TESTS)/cases/plan_bad.log
	$(call spare_mutants,$(SPARE_TESTS)/cases/good.def,$(SPARE_CASES)/plan.txt,$(SPARE_TESTS)/mutants,02,nand0 Y)

# ============================================================================
# Mutated copies of the final layout
# ============================================================================

spare-check-mutants:
	@test -f $(SPARE_DEF) || { echo "spare: no final DEF at $(SPARE_DEF)"; exit 1; }
	$(call spare_mutants,$(SPARE_DEF),$(SPARE_PLAN),$(SPARE_TESTS)/real,$(SPARE_GROUP),$(SPARE_GATE))
