# ============================================================================
# backend.mk: clock tree, routing, fill and GDS of tgs
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

export FAST_LIBS ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export RCX_RULES ?= $(PLATFORM)/rcx_patterns.rules

# The back end starts from the scan-stitched placement. It is named as a
# prerequisite, so that under make -j the clock tree waits for the stitch
# (a test for the stitched database at parse time let it start from the
# placement without spares and chains).
BACKEND_INPUT ?= $(BUILD_DIR)/stitch
export BACKEND_INPUT

BACKEND_COMMON := $(FLOW_DIR)/backend.tcl $(COMMON) $(FLOW_SDC)

# Fill starts from detailed routing, or from the repair on routes where a
# variant names that stage.
export ROUTED_STAGE ?= drt

GDS_FILES  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
PYTHON_EXE ?= python3

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: cts cts_repair grt drt fill final gds backend routed_picture

cts:        $(BUILD_DIR)/cts/tgs.odb
cts_repair: $(BUILD_DIR)/cts_repair/tgs.odb
grt:        $(BUILD_DIR)/grt/tgs.odb
drt:        $(BUILD_DIR)/drt/tgs.odb
fill:       $(BUILD_DIR)/fill/tgs.odb
final:      $(BUILD_DIR)/final/tgs.odb
gds:        $(BUILD_DIR)/final/tgs.gds
backend:    gds routed_picture

$(BUILD_DIR)/cts/tgs.odb: $(BACKEND_INPUT)/tgs.odb $(FLOW_DIR)/cts.tcl $(BACKEND_COMMON)
	$(call run_stage,cts)

$(BUILD_DIR)/cts_repair/tgs.odb: $(BUILD_DIR)/cts/tgs.odb $(FLOW_DIR)/cts_repair.tcl
	$(call run_stage,cts_repair)

$(BUILD_DIR)/grt/tgs.odb: $(BUILD_DIR)/cts_repair/tgs.odb $(FLOW_DIR)/grt.tcl
	$(call run_stage,grt)

$(BUILD_DIR)/drt/tgs.odb: $(BUILD_DIR)/grt/tgs.odb $(FLOW_DIR)/drt.tcl
	$(call run_stage,drt)

$(BUILD_DIR)/route_repair/tgs.odb: $(BUILD_DIR)/drt/tgs.odb $(FLOW_DIR)/route_repair.tcl $(ROUTE_REPAIR_HOOK)
	$(call run_stage,route_repair)

# The ECO on sign-off's parasitics: the repaired routes extracted as the
# views extract them (views.mk), at each corner's RC, then sizing
$(BUILD_DIR)/route_eco/nominal.spef: $(BUILD_DIR)/route_repair/tgs.odb $(FLOW_DIR)/views_extract.tcl
	@mkdir -p $(@D)
	VIEWS_DEF=$(BUILD_DIR)/route_repair/tgs.def VIEWS_SPEF=$@.new VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	  $(EXTRACT) $(FLOW_DIR)/views_extract.tcl > $(@D)/extract.log 2>&1 || (tail -n 30 $(@D)/extract.log; exit 1)
	@mv -f $@.new $@

$(BUILD_DIR)/route_eco/sign_off_%.spef: $(BUILD_DIR)/route_eco/nominal.spef $(ROOT)/scripts/spef_scale.py
	$(PYTHON) $(ROOT)/scripts/spef_scale.py --cap-factor $(CAP_FACTOR_$*) $< $@

export ROUTE_ECO_SPEF_SLOW = $(BUILD_DIR)/route_eco/sign_off_slow.spef
export ROUTE_ECO_SPEF_FAST = $(BUILD_DIR)/route_eco/sign_off_fast.spef

$(BUILD_DIR)/route_eco/tgs.odb: $(BUILD_DIR)/route_repair/tgs.odb $(BUILD_DIR)/route_eco/sign_off_slow.spef \
                                $(BUILD_DIR)/route_eco/sign_off_fast.spef $(FLOW_DIR)/route_eco.tcl
	$(call run_stage,route_eco)
	@cat $(BUILD_DIR)/route_eco/route_eco.rpt

$(BUILD_DIR)/fill/tgs.odb: $(BUILD_DIR)/$(ROUTED_STAGE)/tgs.odb $(FLOW_DIR)/fill.tcl
	$(call run_stage,fill)

$(BUILD_DIR)/final/tgs.odb: $(BUILD_DIR)/fill/tgs.odb $(FLOW_DIR)/final.tcl
	$(call run_stage,final)

# The final stage writes the netlist and the DEF beside the database; later
# stages that read them wait for it, also under make -j
$(BUILD_DIR)/final/tgs.v $(BUILD_DIR)/final/tgs.def: $(BUILD_DIR)/final/tgs.odb
	@test -s $@ || { echo "$@ was not written by the final stage"; exit 1; }
	@touch $@

$(BUILD_DIR)/final/tgs.gds: $(BUILD_DIR)/final/tgs.odb $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(BUILD_DIR)/final/tgs.def \
	  --lef $(LEFS) --gds $(GDS_FILES) --map $(PLATFORM)/sg13g2.map --out $@ \
	  > $(BUILD_DIR)/final/gds.log 2>&1 || (tail -n 30 $(BUILD_DIR)/final/gds.log; exit 1)
	@tail -n 2 $(BUILD_DIR)/final/gds.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

routed_picture: $(BUILD_DIR)/final/tgs.png

$(BUILD_DIR)/final/tgs.png: $(BUILD_DIR)/final/tgs.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD_DIR)/final/tgs.def IMAGE_FILE=$@ \
	  openroad -exit -no_init $(FLOW_DIR)/picture.tcl > $(@D)/picture.log 2>&1

# ----------------------------------------------------------------------------
# SRAM clock leads on the routed database, with extracted wires
# ----------------------------------------------------------------------------

LEADS_INPUT ?= $(BUILD_DIR)/final

.PHONY: clock-leads
clock-leads:
	@test -f $(LEADS_INPUT)/tgs.odb || { echo "clock leads: no routed database in $(LEADS_INPUT)"; exit 1; }
	LEADS_INPUT=$(LEADS_INPUT) LEADS_REPORT=$(LEADS_INPUT)/macro_clocks.txt \
	  $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/clock_leads.tcl > $(LEADS_INPUT)/clock_leads.log 2>&1 \
	  || (tail -n 30 $(LEADS_INPUT)/clock_leads.log; exit 1)
	@cat $(LEADS_INPUT)/macro_clocks.txt
