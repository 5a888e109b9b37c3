# ============================================================================
# rev2.mk: revision 2 sources, synthesis and its proof
# ============================================================================

REV2_DIR      ?= $(BUILD_DIR)/rev2
REV2_SRC      := $(REV2_DIR)/src
REV2_PATCHES  := $(sort $(wildcard rev2/*.patch))
REV2_DESIGN   := rev2/design.json
REV2_FILES    := $(ECO_PATCHES) $(REV2_PATCHES) $(REV2_DESIGN)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Revision 2 is revision 1 with its own patches on top, so the copy takes
# the patches of eco/ first and those of rev2/ after them.
.PHONY: rev2-src rev2-synth rev2-equiv-synth rev2-xcheck

$(REV2_SRC)/inputs.sha256: FORCE
	$(call update_stamp,$(REV2_FILES) $(RTL_FILES) $(SIM_BENCH) $(sort $(wildcard tests/cases/*.hex tests/cases/*/*)),)

$(REV2_SRC)/patched: $(REV2_SRC)/inputs.sha256
	@rm -rf $(REV2_SRC)/rtl $(REV2_SRC)/tb $(REV2_SRC)/tests
	@cp --parents -r rtl tb tests/cases $(REV2_SRC)/
	@for patch in $(ECO_PATCHES) $(REV2_PATCHES); do \
	  patch -s -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	@echo "rev2: $(words $(ECO_PATCHES)) + $(words $(REV2_PATCHES)) patches applied in $(REV2_SRC)"
	@touch $@

rev2-src: $(REV2_SRC)/patched

REV2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV2_DESIGN)"))["files"]))')

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

REV2_SYNTH_DIR := $(REV2_DIR)/synth

# As for revision 1, the make call that synthesizes has SYNTH_DIR set to
# this folder and takes the synthesis rule itself.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(REV2_SYNTH_DIR)))
$(REV2_SYNTH_DIR)/tgs.v: $(REV2_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(REV2_SYNTH_DIR)/tgs.v SYNTH_DIR=$(REV2_SYNTH_DIR) RTL_FILES="$(REV2_RTL_FILES)"
endif

rev2-synth: $(REV2_SYNTH_DIR)/tgs.v

# ----------------------------------------------------------------------------
# Checks of the patched RTL and its synthesis
# ----------------------------------------------------------------------------

# The synthesized revision against its RTL, the first of the revision's two
# proofs
rev2-equiv-synth: $(REV2_SYNTH_DIR)/tgs.v
	@$(MAKE) --no-print-directory $(REV2_DIR)/equiv/synth/proved EQUIV_DIR=$(REV2_DIR)/equiv \
	  SYNTH_DIR=$(REV2_SYNTH_DIR) RTL_FILES="$(REV2_RTL_FILES)"

# Four-state simulation of the patched RTL: no control output unknown
# after reset
rev2-xcheck: $(REV2_SRC)/patched
	@$(MAKE) --no-print-directory sim-xcheck SIM_BENCH_DIR=$(REV2_DIR)/sim RTL_FILES="$(REV2_RTL_FILES)"
