# ============================================================================
# proof.mk: revision 3's RTL proved against revision 2's RTL
# ============================================================================

REV3_PROOF_DIR       := $(REV3_DIR)/proof
REV3_PROOF_FAULT_DIR := $(REV3_DIR)/proof-fault
REV3_EQUIV_POINTS    := rev3/equiv_points.toml
REV3_EQUIV_SCRIPT    := tools/equiv_rtl.sh

REV3_PROOF_THREADS   := 4
REV3_PROOF_SECONDS   := 900
REV3_PROOF_WALL      := 3600

# The planted change: the ranking's second clock gate takes the first
# stage's enable, so the ranked record loads one clock early.
REV3_FAULT_PATCH     := tests/faults/rev3_rank_gate.patch
REV3_FAULT_POINT     := u_rank.rank_count[0]
REV3_FAULT_FILES      = $(patsubst $(REV3_SRC)/%,$(REV3_PROOF_FAULT_DIR)/src/%,$(REV3_RTL_FILES))

.PHONY: rev3-proof rev3-proof-fault

# ----------------------------------------------------------------------------
# Proof run
# ----------------------------------------------------------------------------

# Revision 2's RTL against the candidate files $(3), with the results in
# folder $(1). The exit status is kept: 0 proved, 1 differences named,
# anything else no verdict. Each of the three proofs has its own time
# budget, and the whole run the wall limit.
define rev3_proof_run
@echo "rev3-proof: revision 2's RTL against $(2), log in $(1)/equiv.log"
@mkdir -p $(1)
@SYNTH="$(SYNTH)" EQUIV="$(EQUIV) $(EQUIV_FLAGS)" THREADS=$(REV3_PROOF_THREADS) \
  EQUIV_WALL_SECONDS=$(REV3_PROOF_SECONDS) timeout $(REV3_PROOF_WALL) \
  $(REV3_EQUIV_SCRIPT) $(1)/equiv "$(REV2_RTL_FILES)" "$(3)" > $(1)/equiv.log 2>&1; \
  echo $$? > $(1)/status
@grep -v '^ *$$' $(1)/equiv.log | tail -n 4
endef

# ----------------------------------------------------------------------------
# Revision 3
# ----------------------------------------------------------------------------

# Passes when the revisions are equal, or differ only at listed points
rev3-proof: $(REV2_SRC)/patched $(REV3_SRC)/patched
	$(call rev3_proof_run,$(REV3_PROOF_DIR),revision 3's RTL,$(REV3_RTL_FILES))
	@test $$(cat $(REV3_PROOF_DIR)/status) -le 1 \
	  || { echo "rev3-proof: no verdict (exit $$(cat $(REV3_PROOF_DIR)/status))"; exit 1; }
	@python3 scripts/equiv_points.py --allowed $(REV3_EQUIV_POINTS) \
	  --differences $(REV3_PROOF_DIR)/equiv/differences.txt | tee $(REV3_PROOF_DIR)/points.txt

# ----------------------------------------------------------------------------
# Planted unlisted change
# ----------------------------------------------------------------------------

# Passes only when the proof reaches a verdict, the list check fails, and
# the planted point is among the unlisted differences.
rev3-proof-fault: $(REV2_SRC)/patched $(REV3_SRC)/patched
	@rm -rf $(REV3_PROOF_FAULT_DIR)
	@mkdir -p $(REV3_PROOF_FAULT_DIR)/src
	@cp -r $(REV3_SRC)/rtl $(REV3_PROOF_FAULT_DIR)/src/
	@patch -s -p1 -d $(REV3_PROOF_FAULT_DIR)/src < $(REV3_FAULT_PATCH)
	$(call rev3_proof_run,$(REV3_PROOF_FAULT_DIR),the copy with $(REV3_FAULT_PATCH),$(REV3_FAULT_FILES))
	@test $$(cat $(REV3_PROOF_FAULT_DIR)/status) -eq 1 \
	  || { echo "rev3-proof-fault: the proof ended with exit $$(cat $(REV3_PROOF_FAULT_DIR)/status), not with differences"; exit 1; }
	@if python3 scripts/equiv_points.py --allowed $(REV3_EQUIV_POINTS) \
	    --differences $(REV3_PROOF_FAULT_DIR)/equiv/differences.txt > $(REV3_PROOF_FAULT_DIR)/points.txt; then \
	  echo "rev3-proof-fault: the unlisted change passed"; exit 1; fi
	@grep -F 'unlisted  $(REV3_FAULT_POINT) ' $(REV3_PROOF_FAULT_DIR)/points.txt \
	  || { cat $(REV3_PROOF_FAULT_DIR)/points.txt; echo "rev3-proof-fault: $(REV3_FAULT_POINT) is not named"; exit 1; }
	@tail -n 1 $(REV3_PROOF_FAULT_DIR)/points.txt
	@echo "rev3-proof-fault: the unlisted change failed the proof, as it must"
