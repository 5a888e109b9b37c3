# ============================================================================
# eco.mk: functional revision built on the routed base database
# ============================================================================

ECO_DIR      ?= $(BUILD_DIR)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_FILES    := $(ECO_PATCHES) eco/design.json

# The base's own results, which the revision starts from and never changes
ECO_BASE     := $(BUILD_DIR)/final
ECO_CHAINS   := $(BUILD_DIR)/stitch/chains.tsv

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The RTL, bench and cases are copied and patched under build/, so that the
# base revision's files stay as they are.
.PHONY: eco-src eco-synth eco-patch eco-layout eco-gds eco

$(ECO_SRC)/inputs.sha256: FORCE
	$(call update_stamp,$(ECO_FILES) $(RTL_FILES) $(SIM_BENCH) $(wildcard tests/cases/*.hex tests/cases/eco/*),)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	@cp --parents -r rtl tb tests/cases $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/patched

ECO_DESIGN    := eco/design.json
ECO_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_SYNTH_DIR := $(ECO_DIR)/synth

# Synthesis decides from its own content stamp, so the rule always asks it.
# The make call that synthesizes has SYNTH_DIR set to this folder and takes
# the synthesis rule itself.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)))
$(ECO_SYNTH_DIR)/tgs.v: $(ECO_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/tgs.v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

eco-synth: $(ECO_SYNTH_DIR)/tgs.v

# ----------------------------------------------------------------------------
# Patch of the routed netlist and layout
# ----------------------------------------------------------------------------

ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_NETLIST   ?= $(ECO_SYNTH_DIR)/tgs.v

# Each round's edited netlist is checked register by register against the
# patched synthesis, and inputs that differ are patched again.
$(ECO_PATCH_DIR)/edits.tcl: $(ECO_NETLIST) $(SYNTH_DIR)/tgs.v $(ECO_BASE)/tgs.v scripts/eco_patch.py \
                            scripts/eco_rounds.py $(EQUIV_PAIR)
	@mkdir -p $(@D)
	EQUIV="$(EQUIV) $(EQUIV_FLAGS)" THREADS=$(THREADS) python3 scripts/eco_rounds.py \
	  --work $(@D)/rounds --check "$(EQUIV_PAIR) {out} {golden} {candidate}" -- \
	  --base $(SYNTH_DIR)/tgs.v --patched $(ECO_NETLIST) \
	  --routed $(ECO_BASE)/tgs.v --def $(ECO_BASE)/tgs.def --lef $(CELL_LEF) $(SRAM_LEFS) \
	  --liberty $(firstword $(SLOW_LIBS)) --chains $(ECO_CHAINS) \
	  --json $(@D)/patch.json --tcl $@.new --report $(@D)/patch.rpt
	@mv -f $@.new $@

eco-patch: $(ECO_PATCH_DIR)/edits.tcl

# The layout stage writes build/eco/drt, and the base's fill and final
# stages then run on the revision's folder.
$(ECO_DIR)/drt/tgs.odb: $(ECO_PATCH_DIR)/edits.tcl $(ECO_BASE)/tgs.odb flow/eco.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_PATCH_DIR)/edits.tcl BUILD_DIR=$(ECO_DIR) \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -n 30 $(@D)/eco.log; exit 1)
	@cat $(ECO_DIR)/eco/eco.rpt

$(ECO_DIR)/fill/tgs.odb: $(ECO_DIR)/drt/tgs.odb flow/fill.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) $(PNR) $(PNR_FLAGS) flow/fill.tcl > $(@D)/fill.log 2>&1 \
	  || (tail -n 30 $(@D)/fill.log; exit 1)

$(ECO_DIR)/final/tgs.odb: $(ECO_DIR)/fill/tgs.odb flow/final.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) $(PNR) $(PNR_FLAGS) flow/final.tcl > $(@D)/final.log 2>&1 \
	  || (tail -n 30 $(@D)/final.log; exit 1)
	@tail -n 1 $(@D)/final.log

$(ECO_DIR)/final/tgs.gds: $(ECO_DIR)/final/tgs.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final/tgs.def \
	  --lef $(LEFS) --gds $(GDS_FILES) --map $(PLATFORM)/sg13g2.map --out $@ \
	  > $(ECO_DIR)/final/gds.log 2>&1 || (tail -n 30 $(ECO_DIR)/final/gds.log; exit 1)
	@tail -n 2 $(ECO_DIR)/final/gds.log

eco-layout: $(ECO_DIR)/final/tgs.odb
eco-gds: $(ECO_DIR)/final/tgs.gds
eco: eco-gds

# ----------------------------------------------------------------------------
# Checks of the revision
# ----------------------------------------------------------------------------

ECO_CONFIG := signoff/tgs_eco.toml

.PHONY: eco-bench eco-test eco-xcheck eco-early eco-equiv eco-scan-shift eco-check-floorplan \
        eco-check-layout eco-signoff

# The revision's bench alone, as CI runs it
eco-bench: $(ECO_SRC)/patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/eco-bench

# Bench, coverage and mutants on the patched RTL
eco-test: $(ECO_SRC)/patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/eco-test

# Four-state simulation of the patched RTL: no control output unknown
# after reset
eco-xcheck: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory sim-xcheck SIM_BENCH_DIR=$(ECO_DIR)/sim RTL_FILES="$(ECO_RTL_FILES)"

# Sign-off's early check of constraints and taps. The revision is an edit
# of the routed base, so it has no placed stage of its own and the routed
# DEF is judged.
eco-early: $(ECO_DIR)/final/tgs.odb
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_DIR)/final/tgs.def

# The routed revision against the patched RTL in two proofs: the patched
# synthesis against the patched RTL, then the routed revision against the
# patched synthesis register by register, both with scan_en at 0 and without
# the scan outputs. The routed revision keeps the base's structure outside
# the change, which the synthesis of the patched RTL does not, so the direct
# proof finds no relation between their registers.
eco-equiv: $(ECO_DIR)/final/tgs.odb $(ECO_SYNTH_DIR)/tgs.v
	@$(MAKE) --no-print-directory $(ECO_DIR)/equiv/synth/proved EQUIV_DIR=$(ECO_DIR)/equiv \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
	@mkdir -p $(ECO_DIR)/equiv
	@python3 scripts/strip_scan_outputs.py $(ECO_SYNTH_DIR)/tgs.v $(ECO_DIR)/equiv/synth_functional.v
	@python3 scripts/strip_scan_outputs.py $(ECO_DIR)/final/tgs.v $(ECO_DIR)/equiv/final_functional.v
	@echo "equivalence: routed revision against the patched synthesis, log in $(ECO_DIR)/equiv/final.log"
	@EQUIV="$(EQUIV) $(EQUIV_FLAGS)" THREADS=$(THREADS) $(EQUIV_PAIR) $(ECO_DIR)/equiv/final \
	  $(ECO_DIR)/equiv/synth_functional.v $(ECO_DIR)/equiv/final_functional.v \
	  > $(ECO_DIR)/equiv/final.log 2>&1 || { tail -30 $(ECO_DIR)/equiv/final.log; exit 1; }
	@head -3 $(ECO_DIR)/equiv/final.log

# Shift through the chains of the revision, the new registers included
eco-scan-shift: $(ECO_DIR)/final/tgs.odb
	@$(MAKE) --no-print-directory scan-shift-built SCAN_CHAINS=$(ECO_PATCH_DIR)/chains.tsv \
	  SCAN_NETLIST=$(ECO_DIR)/final/tgs.v SCAN_WORK=$(ECO_DIR)/shift

eco-check-floorplan: $(ECO_DIR)/final/tgs.odb
	@$(MAKE) --no-print-directory check_floorplan_built CHECK_FLOORPLAN_DEF=$(ECO_DIR)/final/tgs.def CHECK_SPARES=1

eco-check-layout: $(ECO_DIR)/final/tgs.gds
	$(SIGNOFF) run $(ECO_CONFIG) -j $(CHECK_CORES) --only $(LAYOUT_CHECKS),frozen \
	  --out $(BUILD_DIR)/signoff/eco-layout

eco-signoff: eco-gds eco-scan-shift eco-check-floorplan
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES)
