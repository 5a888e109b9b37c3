# ============================================================================
# proof.mk: revision 3's RTL proved against revision 2's RTL
# ============================================================================

REV3_PROOF_DIR       := $(REV3_DIR)/proof
REV3_EQUIV_POINTS    := rev3/equiv_points.toml
REV3_EQUIV_SCRIPT    := tools/equiv_rtl.sh
REV3_PACKED_ARRAYS   := rev3/packed_arrays.toml
REV3_REGISTER_NAMES  := $(REV3_DIR)/register_names.txt

REV3_PROOF_THREADS   := 4
REV3_PROOF_SECONDS   := 900
REV3_PROOF_WALL      := 3600

# The planted changes, each in a copy of revision 3's RTL with a point that
# the proof has to name:
# rank: the ranking's second clock gate (one that revision 2 has) takes the
#   first stage's enable, so the ranked record loads one clock early;
# state: the retry queue's state gate (new in revision 3) loses its
#   waiting-entry term, so a waiting entry misses the clock of its late issue.
REV3_FAULTS          := rank state
REV3_FAULT_PATCH_rank  := tests/faults/rev3_rank_gate.patch
REV3_FAULT_POINT_rank  := u_rank.rank_count[0]
REV3_FAULT_PATCH_state := tests/faults/rev3_state_gate.patch
REV3_FAULT_POINT_state := u_claim.entry_state[0]

.PHONY: rev3-proof rev3-proof-fault $(addprefix rev3-proof-fault-,$(REV3_FAULTS))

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
  REGISTER_NAMES=$(REV3_REGISTER_NAMES) \
  EQUIV_WALL_SECONDS=$(REV3_PROOF_SECONDS) timeout $(REV3_PROOF_WALL) \
  $(REV3_EQUIV_SCRIPT) $(1)/equiv "$(REV2_RTL_FILES)" "$(3)" > $(1)/equiv.log 2>&1; \
  echo $$? > $(1)/status
@grep -v '^ *$$' $(1)/equiv.log | tail -n 7
endef

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Revision 2's name of each bit of the arrays that revision 3 packs, so that
# every register pairs by name and a difference gets a verdict
$(REV3_REGISTER_NAMES): $(REV3_PACKED_ARRAYS) scripts/equiv_names.py
	@mkdir -p $(@D)
	python3 scripts/equiv_names.py $(REV3_PACKED_ARRAYS) > $@.tmp && mv $@.tmp $@

# ----------------------------------------------------------------------------
# Revision 3
# ----------------------------------------------------------------------------

# Passes when the revisions are equal, or differ only at listed points
rev3-proof: $(REV2_SRC)/patched $(REV3_SRC)/patched $(REV3_REGISTER_NAMES)
	$(call rev3_proof_run,$(REV3_PROOF_DIR),revision 3's RTL,$(REV3_RTL_FILES))
	@test $$(cat $(REV3_PROOF_DIR)/status) -le 1 \
	  || { echo "rev3-proof: no verdict (exit $$(cat $(REV3_PROOF_DIR)/status))"; exit 1; }
	@python3 scripts/equiv_points.py --allowed $(REV3_EQUIV_POINTS) \
	  --differences $(REV3_PROOF_DIR)/equiv/differences.txt | tee $(REV3_PROOF_DIR)/points.txt

# ----------------------------------------------------------------------------
# Planted unlisted change
# ----------------------------------------------------------------------------

# Each passes only when the proof reaches a verdict, the list check fails,
# and the planted point is among the unlisted differences.
rev3-proof-fault: $(addprefix rev3-proof-fault-,$(REV3_FAULTS))

$(addprefix rev3-proof-fault-,$(REV3_FAULTS)): rev3-proof-fault-%: $(REV2_SRC)/patched $(REV3_SRC)/patched $(REV3_REGISTER_NAMES)
	@test -n "$(REV3_FAULT_PATCH_$*)" || { echo "rev3-proof-fault: no planted change $*"; exit 1; }
	@rm -rf $(REV3_DIR)/proof-fault-$*
	@mkdir -p $(REV3_DIR)/proof-fault-$*/src
	@cp -r $(REV3_SRC)/rtl $(REV3_DIR)/proof-fault-$*/src/
	@patch -s -p1 -d $(REV3_DIR)/proof-fault-$*/src < $(REV3_FAULT_PATCH_$*)
	$(call rev3_proof_run,$(REV3_DIR)/proof-fault-$*,the copy with $(REV3_FAULT_PATCH_$*),$(patsubst $(REV3_SRC)/%,$(REV3_DIR)/proof-fault-$*/src/%,$(REV3_RTL_FILES)))
	@test $$(cat $(REV3_DIR)/proof-fault-$*/status) -eq 1 \
	  || { echo "rev3-proof-fault-$*: the proof ended with exit $$(cat $(REV3_DIR)/proof-fault-$*/status), not with differences"; exit 1; }
	@if python3 scripts/equiv_points.py --allowed $(REV3_EQUIV_POINTS) \
	    --differences $(REV3_DIR)/proof-fault-$*/equiv/differences.txt > $(REV3_DIR)/proof-fault-$*/points.txt; then \
	  echo "rev3-proof-fault-$*: the unlisted change passed"; exit 1; fi
	@grep -F 'unlisted  $(REV3_FAULT_POINT_$*) ' $(REV3_DIR)/proof-fault-$*/points.txt \
	  || { cat $(REV3_DIR)/proof-fault-$*/points.txt; echo "rev3-proof-fault-$*: $(REV3_FAULT_POINT_$*) is not named"; exit 1; }
	@tail -n 1 $(REV3_DIR)/proof-fault-$*/points.txt
	@echo "rev3-proof-fault-$*: the unlisted change failed the proof, as it must"
