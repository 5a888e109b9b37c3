# ============================================================================
# bench.mk: revision 2 cases and testbench checks
# ============================================================================

REV2_CASES_DIR   := $(REV2_SRC)/tests/cases
REV2_CASES_STAMP := $(REV2_SRC)/cases.generated
REV2_CONFIG      ?= signoff/tgs_rev2.toml

.PHONY: rev2-cases rev2-bench rev2-test

# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

# The patched generator writes revision 2's cases into the patched copy,
# beside the cases of the earlier revisions. The copy holds no model, so
# the generator imports the checkout's.
$(REV2_CASES_STAMP): $(REV2_SRC)/patched model/tgs_model.py model/gen_cases.py
	@rm -rf $(REV2_CASES_DIR)/rev2 $@
	@PYTHONPATH=model python3 $(REV2_SRC)/tb/gen_bench_cases.py --revision 2 \
	  --out $(REV2_CASES_DIR) > $(REV2_SRC)/cases.log 2>&1 \
	  || { tail -n 20 $(REV2_SRC)/cases.log; exit 1; }
	@echo "rev2: $$(ls $(REV2_CASES_DIR)/rev2/*.stim.hex | wc -l) cases written in $(REV2_CASES_DIR)/rev2"
	@touch $@

rev2-cases: $(REV2_CASES_STAMP)

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------

# The revision's bench alone, as CI runs it
rev2-bench: $(REV2_CASES_STAMP)
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/rev2-bench

# Bench, coverage and mutants on the patched RTL
rev2-test: $(REV2_CASES_STAMP)
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/rev2-test
