# ============================================================================
# model.mk: build and run the claim protocol models
# ============================================================================

MODEL_DIR     ?= model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is one of the two models with constants set by its edit. The
# negative runs each remove one rule of the design and must fail.
MODEL_PASS := messages messages_revision0 pipeline_all pipeline_r2 pipeline_r3
MODEL_FAIL := messages_unordered messages_limit_inverted pipeline_r2_two_forwards \
              pipeline_release_unmasked pipeline_limit_keeps_entry

messages_source                 := claim_messages.m
messages_edit                   :=
messages_deadlock               := stuck
messages_revision0_source       := claim_messages.m
messages_revision0_edit         := s/^  REVISION   : 1;/  REVISION   : 0;/;s/^  MAX_D2     : 1;/  MAX_D2     : 2;/
messages_revision0_deadlock     := stuck
messages_unordered_source       := claim_messages.m
messages_unordered_edit         := s/^  ORDERED    : 1;/  ORDERED    : 0;/
messages_unordered_deadlock     := stuck
messages_limit_inverted_source   := claim_messages.m
messages_limit_inverted_edit     := s/^  LIMIT_RULE : 1;/  LIMIT_RULE : 0;/
messages_limit_inverted_deadlock := stuck
pipeline_all_source             := claim_pipeline.m
pipeline_all_edit               :=
pipeline_all_deadlock           := stuttering
pipeline_r2_source              := claim_pipeline.m
pipeline_r2_edit                := s/^  SCENARIO      : 0;/  SCENARIO      : 2;/
pipeline_r2_deadlock            := stuttering
pipeline_r3_source              := claim_pipeline.m
pipeline_r3_edit                := s/^  SCENARIO      : 0;/  SCENARIO      : 3;/
pipeline_r3_deadlock            := stuttering
pipeline_r2_two_forwards_source   := claim_pipeline.m
pipeline_r2_two_forwards_edit     := s/^  SCENARIO      : 0;/  SCENARIO      : 2;/;s/^  FORWARD_DEPTH : 3;/  FORWARD_DEPTH : 2;/
pipeline_r2_two_forwards_deadlock := stuttering
pipeline_release_unmasked_source    := claim_pipeline.m
pipeline_release_unmasked_edit      := s/^  LOOKUP_MASK   : 1;/  LOOKUP_MASK   : 0;/
pipeline_release_unmasked_deadlock  := stuttering
pipeline_limit_keeps_entry_source   := claim_pipeline.m
pipeline_limit_keeps_entry_edit     := s/^  LIMIT_FREES   : 1;/  LIMIT_FREES   : 0;/
pipeline_limit_keeps_entry_deadlock := stuttering

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/claim_messages.m $(MODEL_DIR)/claim_pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	@test -n "$($*_source)" || { echo "model: no run named $*"; exit 1; }
	sed -e '$($*_edit)' $(MODEL_DIR)/$($*_source) > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_deadlock) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# A passing run must end with no error; a failing run must report one.
# A time-out fails either way.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: PASS"; touch $@; \
	else \
	  echo "model $*: FAIL (exit $$status)"; grep -A2 "error trace for" $(MODEL_BUILD)/$*.log | tail -1; exit 1; \
	fi

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "error trace for" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: fails as expected:$$(grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | tail -1)"; touch $@; \
	else \
	  echo "model $*: expected a counterexample (exit $$status)"; exit 1; \
	fi

.PHONY: model model-clean
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

model-clean:
	rm -rf $(MODEL_BUILD)

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
