# ============================================================================
# sim.mk: simulator runs of the testbench and four-state check
# ============================================================================

SIM_BENCH_DIR := build/bench/sim
SIM_DESIGN    ?= design.json
SIM_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS    := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(SIM_KIT)/sg13g2_sram/verilog/$(macro).v) \
                 $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_CELLS     := -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
SIM_RUN       := $(SIM) sim $(SIM_FLAGS) --threads 1 --build-threads 4 -nospecify -DFUNCTIONAL

.PHONY: sim-bench sim-xcheck sim-xcheck-fault

$(SIM_BENCH_DIR)/design.f: design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(SIM_CELLS) $(RTL_FILES) > $@

$(SIM_BENCH_DIR)/bench.f: $(SIM_BENCH_DIR)/design.f
	@{ cat $<; printf '%s\n' $(SIM_BENCH); } > $@

# ----------------------------------------------------------------------------
# Testbench runs; a random start fills the block's state from the seed
# ----------------------------------------------------------------------------

sim-bench: $(SIM_BENCH_DIR)/bench.f
	python3 tb/run_bench.py --design $(SIM_DESIGN) --logs $(SIM_BENCH_DIR)/runs --timeout 900 \
	  --random-start '--two-state=random:{seed} --two-state-module tgs' \
	  -- $(SIM_RUN) -f $(SIM_BENCH_DIR)/bench.f --top tgs_tb --seed {seed}

# ----------------------------------------------------------------------------
# Four-state check, and its planted failure with unknown stream inputs
# ----------------------------------------------------------------------------

sim-xcheck: $(SIM_BENCH_DIR)/design.f
	$(SIM_RUN) -f $(SIM_BENCH_DIR)/design.f tb/tgs_xcheck_tb.sv --top tgs_xcheck_tb --seed 1 \
	  > $(SIM_BENCH_DIR)/xcheck.log 2>&1 || { tail -20 $(SIM_BENCH_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(SIM_BENCH_DIR)/xcheck.log || { tail -20 $(SIM_BENCH_DIR)/xcheck.log; exit 1; }
	@echo "four-state check passed"

sim-xcheck-fault: $(SIM_BENCH_DIR)/design.f
	@if $(SIM_RUN) -f $(SIM_BENCH_DIR)/design.f tb/tgs_xcheck_tb.sv --top tgs_xcheck_tb --seed 1 \
	  +unknown_inputs > $(SIM_BENCH_DIR)/xcheck_fault.log 2>&1; then \
	  echo "four-state check passed with unknown inputs"; exit 1; fi
	@grep -q '^XCHECK FAIL' $(SIM_BENCH_DIR)/xcheck_fault.log || { tail -20 $(SIM_BENCH_DIR)/xcheck_fault.log; exit 1; }
	@echo "four-state check fails on unknown inputs, as it must"
