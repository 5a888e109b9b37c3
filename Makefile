# ============================================================================
# Makefile: build, layout and checks of tgs
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

TOP        := tgs
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

PDK_ROOT   ?= /opt/pdk
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF  := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
export SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# ----------------------------------------------------------------------------
# Constraints and build folders
# ----------------------------------------------------------------------------

SDC_FILES  := constraints/tgs_common.sdc constraints/tgs_func.sdc constraints/tgs_shift.sdc \
              constraints/tgs_layout.sdc
SYNTH_SDC  := constraints/tgs_func.sdc
export FLOW_SDC := constraints/tgs_layout.sdc

export BUILD_DIR := build
SYNTH_DIR  := $(BUILD_DIR)/synth
PLACED_DEF := $(BUILD_DIR)/stitch/$(TOP).def

SIGNOFF    ?= signoff
CONFIG     := signoff/$(TOP).toml

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of its inputs and is rewritten only when they
# change, so that results follow content and not file dates.
define update_stamp
@mkdir -p $(@D)
@new=$$(mktemp $@.new.XXXXXX) || exit 1; \
{ sha256sum $(1) && echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Tools, simulation, layout and models
# ----------------------------------------------------------------------------

include tools/tools.mk
-include tools/sim.mk
-include tb/bench.mk
-include flow/layout.mk
-include flow/power.mk
-include model/murphi/model.mk
-include eco/eco.mk
-include rev2/rev2.mk
-include rev2/bench.mk
-include rev2/layout.mk
-include rev2/faults.mk
-include rev3/rev3.mk
-include rev3/bench.mk
-include rev3/proof.mk
-include rev3/layout.mk
-include grade/grade.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth flow
synth: $(SYNTH_DIR)/$(TOP).v

# The flow at full size, as far as its stages reach: routed, filled and merged
flow: layout stitch gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: test equiv early check-floorplan power-sources check-power-sources validate ci

# Layout checks of CI against the pending list: unconstrained endpoints,
# constraints that match nothing, illegal macros, unconnected supplies,
# unrouted nets, router violations and negative slack. Sign-off's routing
# check runs its tiles one after another, about 40 minutes on one layout;
# CI may leave it out (LAYOUT_CHECKS), and the whole sign-offs of
# 'make signoff' always run it.
LAYOUT_CHECKS ?= placement,macros,grid,routing,slack,constrained,sdc
CHECK_CORES   ?= 8

.PHONY: equiv-final check-layout
equiv-final: $(EQUIV_DIR)/final/proved

check-layout: gds
	$(SIGNOFF) run $(CONFIG) -j $(CHECK_CORES) --only $(LAYOUT_CHECKS) --out $(BUILD_DIR)/signoff/layout

# The whole sign-off from a clean checkout, with the project's own checks;
# outside CI
SIGNOFF_CORES ?= 12

# The four-state checks of revisions 0 to 3 run first (the grade's RTL is
# the base's). The base, revisions 1 to 3 and the 180 MHz grade are built
# next, then signed off one after the other, and a failure of one still
# lets the next run. The views are written once all five layouts exist, and
# each model is then compared with its level's sign-off run.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: sim-xcheck eco-xcheck rev2-xcheck rev3-xcheck bench-extra \
         flow scan-shift check-floorplan check-power-sources spare-report eco-gds eco-scan-shift \
         eco-check-floorplan eco-spare-report release-digests rev2-cases rev2-gds rev2-equiv rev2-scan-shift \
         rev2-check-floorplan rev2-spare-report rev2-mask-diff rev2-digest grade-flow grade-digest \
         grade-scan-shift grade-check-floorplan grade-check-power-sources grade-pin-order-check \
         rev3-cases rev3-proof rev3-flow rev3-digest rev3-scan-shift rev3-equiv-final rev3-check-floorplan \
         rev3-spare-report rev3-check-power-sources rev3-pin-order-check
	@$(MAKE) --no-print-directory views pin-order-check
	@$(MAKE) --no-print-directory clock-leads
	@$(MAKE) --no-print-directory clock-leads LEADS_INPUT=$(BUILD_DIR)/eco/final
	@$(MAKE) --no-print-directory clock-leads LEADS_INPUT=$(BUILD_DIR)/rev2/final
	@$(MAKE) --no-print-directory clock-leads LEADS_INPUT=$(BUILD_DIR)/rev3/final
	@$(MAKE) --no-print-directory clock-leads LEADS_INPUT=$(GRADE_DIR)/final
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(REV2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(REV3_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory views-signoff-compare || status=1; \
	exit $$status

# Spare cells of both revisions: counts, ties and the spacing limit, which
# must fail once the group that serves most cells is taken away
.PHONY: spare-report eco-spare-report
spare-report: gds
	python3 scripts/spare_report.py --def $(BUILD_DIR)/final/tgs.def --lef $(LEFS) \
	  --settings $(SPARE_SETTINGS) --negative --report $(BUILD_DIR)/final/spares.rpt

eco-spare-report: eco-gds
	python3 scripts/spare_report.py --def $(BUILD_DIR)/eco/final/tgs.def --lef $(LEFS) \
	  --settings $(SPARE_SETTINGS) --report $(BUILD_DIR)/eco/final/spares.rpt

# Revision 2 uses spares: the report lists them and counts what remains
.PHONY: rev2-spare-report
rev2-spare-report: rev2-gds
	python3 scripts/spare_report.py --def $(BUILD_DIR)/rev2/final/tgs.def --lef $(LEFS) \
	  --settings $(SPARE_SETTINGS) --used --report $(BUILD_DIR)/rev2/final/spares.rpt

# Each layout as built must equal the release's: the DEF byte for byte, the
# GDS but for the stream's dates. The check must fail on a GDS with one shape
# moved.
RELEASED := signoff/released_layouts.txt
RELEASE  := 1.5

.PHONY: release-digests release-digests-fault rev2-digest
release-digests: gds eco-gds
	python3 scripts/layout_digest.py --label rev0-$(RELEASE) --expect $(RELEASED) \
	  --def $(BUILD_DIR)/final/tgs.def --gds $(BUILD_DIR)/final/tgs.gds
	python3 scripts/layout_digest.py --label rev1-$(RELEASE) --expect $(RELEASED) \
	  --def $(BUILD_DIR)/eco/final/tgs.def --gds $(BUILD_DIR)/eco/final/tgs.gds

# Revision 2, the metal-only change on revision 1's spares, in the same way
rev2-digest: rev2-gds
	python3 scripts/layout_digest.py --label rev2-$(RELEASE) --expect $(RELEASED) \
	  --def $(BUILD_DIR)/rev2/final/tgs.def --gds $(BUILD_DIR)/rev2/final/tgs.gds

# Revision 3, the full-mask low-power revision, in the same way
.PHONY: rev3-digest
rev3-digest: rev3-flow
	python3 scripts/layout_digest.py --label rev3-$(RELEASE) --expect $(RELEASED) \
	  --def $(REV3_DIR)/final/tgs.def --gds $(REV3_DIR)/final/tgs.gds

# The 180 MHz speed grade, in the same way
.PHONY: grade-digest
grade-digest: grade-flow
	python3 scripts/layout_digest.py --label grade-$(RELEASE) --expect $(RELEASED) \
	  --def $(GRADE_DIR)/final/tgs.def --gds $(GRADE_DIR)/final/tgs.gds

release-digests-fault: gds
	python3 scripts/layout_digest.py --label rev0-$(RELEASE) --expect $(RELEASED) --fault \
	  --def $(BUILD_DIR)/final/tgs.def --gds $(BUILD_DIR)/final/tgs.gds

# The README's test command: bench, coverage and mutants on the RTL
test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/test

# Bench runs beyond sign-off's twelve. The base's bench plays one case a
# run and its design file holds the twelve runs that sign-off takes, so a
# later case runs here, on the base's clock and on the speed grade's.
BENCH_EXTRA := '+test=frame_end_gaps +seed=5'

.PHONY: bench-extra
bench-extra: $(BENCH_BINARY)
	python3 tb/run_bench.py --design design.json --logs $(BENCH_DIR)/extra --only frame_end_gaps \
	  --extra $(BENCH_EXTRA) -- $(BENCH_BINARY)
	python3 tb/run_bench.py --design grade/design.json --period-ns 5.555 --logs $(BENCH_DIR)/extra-grade \
	  --only frame_end_gaps --extra $(BENCH_EXTRA) -- $(BENCH_BINARY)

equiv: $(EQUIV_DIR)/synth/proved

validate:
	$(SIGNOFF) validate $(CONFIG)

early: stitch
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

check-floorplan: check_floorplan

# The routed base with its spare cells
.PHONY: check-floorplan-final
check-floorplan-final: gds
	@$(MAKE) --no-print-directory check_floorplan_built CHECK_FLOORPLAN_DEF=$(BUILD_DIR)/final/tgs.def CHECK_SPARES=1

# Supply feed points of sign-off, at both ends of every TopMetal2 strap
POWER_TOML := signoff/$(TOP).power.toml

power-sources: pdn
	python3 scripts/power_sources.py $(BUILD_DIR)/pdn/$(TOP).def $(POWER_TOML)

check-power-sources: pdn
	@$(MAKE) --no-print-directory check-power-sources-built

# The check alone on the grid as built, also for sign-off's planted faults
.PHONY: check-power-sources-built
check-power-sources-built:
	python3 scripts/power_sources.py --check $(BUILD_DIR)/pdn/$(TOP).def $(POWER_TOML)

# CI itself is .ci/run, which runs these side by side where it can.
ci: validate model-test sim-xcheck test synth equiv flow stitch scan-shift equiv-final early check-layout check-floorplan \
    check-power-sources eco eco-bench eco-equiv eco-scan-shift eco-check-floorplan eco-check-layout \
    release-digests release-digests-fault grade-synth grade-equiv grade-flow grade-scan-shift grade-equiv-final \
    grade-early grade-check-layout grade-check-floorplan grade-footprint-fault grade-pin-order-check \
    grade-check-power-sources views views-compare-fault pin-order-fault views-abstract-fault pin-order-check

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: help clean

help:
	@echo "targets: synth flow floorplan place model test equiv early check-floorplan power-sources check-power-sources validate ci clean"

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/flowA
