# ============================================================================
# rev3.mk: revision 3 sources and synthesis
# ============================================================================

REV3_DIR      ?= $(BUILD_DIR)/rev3
REV3_SRC      := $(REV3_DIR)/src
REV3_PATCHES  := $(sort $(wildcard rev3/*.patch))
REV3_DESIGN   := rev3/design.json
REV3_FILES    := $(ECO_PATCHES) $(REV2_PATCHES) $(REV3_PATCHES) $(REV3_DESIGN)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Revision 3 is revision 2's RTL with its own patch on top, so the copy
# takes the patches of eco/, then rev2/, then rev3/. The bench and cases are
# revision 2's, which revision 3 runs unchanged.
.PHONY: rev3-src rev3-synth rev3-equiv-synth rev3-xcheck

$(REV3_SRC)/inputs.sha256: FORCE
	$(call update_stamp,$(REV3_FILES) $(RTL_FILES) $(SIM_BENCH) $(sort $(wildcard tests/cases/*.hex tests/cases/*/*)),)

$(REV3_SRC)/patched: $(REV3_SRC)/inputs.sha256
	@rm -rf $(REV3_SRC)/rtl $(REV3_SRC)/tb $(REV3_SRC)/tests
	@cp --parents -r rtl tb tests/cases $(REV3_SRC)/
	@for patch in $(ECO_PATCHES) $(REV2_PATCHES) $(REV3_PATCHES); do \
	  patch -s -p1 -d $(REV3_SRC) < $$patch || exit 1; done
	@echo "rev3: $(words $(ECO_PATCHES)) + $(words $(REV2_PATCHES)) + $(words $(REV3_PATCHES)) patches applied in $(REV3_SRC)"
	@touch $@

rev3-src: $(REV3_SRC)/patched

REV3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV3_DESIGN)"))["files"]))')

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

REV3_SYNTH_DIR := $(REV3_DIR)/synth

# As for revisions 1 and 2, the make call that synthesizes has SYNTH_DIR set to
# this folder and takes the synthesis rule itself.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(REV3_SYNTH_DIR)))
$(REV3_SYNTH_DIR)/tgs.v: $(REV3_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(REV3_SYNTH_DIR)/tgs.v SYNTH_DIR=$(REV3_SYNTH_DIR) RTL_FILES="$(REV3_RTL_FILES)"
endif

rev3-synth: $(REV3_SYNTH_DIR)/tgs.v

# ----------------------------------------------------------------------------
# Checks of the patched RTL and its synthesis
# ----------------------------------------------------------------------------

# The synthesized revision against its own RTL
rev3-equiv-synth: $(REV3_SYNTH_DIR)/tgs.v
	@$(MAKE) --no-print-directory $(REV3_DIR)/equiv/synth/proved EQUIV_DIR=$(REV3_DIR)/equiv \
	  SYNTH_DIR=$(REV3_SYNTH_DIR) RTL_FILES="$(REV3_RTL_FILES)"

# Four-state simulation of the patched RTL: no control output unknown
# after reset
rev3-xcheck: $(REV3_SRC)/patched
	@$(MAKE) --no-print-directory sim-xcheck SIM_BENCH_DIR=$(REV3_DIR)/sim RTL_FILES="$(REV3_RTL_FILES)"
