# ============================================================================
# bench.mk: revision 3 cases and testbench checks
# ============================================================================

REV3_CASES_DIR   := $(REV3_SRC)/tests/cases
REV3_CASES_STAMP := $(REV3_SRC)/cases.generated
REV3_CONFIG      ?= signoff/tgs_rev3.toml

.PHONY: rev3-cases rev3-bench rev3-test

# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

# Revision 3 runs revision 2's bench unchanged, so its copy gets revision
# 2's cases from the same patched generator, made as for revision 2. The
# copy holds no model, so the generator imports the checkout's.
#
# The bench takes no case folder among its plusargs, so it reads its
# default, revision 2's folder, and never this copy's. Revision 2's cases
# are therefore built first, and the copy must equal them, so that the
# bench reads exactly what revision 3's sources generate.
$(REV3_CASES_STAMP): $(REV3_SRC)/patched $(REV2_CASES_STAMP) model/tgs_model.py model/gen_cases.py
	@rm -rf $(REV3_CASES_DIR)/rev2 $@
	@PYTHONPATH=model python3 $(REV3_SRC)/tb/gen_bench_cases.py --revision 2 \
	  --out $(REV3_CASES_DIR) > $(REV3_SRC)/cases.log 2>&1 \
	  || { tail -n 20 $(REV3_SRC)/cases.log; exit 1; }
	@diff -rq $(REV2_CASES_DIR) $(REV3_CASES_DIR) \
	  || { echo "rev3: cases differ from those the bench reads in $(REV2_CASES_DIR)"; exit 1; }
	@echo "rev3: $$(ls $(REV3_CASES_DIR)/rev2/*.stim.hex | wc -l) cases written in $(REV3_CASES_DIR)/rev2, equal to $(REV2_CASES_DIR)"
	@touch $@

rev3-cases: $(REV3_CASES_STAMP)

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------

# The revision's bench alone, as CI runs it
rev3-bench: $(REV3_CASES_STAMP)
	$(SIGNOFF) run $(REV3_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/rev3-bench

# Bench, coverage and mutants on the patched RTL
rev3-test: $(REV3_CASES_STAMP)
	$(SIGNOFF) run $(REV3_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/rev3-test
