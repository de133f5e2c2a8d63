# ============================================================================
# coverage.mk   toggle coverage of the RTL over the bench runs
# ============================================================================

# Poppy's verilate front end builds no coverage counters (PVCOVER, the
# coverage file is written without points), so the bench is built by
# Verilator itself, the simulator that the sign-off bench runs also use.
# TOGGLE_DESIGN names the design file whose RTL and bench are measured, and
# TOGGLE_DIR the folder of the build and the runs (the ECO's patched copy:
# make toggle-coverage-eco).
TOGGLE_DESIGN ?= $(ROOT)/design.json
TOGGLE_DIR    ?= $(ROOT)/build/toggle
TOGGLE_BENCH  := $(TOGGLE_DIR)/obj/bench
TOGGLE_TOP    := buddleia_ecc_tb
TOGGLE_SCOPE  := $(TOGGLE_TOP).dut
TOGGLE_JOBS   := 4
TOGGLE_CELLS  := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
TOGGLE_MACROS := macros/fakeram7_64x256.sv macros/fakeregfile_64x64.sv
TOGGLE_FILES  := $(shell python3 -c "import json; d = json.load(open('$(TOGGLE_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
TOGGLE_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(TOGGLE_DESIGN)'))['clocks'][0]['period_ns'])")

# Run name and plusargs of each bench run, one run a line
TOGGLE_RUNS = python3 -c "import json; runs = json.load(open('$(TOGGLE_DESIGN)'))['bench']['plusargs']; \
                print('\n'.join(','.join(word.lstrip('+') for word in run.split()) + ' ' + run for run in runs))"

# ============================================================================
# Bench build
# ============================================================================

# The default width limit of 256 bits drops the DFI data words, the return
# FIFO store and the expect queue, so every vector of the RTL is kept.
TOGGLE_OPTIONS := --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                  --coverage-toggle --coverage-max-width 65536 \
                  --output-groups 4 --output-split-cfuncs 1000

$(TOGGLE_BENCH): $(addprefix $(ROOT)/,$(TOGGLE_FILES) $(TOGGLE_MACROS)) $(TOGGLE_DESIGN) $(ROOT)/tools/coverage.mk
	@mkdir -p $(TOGGLE_DIR)
	cd $(ROOT) && verilator $(TOGGLE_OPTIONS) --cc --main --exe --build -j $(TOGGLE_JOBS) \
	  --Mdir $(TOGGLE_DIR)/obj --prefix Vbench -o bench --top-module $(TOGGLE_TOP) \
	  $(addprefix -I,$(sort $(dir $(TOGGLE_FILES)))) -I. $(addprefix -v ,$(TOGGLE_CELLS)) $(TOGGLE_MACROS) $(TOGGLE_FILES) \
	  > $(TOGGLE_DIR)/build.log 2>&1 || { grep -m 20 '^%Error' $(TOGGLE_DIR)/build.log; tail -5 $(TOGGLE_DIR)/build.log; exit 1; }

# ============================================================================
# Runs, merge and summary
# ============================================================================

# A run passes when it exits 0, its last line ahead of the simulator's
# closing report is BENCH PASS, and it wrote its coverage file.
TOGGLE_RUN = cd $(ROOT) && name=$$1 && shift && rm -f $(TOGGLE_DIR)/runs/$$name.dat && \
  prlimit --fsize=50000000 --core=0 --stack=1000000000 $(TOGGLE_BENCH) +verilator+seed+1 "$$@" \
    +period_ns=$(TOGGLE_PERIOD) +verilator+coverage+file+$(TOGGLE_DIR)/runs/$$name.dat \
    > $(TOGGLE_DIR)/runs/$$name.log 2>&1; status=$$?; \
  last=$$(grep -v "^- " $(TOGGLE_DIR)/runs/$$name.log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -s $(TOGGLE_DIR)/runs/$$name.dat ]; then \
    echo "$$name: BENCH PASS"; \
  else echo "$$name: FAILED (exit $$status)"; tail -5 $(TOGGLE_DIR)/runs/$$name.log; exit 1; fi

.PHONY: toggle-coverage
toggle-coverage: $(TOGGLE_BENCH)
	@rm -rf $(TOGGLE_DIR)/runs $(TOGGLE_DIR)/merged.dat $(TOGGLE_DIR)/toggle.txt
	@mkdir -p $(TOGGLE_DIR)/runs
	@$(TOGGLE_RUNS) | xargs -P $(TOGGLE_JOBS) -L 1 sh -c '$(TOGGLE_RUN)' run || \
	  { echo "toggle-coverage: a bench run failed"; exit 1; }
	@ls $(TOGGLE_DIR)/runs/*.dat > /dev/null 2>&1 || { echo "toggle-coverage: no coverage data"; exit 1; }
	verilator_coverage --write $(TOGGLE_DIR)/merged.dat $(TOGGLE_DIR)/runs/*.dat
	python3 $(ROOT)/scripts/toggle_summary.py --data $(TOGGLE_DIR)/merged.dat --root $(ROOT) \
	  --design $(TOGGLE_DESIGN) --scope $(TOGGLE_SCOPE) \
	  --out $(TOGGLE_DIR)/toggle.txt --untoggled $(TOGGLE_DIR)/untoggled.txt
