# ============================================================================
# layout.mk: revision 2 as a metal-only change on spare cells
# ============================================================================

REV2_DIR           ?= $(BUILD_DIR)/rev2
REV2_SYNTH_NETLIST ?= $(REV2_DIR)/synth/tgs.v

# Revision 1 of release 1.2, which the change starts from and never changes
REV2_BASE          ?= $(ECO_DIR)/final
REV2_BASE_SYNTH    ?= $(ECO_SYNTH_DIR)/tgs.v
REV2_BASE_CHAINS   ?= $(ECO_PATCH_DIR)/chains.tsv

REV2_PATCH_DIR     := $(REV2_DIR)/patch
REV2_CONFIG        := signoff/tgs_rev2.toml

# ----------------------------------------------------------------------------
# Patch of the routed netlist
# ----------------------------------------------------------------------------

.PHONY: rev2-patch rev2-layout rev2-gds rev2

# Arrival at every net of revision 1, which places the patch's late side
$(REV2_PATCH_DIR)/arrivals.tsv: $(REV2_BASE)/tgs.odb flow/rev2_arrivals.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	REV2_BASE=$(REV2_BASE) REV2_ARRIVALS=$@.new BUILD_DIR=$(REV2_DIR) \
	  $(PNR) $(PNR_FLAGS) flow/rev2_arrivals.tcl > $(@D)/arrivals.log 2>&1 || (tail -n 30 $(@D)/arrivals.log; exit 1)
	@mv -f $@.new $@

# The patch as mends of routed nets, mapped onto free spares and proved
# register by register against the synthesis of revision 2
$(REV2_PATCH_DIR)/edits.tcl: $(REV2_SYNTH_NETLIST) $(REV2_BASE_SYNTH) $(REV2_PATCH_DIR)/arrivals.tsv scripts/spare_map.py \
                             scripts/eco_patch.py scripts/eco_rounds.py tools/spare_synth.tcl $(EQUIV_PAIR)
	@mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) EQUIV="$(EQUIV) $(EQUIV_FLAGS)" THREADS=$(THREADS) python3 scripts/spare_map.py map \
	  --base $(REV2_BASE_SYNTH) --patched $(REV2_SYNTH_NETLIST) \
	  --routed $(REV2_BASE)/tgs.v --def $(REV2_BASE)/tgs.def --lef $(CELL_LEF) $(SRAM_LEFS) \
	  --liberty $(firstword $(SLOW_LIBS)) --chains $(REV2_BASE_CHAINS) --arrivals $(REV2_PATCH_DIR)/arrivals.tsv \
	  --synth "$(SYNTH) tools/spare_synth.tcl {out} {source} {sdc} {types}" \
	  --check "$(EQUIV_PAIR) {out} {golden} {candidate}" --work $(@D)/work \
	  --json $(@D)/spares.json --report $(@D)/spares.rpt \
	  --chains-out $(@D)/chains.tsv --names $(@D)/names.tsv --tcl $@.new
	@mv -f $@.new $@

rev2-patch: $(REV2_PATCH_DIR)/edits.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stage edits, routes and checks revision 1's filled database and saves
# it as the fill stage, which the base's final stage then reads.
$(REV2_DIR)/fill/tgs.odb: $(REV2_PATCH_DIR)/edits.tcl $(REV2_BASE)/tgs.odb flow/rev2_eco.tcl $(BACKEND_COMMON)
	@mkdir -p $(REV2_DIR)/eco
	REV2_BASE=$(REV2_BASE) REV2_EDITS=$(REV2_PATCH_DIR)/edits.tcl BUILD_DIR=$(REV2_DIR) \
	  $(PNR) $(PNR_FLAGS) flow/rev2_eco.tcl > $(REV2_DIR)/eco/eco.log 2>&1 \
	  || (tail -n 30 $(REV2_DIR)/eco/eco.log; exit 1)
	@cat $(REV2_DIR)/eco/eco.rpt $(REV2_DIR)/eco/new_logic_worst.txt $(REV2_DIR)/fill/runtime.txt

$(REV2_DIR)/final/tgs.odb: $(REV2_DIR)/fill/tgs.odb flow/final.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(REV2_DIR) $(PNR) $(PNR_FLAGS) flow/final.tcl > $(@D)/final.log 2>&1 \
	  || (tail -n 30 $(@D)/final.log; exit 1)
	@tail -n 1 $(@D)/final.log

$(REV2_DIR)/final/tgs.gds: $(REV2_DIR)/final/tgs.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(REV2_DIR)/final/tgs.def \
	  --lef $(LEFS) --gds $(GDS_FILES) --map $(PLATFORM)/sg13g2.map --out $@ \
	  > $(REV2_DIR)/final/gds.log 2>&1 || (tail -n 30 $(REV2_DIR)/final/gds.log; exit 1)
	@tail -n 2 $(REV2_DIR)/final/gds.log

rev2-layout: $(REV2_DIR)/final/tgs.odb
rev2-gds: $(REV2_DIR)/final/tgs.gds
rev2: rev2-gds

# ----------------------------------------------------------------------------
# Checks of revision 2
# ----------------------------------------------------------------------------

.PHONY: rev2-equiv rev2-scan-shift rev2-check-floorplan rev2-early rev2-check-layout rev2-mask-diff \
        rev2-mask-diff-fault

# Two proofs, as for revision 1: the synthesis against the RTL, then the
# routed revision against the synthesis register by register. Each used
# spare flop is named after the register it holds in the routed copy, so
# that registers pair by name.
rev2-equiv: rev2-equiv-synth $(REV2_DIR)/final/tgs.odb
	@mkdir -p $(REV2_DIR)/equiv
	@python3 scripts/strip_scan_outputs.py $(REV2_SYNTH_NETLIST) $(REV2_DIR)/equiv/synth_functional.v
	@python3 scripts/spare_map.py proof-copy --netlist $(REV2_DIR)/final/tgs.v --names $(REV2_PATCH_DIR)/names.tsv \
	  --lef $(CELL_LEF) $(SRAM_LEFS) --out $(REV2_DIR)/equiv/final_functional.v
	@echo "equivalence: routed revision 2 against its synthesis, log in $(REV2_DIR)/equiv/final.log"
	@EQUIV="$(EQUIV) $(EQUIV_FLAGS)" THREADS=$(THREADS) $(EQUIV_PAIR) $(REV2_DIR)/equiv/final \
	  $(REV2_DIR)/equiv/synth_functional.v $(REV2_DIR)/equiv/final_functional.v \
	  > $(REV2_DIR)/equiv/final.log 2>&1 || { tail -30 $(REV2_DIR)/equiv/final.log; exit 1; }
	@tail -1 $(REV2_DIR)/equiv/final.log

# Shift through every chain, the new registers included
rev2-scan-shift: $(REV2_DIR)/final/tgs.odb
	@$(MAKE) --no-print-directory scan-shift-built SCAN_CHAINS=$(REV2_PATCH_DIR)/chains.tsv \
	  SCAN_NETLIST=$(REV2_DIR)/final/tgs.v SCAN_WORK=$(REV2_DIR)/shift

rev2-check-floorplan: $(REV2_DIR)/final/tgs.odb
	@$(MAKE) --no-print-directory check_floorplan_built CHECK_FLOORPLAN_DEF=$(REV2_DIR)/final/tgs.def CHECK_SPARES=1

# Sign-off's early check of constraints and taps on the routed DEF, since
# the revision has no placed stage of its own
rev2-early: $(REV2_DIR)/final/tgs.odb
	$(SIGNOFF) run $(REV2_CONFIG) --early $(REV2_DIR)/final/tgs.def

rev2-check-layout: $(REV2_DIR)/final/tgs.gds
	$(SIGNOFF) run $(REV2_CONFIG) -j $(CHECK_CORES) --only $(LAYOUT_CHECKS),frozen \
	  --out $(BUILD_DIR)/signoff/rev2-layout

# Layers whose shapes differ from revision 1's GDS: metal and via masks alone
# may differ. The check must fail on a copy with one cell moved.
MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py --reference $(REV2_BASE)/tgs.gds \
              --candidate $(REV2_DIR)/final/tgs.gds --map $(PLATFORM)/sg13g2.map --layers $(PLATFORM)/sg13g2.lyp

rev2-mask-diff: $(REV2_DIR)/final/tgs.gds $(REV2_BASE)/tgs.gds
	$(MASK_DIFF) --report $(REV2_DIR)/final/mask_diff.txt

# Passes only when the copy with a moved cell fails on base layers, so that
# a crash of the check is no catch
rev2-mask-diff-fault: $(REV2_DIR)/final/tgs.gds $(REV2_BASE)/tgs.gds
	@rm -f $(REV2_DIR)/final/mask_diff_fault.txt
	@if $(MASK_DIFF) --fault --report $(REV2_DIR)/final/mask_diff_fault.txt; then \
	  echo "mask_diff: a GDS with one cell moved passed"; exit 1; fi
	@grep -q 'FAIL, [0-9]* layers outside Metal1 to Metal5' $(REV2_DIR)/final/mask_diff_fault.txt \
	  || { echo "mask_diff: the copy with a moved cell did not fail on its layers"; exit 1; }
	@echo "mask_diff: a GDS with one cell moved fails as it must"
