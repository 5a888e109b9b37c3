# ============================================================================
# grade.mk: the 180 MHz speed grade of the base revision
# ============================================================================

# The grade is the frozen RTL of revision 0 with clk_core at 5.555 ns. It is
# synthesized at its own clock and laid out in a build folder of its own,
# inside the base's footprint: outline, channels, macro sites and pin places
# are the base's (FOOTPRINT_FROM), and the power grid is built from the same
# settings on them. The base's own results are never touched.

GRADE_DIR      ?= $(BUILD_DIR)/g180
GRADE_CONFIG   := signoff/tgs_180.toml
GRADE_LIMITS   := signoff/tgs_180.limits.toml
GRADE_SYNTH    := constraints/tgs_180_func.sdc
GRADE_FLOW_SDC := constraints/tgs_180_layout.sdc
GRADE_SDC      := $(SDC_FILES) $(GRADE_SYNTH) $(GRADE_FLOW_SDC)

# Every make call for the grade names its folders and constraints, also
# those that the base's call exports (BACKEND_INPUT), which the grade's call
# would otherwise inherit. The grade keeps release 1.1's layout, which has
# no spare cells.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) SYNTH_DIR=$(GRADE_DIR)/synth \
             NETLIST=$(GRADE_DIR)/synth/tgs.v EQUIV_DIR=$(GRADE_DIR)/equiv \
             SYNTH_SDC=$(GRADE_SYNTH) SDC_FILES="$(GRADE_SDC)" FLOW_SDC=$(GRADE_FLOW_SDC) \
             FOOTPRINT_FROM=$(BUILD_DIR) FLOORPLAN_LIMITS=$(GRADE_LIMITS) LAYOUT_SETTINGS=$(abspath grade/settings.tcl) ROUTED_STAGE=route_eco \
             BACKEND_INPUT=$(GRADE_DIR)/stitch SPARES=0 \
             FINAL_NETLIST=$(GRADE_DIR)/final/tgs.v CONFIG=$(GRADE_CONFIG) GRADE_DIR=$(GRADE_DIR)

.PHONY: grade-synth grade-equiv grade-layout grade-flow grade-stitch grade-scan-shift grade-equiv-final \
        grade-early grade-check-floorplan grade-footprint grade-footprint-fault grade-pin-order-check \
        grade-check-power-sources grade-check-layout grade-signoff grade

# The base's footprint must exist before the grade's floorplan.
GRADE_FOOTPRINT := $(BUILD_DIR)/floorplan/geometry.tcl $(BUILD_DIR)/pins/pin_places.tcl

# The grade's own folder is a make call of its own, never a target of the
# base's call.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(GRADE_DIR)))

grade-synth:
	@$(GRADE_MAKE) synth

grade-equiv: grade-synth
	@$(GRADE_MAKE) equiv

grade-layout: grade-synth $(GRADE_FOOTPRINT)
	@$(GRADE_MAKE) layout

grade-stitch: grade-layout
	@$(GRADE_MAKE) stitch

grade-flow: grade-synth $(GRADE_FOOTPRINT)
	@$(GRADE_MAKE) flow

grade-scan-shift: grade-flow
	@$(GRADE_MAKE) scan-shift

grade-equiv-final: grade-flow
	@$(GRADE_MAKE) equiv-final

grade-early: grade-stitch
	@$(GRADE_MAKE) early

# The base's floorplan check on the grade's routed layout, against the
# base's planned sites, and the grade's footprint against the base's
grade-check-floorplan: grade-flow $(BUILD_DIR)/final/tgs.def
	@$(GRADE_MAKE) check_floorplan_built CHECK_FLOORPLAN_DEF=$(GRADE_DIR)/final/tgs.def
	@$(MAKE) --no-print-directory grade-footprint

grade-check-power-sources: grade-flow
	python3 scripts/power_sources.py --check $(GRADE_DIR)/pdn/tgs.def $(POWER_TOML)

grade-check-layout: grade-flow
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(CHECK_CORES) --only $(LAYOUT_CHECKS) \
	  --out $(BUILD_DIR)/signoff/grade-layout

grade-signoff: grade-flow grade-scan-shift grade-check-floorplan grade-check-power-sources grade-pin-order-check
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

grade: grade-flow

endif

# ----------------------------------------------------------------------------
# Footprint and pin order
# ----------------------------------------------------------------------------

FOOTPRINT_LEFS = $(CELL_LEF) $(SRAM_LEFS)

# Outline, macros, pins and power grid equal to the base's routed layout
grade-footprint:
	python3 scripts/compare_footprint.py --reference $(BUILD_DIR)/final/tgs.def \
	  --def $(GRADE_DIR)/final/tgs.def --lef $(FOOTPRINT_LEFS)

# Each of the three faults must fail the comparison.
grade-footprint-fault:
	@for fault in macro pin strap; do \
	  python3 scripts/compare_footprint.py --reference $(BUILD_DIR)/final/tgs.def \
	    --def $(BUILD_DIR)/final/tgs.def --lef $(FOOTPRINT_LEFS) --fault $$fault || exit 1; \
	done

# The grade's pin order against the committed file
grade-pin-order-check: grade-flow
	@mkdir -p $(GRADE_DIR)/views
	$(PYTHON) scripts/pin_order.py --def $(GRADE_DIR)/final/tgs.def --places $(GRADE_DIR)/pins/pin_places.tcl \
	  --out $(GRADE_DIR)/views/pin_order.csv --check doc/pin_order.csv
