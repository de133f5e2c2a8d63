# ============================================================================
# sim.mk   testbench runs in the project simulator
# ============================================================================

# Poppy runs the bench four-state, with the kit's models of the clock gate,
# inverter and AND-OR cells read as library files (never copied here).
SIM_TOP    := buddleia_ecc
SIM_BUILD  ?= $(ROOT)/build/sim
SIM_JSON   ?= $(ROOT)/design.json
SIM_SOURCE ?= $(ROOT)/rtl/$(SIM_TOP).sv
SIM_CELLS  := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
SIM_DESIGN := $(shell python3 -c "import json; d = json.load(open('$(SIM_JSON)')); print(' '.join(f for f in d['files'] if not f.endswith('/$(SIM_TOP).sv')))")
SIM_BENCH  := $(shell python3 -c "import json; d = json.load(open('$(SIM_JSON)')); print(' '.join(d['bench']['files']))")
SIM_MODELS := macros/fakeram7_64x256.sv macros/fakeregfile_64x64.sv
SIM_RUNS   ?= workload errors merges stalls resets registers vectors mixed
SIM_PERIOD ?= +period_ns=0.941

# Each run must end on BENCH PASS; $$top and $$extra pick the build.
SIM_LOOP = cd $(ROOT) && for run in $(SIM_RUNS); do \
	  poppy sim --timescale 1ns/1ps $(addprefix -v ,$(SIM_CELLS)) $(SIM_DESIGN) $$top $(SIM_MODELS) $(SIM_BENCH) \
	    --top buddleia_ecc_tb --seed 1 +test=$$run $$extra $(SIM_PERIOD) > $$out/$$run.log 2>&1; \
	  if [ "$$(tail -1 $$out/$$run.log)" = "BENCH PASS" ]; then echo "$$run: BENCH PASS"; \
	  else echo "$$run: FAILED"; tail -5 $$out/$$run.log; status=1; fi; \
	done; exit $${status:-0}

.PHONY: bench-sim test-3lane
bench-sim:
	@mkdir -p $(SIM_BUILD)/four_state
	@out=$(SIM_BUILD)/four_state top=$(SIM_SOURCE) extra=; $(SIM_LOOP)

# The three-lane build is the same top with DECODE_LANES set to 3 in a copy.
$(SIM_BUILD)/lanes3/$(SIM_TOP).sv: $(SIM_SOURCE)
	@mkdir -p $(@D)
	sed 's/parameter int DECODE_LANES = 4/parameter int DECODE_LANES = 3/' $< > $@
	grep -q 'parameter int DECODE_LANES = 3' $@

test-3lane: $(SIM_BUILD)/lanes3/$(SIM_TOP).sv
	@out=$(SIM_BUILD)/lanes3 top=$< extra=+lanes=3; $(SIM_LOOP)
