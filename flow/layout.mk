# ============================================================================
# layout.mk: floorplan to detailed placement of tgs
# ============================================================================

FLOW_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT       ?= $(abspath $(FLOW_DIR)/..)

-include $(ROOT)/tools/tools.mk

PNR        ?= openroad
PNR_FLAGS  ?= -exit -no_init -threads 4
PYTHON     ?= python3

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS      := RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off reads the platform's technology and cell views, whose via rules
# differ from the kit's, so the layout is made from the same views: the
# platform's where it has one, else the kit's.
export TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF  := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEFS := $(foreach m,$(SRAMS),$(firstword $(wildcard $(PLATFORM)/lef/$(m).lef) \
                      $(KIT)/sg13g2_sram/lef/$(m).lef))
export SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export RC_TCL    := $(PLATFORM)/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export BUILD_DIR ?= $(ROOT)/build
export NETLIST   ?= $(BUILD_DIR)/synth/tgs.v
export FLOW_SDC  ?= $(ROOT)/constraints/tgs_func.sdc
MODULE_AREAS     ?= $(dir $(NETLIST))area_by_module.txt

SETTINGS   := $(FLOW_DIR)/settings.tcl

# A layout variant's own settings, read after the base's (settings.tcl)
export LAYOUT_SETTINGS ?=
COMMON     := $(FLOW_DIR)/common.tcl $(SETTINGS) $(LAYOUT_SETTINGS)
LEFS       := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# Run one stage script, keeping its log beside its database.
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	$(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(1).tcl > $(BUILD_DIR)/$(1)/$(1).log 2>&1 \
	  || (tail -n 30 $(BUILD_DIR)/$(1)/$(1).log; exit 1)
	@tail -n 1 $(BUILD_DIR)/$(1)/$(1).log
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: floorplan scan macros pins taps pdn place detail spares layout congestion check_floorplan layout_picture

floorplan: $(BUILD_DIR)/floorplan/tgs.odb
scan:      $(BUILD_DIR)/scan/tgs.odb
macros:    $(BUILD_DIR)/macros/tgs.odb
pins:      $(BUILD_DIR)/pins/tgs.odb
taps:      $(BUILD_DIR)/taps/tgs.odb
pdn:       $(BUILD_DIR)/pdn/tgs.odb
place:     $(BUILD_DIR)/place/tgs.odb
detail:    $(BUILD_DIR)/detail/tgs.odb
spares:    $(BUILD_DIR)/spares/tgs.odb
layout:    spares

# The footprint (outline, channels, macro sites and pin places) is frozen as
# released, since the chip's floorplan holds the block's outline and pins.
# flow/footprint holds it as floorplan.py and pins.py wrote it from the
# netlist of release 1.3, and every layout copies it from FOOTPRINT_FROM: the
# base from there, a grade or revision from the base's build folder. A make
# call with FOOTPRINT_FROM empty derives a footprint from the netlist.
FOOTPRINT_FROM ?= $(FLOW_DIR)/footprint

ifeq ($(FOOTPRINT_FROM),)
$(BUILD_DIR)/floorplan/geometry.tcl: $(NETLIST) $(SETTINGS) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/flowlib.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --settings $(SETTINGS) --netlist $(NETLIST) \
	  $(if $(wildcard $(MODULE_AREAS)),--module-areas $(MODULE_AREAS)) \
	  --lef $(LEFS) --tcl $@ --json $(@D)/geometry.json
else
$(BUILD_DIR)/floorplan/geometry.tcl: $(FOOTPRINT_FROM)/floorplan/geometry.tcl $(FOOTPRINT_FROM)/floorplan/geometry.json
	@mkdir -p $(@D)
	cp -f $(FOOTPRINT_FROM)/floorplan/geometry.json $(@D)/geometry.json
	cp -f $(FOOTPRINT_FROM)/floorplan/geometry.tcl $@
endif

# A layout in another's footprint copies the geometry, so its netlist is a
# prerequisite here too.
$(BUILD_DIR)/floorplan/tgs.odb: $(BUILD_DIR)/floorplan/geometry.tcl $(NETLIST) $(FLOW_DIR)/floorplan.tcl $(COMMON)
	$(call run_stage,floorplan)

$(BUILD_DIR)/scan/tgs.odb: $(BUILD_DIR)/floorplan/tgs.odb $(FLOW_DIR)/scan.tcl
	$(call run_stage,scan)

$(BUILD_DIR)/macros/tgs.odb: $(BUILD_DIR)/scan/tgs.odb $(FLOW_DIR)/macros.tcl
	$(call run_stage,macros)

ifeq ($(FOOTPRINT_FROM),)
$(BUILD_DIR)/pins/pin_places.tcl: $(BUILD_DIR)/floorplan/geometry.tcl $(FLOW_DIR)/pins.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/pins.py --settings $(SETTINGS) --netlist $(NETLIST) \
	  --geometry $(BUILD_DIR)/floorplan/geometry.json --lef $(LEFS) --tcl $@
else
$(BUILD_DIR)/pins/pin_places.tcl: $(FOOTPRINT_FROM)/pins/pin_places.tcl
	@mkdir -p $(@D)
	cp -f $< $@
endif

$(BUILD_DIR)/pins/tgs.odb: $(BUILD_DIR)/macros/tgs.odb $(BUILD_DIR)/pins/pin_places.tcl $(FLOW_DIR)/pins.tcl
	$(call run_stage,pins)

$(BUILD_DIR)/taps/tgs.odb: $(BUILD_DIR)/pins/tgs.odb $(FLOW_DIR)/taps.tcl
	$(call run_stage,taps)

$(BUILD_DIR)/pdn/tgs.odb: $(BUILD_DIR)/taps/tgs.odb $(FLOW_DIR)/pdn.tcl
	$(call run_stage,pdn)

$(BUILD_DIR)/place/tgs.odb: $(BUILD_DIR)/pdn/tgs.odb $(FLOW_DIR)/place.tcl \
                            $(FLOW_DIR)/timing_report.tcl $(FLOW_SDC)
	$(call run_stage,place)

$(BUILD_DIR)/detail/tgs.odb: $(BUILD_DIR)/place/tgs.odb $(FLOW_DIR)/detail.tcl
	$(call run_stage,detail)

# Spare cell groups for later metal-only changes. A layout that takes no
# spares (SPARES = 0, the speed grade) passes the placement on as it is.
SPARES          ?= 1
SPARE_SETTINGS  := $(FLOW_DIR)/spare_settings.tcl

$(BUILD_DIR)/spares/sites.tcl: $(BUILD_DIR)/detail/tgs.odb $(SPARE_SETTINGS) $(FLOW_DIR)/spare_sites.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/spare_sites.py --settings $(SETTINGS) $(SPARE_SETTINGS) \
	  --def $(BUILD_DIR)/detail/tgs.def --lef $(LEFS) --tcl $@ --json $(@D)/sites.json

ifeq ($(SPARES),1)
$(BUILD_DIR)/spares/tgs.odb: $(BUILD_DIR)/detail/tgs.odb $(BUILD_DIR)/spares/sites.tcl $(FLOW_DIR)/spares.tcl
	$(call run_stage,spares)
else
$(BUILD_DIR)/spares/tgs.odb: $(BUILD_DIR)/detail/tgs.odb
	@mkdir -p $(@D)
	cp -f $(BUILD_DIR)/detail/tgs.odb $@
	cp -f $(BUILD_DIR)/detail/tgs.def $(@D)/tgs.def
endif

congestion: $(BUILD_DIR)/detail/tgs.odb $(FLOW_DIR)/congestion.tcl
	$(call run_stage,congestion)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN_DEF ?= $(BUILD_DIR)/detail/tgs.def
FLOORPLAN_LIMITS    ?= signoff/tgs.limits.toml

# A routed layout with spare cells is checked with their rules; the placed
# DEF comes before the spares, and the grade has none.
CHECK_SPARES        ?= 0

check_floorplan: $(BUILD_DIR)/detail/tgs.odb
	@$(MAKE) --no-print-directory check_floorplan_built

# The check alone on the DEF as built, also for sign-off's planted faults
.PHONY: check_floorplan_built
check_floorplan_built:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --settings $(SETTINGS) \
	  --geometry $(BUILD_DIR)/floorplan/geometry.json --def $(CHECK_FLOORPLAN_DEF) \
	  --lef $(LEFS) --limits $(ROOT)/$(FLOORPLAN_LIMITS) $(if $(filter 1,$(CHECK_SPARES)),--spares $(SPARE_SETTINGS)) \
	  --negative

layout_picture: $(BUILD_DIR)/detail/tgs.png

$(BUILD_DIR)/detail/tgs.png: $(BUILD_DIR)/detail/tgs.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD_DIR)/detail/tgs.def IMAGE_FILE=$@ \
	  openroad -exit -no_init $(FLOW_DIR)/picture.tcl > $(@D)/picture.log 2>&1

-include $(FLOW_DIR)/backend.mk
-include $(FLOW_DIR)/views.mk

-include $(FLOW_DIR)/stitch.mk
