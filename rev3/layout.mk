# ============================================================================
# layout.mk: layout of the low-power revision 3
# ============================================================================

# Revision 3 is a full mask set of revision 3's RTL in the base's
# footprint: outline, channels, macro sites, pin places and power grid are
# release 1.2's revision 0's (FOOTPRINT_FROM), with the spare plan and the
# eight chains of the base. Its own settings are rev3/settings.tcl.

REV3_SETTINGS := $(abspath rev3/settings.tcl)
REV3_SDC      := $(SDC_FILES)

# Every make call for the revision names its folders, also those that the
# base's call exports (BACKEND_INPUT), which would otherwise be inherited.
REV3_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV3_DIR) REV3_DIR=$(REV3_DIR) \
            SYNTH_DIR=$(REV3_SYNTH_DIR) NETLIST=$(REV3_SYNTH_DIR)/tgs.v EQUIV_DIR=$(REV3_DIR)/equiv \
            RTL_FILES="$(REV3_RTL_FILES)" FOOTPRINT_FROM=$(BUILD_DIR) \
            LAYOUT_SETTINGS=$(REV3_SETTINGS) ROUTED_STAGE=route_eco \
            BACKEND_INPUT=$(REV3_DIR)/stitch SPARES=1 \
            FINAL_NETLIST=$(REV3_DIR)/final/tgs.v CONFIG=$(REV3_CONFIG)

.PHONY: rev3-layout rev3-stitch rev3-flow rev3-cts rev3-grt rev3-scan-shift rev3-equiv-final \
        rev3-early rev3-check-floorplan rev3-spare-report rev3-check-power-sources \
        rev3-pin-order-check rev3-check-layout rev3-signoff rev3-picture

# The base's footprint must exist before the revision's floorplan.
REV3_FOOTPRINT := $(BUILD_DIR)/floorplan/geometry.tcl $(BUILD_DIR)/pins/pin_places.tcl

# The revision's own folder is a make call of its own, never a target of
# the base's call.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(REV3_DIR)))

rev3-layout: rev3-synth $(REV3_FOOTPRINT)
	@$(REV3_MAKE) layout

rev3-stitch: rev3-layout
	@$(REV3_MAKE) stitch

rev3-cts: rev3-stitch
	@$(REV3_MAKE) cts

rev3-grt: rev3-stitch
	@$(REV3_MAKE) grt

rev3-flow: rev3-synth $(REV3_FOOTPRINT)
	@$(REV3_MAKE) flow

rev3-picture: rev3-flow
	@$(REV3_MAKE) routed_picture

rev3-scan-shift: rev3-flow
	@$(REV3_MAKE) scan-shift

rev3-equiv-final: rev3-flow
	@$(REV3_MAKE) equiv-final

rev3-early: rev3-stitch
	@$(REV3_MAKE) early

# The base's floorplan check on the routed revision, spares included
rev3-check-floorplan: rev3-flow
	@$(REV3_MAKE) check_floorplan_built CHECK_FLOORPLAN_DEF=$(REV3_DIR)/final/tgs.def CHECK_SPARES=1

rev3-spare-report: rev3-flow
	python3 scripts/spare_report.py --def $(REV3_DIR)/final/tgs.def --lef $(LEFS) \
	  --settings $(SPARE_SETTINGS) --negative --report $(REV3_DIR)/final/spares.rpt

rev3-check-power-sources: rev3-flow
	python3 scripts/power_sources.py --check $(REV3_DIR)/pdn/tgs.def $(POWER_TOML)

rev3-check-layout: rev3-flow
	$(SIGNOFF) run $(REV3_CONFIG) -j $(CHECK_CORES) --only $(LAYOUT_CHECKS) \
	  --out $(BUILD_DIR)/signoff/rev3-layout

# The bench copy reads its cases from revision 2's copy, which revision 3
# shares unchanged, so both are made first, and the frozen check compares
# the pins with revision 0's routed layout.
rev3-signoff: rev2-cases rev3-cases rev3-proof gds rev3-flow rev3-scan-shift rev3-check-floorplan \
              rev3-check-power-sources rev3-pin-order-check rev3-spare-report
	$(SIGNOFF) run $(REV3_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

endif

# The revision's pin order against the committed file
rev3-pin-order-check: rev3-flow
	@mkdir -p $(REV3_DIR)/views
	$(PYTHON) scripts/pin_order.py --def $(REV3_DIR)/final/tgs.def --places $(REV3_DIR)/pins/pin_places.tcl \
	  --out $(REV3_DIR)/views/pin_order.csv --check doc/pin_order.csv
