# ============================================================================
# bench.mk: reference model, cases and testbench runs in Verilator
# ============================================================================

BENCH_DIR      := build/bench
BENCH_DESIGN   ?= design.json
BENCH_TOP      := tgs_tb
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SRAMS    := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(BENCH_KIT)/sg13g2_sram/verilog/$(macro).v) \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_CELLS    := -v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  -v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_BINARY   := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
VERILATOR      ?= verilator
VERILATOR_OPTS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                  --build-jobs 4 --threads 1

.PHONY: cases model-test bench bench-build

# ----------------------------------------------------------------------------
# Model and generated cases
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py
	python3 tb/gen_bench_cases.py

# The committed cases must equal what the generator writes from the model
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	@mkdir -p $(BENCH_DIR)/cases
	python3 model/gen_cases.py --out $(BENCH_DIR)/cases > /dev/null
	python3 tb/gen_bench_cases.py --out $(BENCH_DIR)/cases > /dev/null
	diff -r -q $(BENCH_DIR)/cases tests/cases

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): design.json $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) $(VERILATOR_OPTS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  -o V$(BENCH_TOP) $(BENCH_SRAMS) $(BENCH_CELLS) $(RTL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || { grep -A4 '%Error' $(BENCH_DIR)/verilator.log | head -40; exit 1; }

bench: $(BENCH_BINARY)
	python3 tb/run_bench.py --design $(BENCH_DESIGN) --logs $(BENCH_DIR)/runs -- $(BENCH_BINARY)

# ----------------------------------------------------------------------------
# Probed testbench: SRAM pin probes and late synchronizers
# ----------------------------------------------------------------------------

# Sign-off's bench may not reach inside the design, so the probes bound into
# the SRAM models and the synchronizer model run in this build of the same
# bench, with every run of the design file and the extra runs below.
PROBE_DIR      := $(BENCH_DIR)/probed
PROBE_FILES    := tb/tgs_macro_probe.sv tb/tgs_sync_model.sv
PROBE_BINARY   := $(PROBE_DIR)/verilator/V$(BENCH_TOP)
PROBE_SEEDS    ?= 1 2 3 4 5 6 7 8
PROBE_RUNS     := $(foreach seed,$(PROBE_SEEDS),--extra '+test=reset_race +seed=$(seed) +sync_variation') \
                  --extra '+test=load_reset +seed=3 +sync_variation' \
                  --extra '+test=resets1 +seed=1 +sync_variation' \
                  --extra '+test=resets2 +seed=2 +sync_variation'

.PHONY: bench-probes

$(PROBE_BINARY): design.json $(RTL_FILES) $(BENCH_FILES) $(PROBE_FILES)
	@mkdir -p $(PROBE_DIR)/verilator
	$(VERILATOR) $(VERILATOR_OPTS) --top-module $(BENCH_TOP) -Mdir $(PROBE_DIR)/verilator \
	  -o V$(BENCH_TOP) $(BENCH_SRAMS) $(BENCH_CELLS) $(RTL_FILES) $(BENCH_FILES) $(PROBE_FILES) \
	  > $(PROBE_DIR)/verilator.log 2>&1 || { grep -A4 '%Error' $(PROBE_DIR)/verilator.log | head -40; exit 1; }

bench-probes: $(PROBE_BINARY)
	python3 tb/run_bench.py --design $(BENCH_DESIGN) --logs $(PROBE_DIR)/runs --append +probes \
	  $(PROBE_RUNS) -- $(PROBE_BINARY)
