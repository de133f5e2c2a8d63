# ============================================================================
# coverage_grade.mk   toggle coverage of the grade and release 1.5
# ============================================================================

# Release 1.3's design file names the patched RTL and bench, and its first
# clock sets the period that every bench run is given.
.PHONY: toggle-coverage-grade
toggle-coverage-grade: eco-sources
	$(MAKE) --no-print-directory toggle-coverage TOGGLE_DESIGN=$(ROOT)/design_1100.json \
	  TOGGLE_DIR=$(ROOT)/build/toggle_1100

# Release 1.5's design file names the crossing's patched RTL and bench.
.PHONY: toggle-coverage-cdc
toggle-coverage-cdc: cdc-sources
	$(MAKE) --no-print-directory toggle-coverage TOGGLE_DESIGN=$(ROOT)/design_1100_cdc.json \
	  TOGGLE_DIR=$(ROOT)/build/toggle_1100_cdc
