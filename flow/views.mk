# ============================================================================
# views.mk: hand-off views of each revision
# ============================================================================

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

VIEWS_INPUT     ?= $(BUILD_DIR)/final
VIEWS_DIR       ?= $(BUILD_DIR)/views/base
ECO_VIEWS_INPUT ?= $(BUILD_DIR)/eco/final
ECO_VIEWS_DIR   ?= $(BUILD_DIR)/views/eco

GRADE_VIEWS_INPUT ?= $(BUILD_DIR)/g180/final
GRADE_VIEWS_DIR   ?= $(BUILD_DIR)/views/g180

REV2_VIEWS_INPUT ?= $(BUILD_DIR)/rev2/final
REV2_VIEWS_DIR   ?= $(BUILD_DIR)/views/rev2

REV3_VIEWS_INPUT ?= $(BUILD_DIR)/rev3/final
REV3_VIEWS_DIR   ?= $(BUILD_DIR)/views/rev3

# Whole sign-off runs whose timing tables the models are compared with; CI
# passes the folders of its layout checks, which time the same way.
VIEWS_SIGNOFF       ?= $(BUILD_DIR)/signoff/tgs
ECO_VIEWS_SIGNOFF   ?= $(BUILD_DIR)/signoff/tgs_eco
GRADE_VIEWS_SIGNOFF ?= $(BUILD_DIR)/signoff/tgs_180
REV2_VIEWS_SIGNOFF  ?= $(BUILD_DIR)/signoff/tgs_rev2
REV3_VIEWS_SIGNOFF  ?= $(BUILD_DIR)/signoff/tgs_rev3

VIEWS_SCRATCH   ?= $(BUILD_DIR)/views-scratch
READBACK        ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# Extraction as sign-off extracts: the open layout tool on the DEF, with the
# kit's rules and the technology LEF's via resistances. The layout tool's own
# extraction read a median 6.5% more capacitance than sign-off's on release
# 1.0's base (runs/views.rst), so it does not serve here.
EXTRACT         ?= openroad -no_init -no_splash -threads $(THREADS) -exit
VIEWS_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sign-off times the slow corner at maximum RC and the fast corner at
# minimum RC: its note gives them as the nominal capacitance times 1.12 and
# 0.88, resistance unchanged.
CAP_FACTOR_slow := 1.12
CAP_FACTOR_fast := 0.88
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
CELL_LIB_slow       = $(firstword $(SLOW_LIBS))
CELL_LIB_fast       = $(firstword $(FAST_LIBS))
PIN_ORDER       := $(ROOT)/doc/pin_order.csv
PIN_PLACES      := $(BUILD_DIR)/pins/pin_places.tcl

VIEWS_SCRIPTS   := $(FLOW_DIR)/views.tcl $(COMMON)
FUNC_SDC        := $(ROOT)/constraints/tgs_func.sdc
GRADE_FUNC_SDC  := $(ROOT)/constraints/tgs_180_func.sdc
SHIFT_SDC       := $(ROOT)/constraints/tgs_shift.sdc

# The views follow the content of the routed database, never its rule, so
# that they cannot start the flow again.
define view_stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.new.XXXXXX) || exit 1; \
	{ sha256sum $(1) && echo '$(PNR_VERSION)'; } > $$new || { rm -f $$new; \
	  echo "views: no routed database in $(dir $(firstword $(1))), run the flow first"; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

.PHONY: VIEWS_FORCE
VIEWS_FORCE:

# Run one view session with its log in the revision's folder.
define run_view
	@mkdir -p $(2)/logs
	VIEWS_INPUT=$(1) VIEWS_DIR=$(2) ROOT=$(ROOT) $(3) $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(4).tcl \
	  > $(2)/logs/$(5).log 2>&1 || (tail -n 30 $(2)/logs/$(5).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Views of one layout: input folder $(1), output folder $(2), functional
# constraints $(3), sign-off run folder $(4)
# ----------------------------------------------------------------------------

define view_rules

$(2)/input.sha256: VIEWS_FORCE
	$$(call view_stamp,$(addprefix $(1)/,tgs.odb tgs.def tgs.gds) $(PIN_PLACES))

$(2)/tgs.odb: $(2)/input.sha256
	ln -f $(1)/tgs.odb $$@ 2>/dev/null || cp -f $(1)/tgs.odb $$@

$(2)/tgs.gds: $(2)/input.sha256
	ln -f $(1)/tgs.gds $$@ 2>/dev/null || cp -f $(1)/tgs.gds $$@

# The model's constraints are the functional ones without set_driving_cell.
$(2)/model_sdc/$(notdir $(3)): $(sort $(3) $(FUNC_SDC) $(ROOT)/constraints/tgs_common.sdc)
	@mkdir -p $$(@D)
	for file in $$^; do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); \
	done
	@! grep -n set_driving_cell $$(@D)/*.sdc
	@grep -q set_driving_cell $$^

# Nominal extraction, then each corner's capacitance
$(2)/parasitics/nominal.spef: $(2)/input.sha256 $(FLOW_DIR)/views_extract.tcl
	@mkdir -p $$(@D) $(2)/logs
	VIEWS_DEF=$(1)/tgs.def VIEWS_SPEF=$$@.new VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	  $(EXTRACT) $(FLOW_DIR)/views_extract.tcl > $(2)/logs/extract.log 2>&1 \
	  || (tail -n 30 $(2)/logs/extract.log; exit 1)
	@mv -f $$@.new $$@

$(2)/tgs_%.spef: $(2)/parasitics/nominal.spef $(ROOT)/scripts/spef_scale.py
	$(PYTHON) $(ROOT)/scripts/spef_scale.py --cap-factor $$(CAP_FACTOR_$$*) $$< $$@

$(2)/tgs_%.lib: $(2)/tgs_%.spef $(2)/model_sdc/$(notdir $(3)) \
                $(FLOW_DIR)/views_corner.tcl $(VIEWS_SCRIPTS)
	$$(call run_view,$(1),$(2),CORNER=$$* MODEL_SDC=$(2)/model_sdc/$(notdir $(3)),views_corner,corner_$$*)

$(2)/tgs_writer.lef $(2)/tgs.v $(2)/tgs_pg.v &: $(2)/input.sha256 $(FLOW_DIR)/views_layout.tcl $(VIEWS_SCRIPTS)
	$$(call run_view,$(1),$(2),,views_layout,layout)

# The abstract of the L, read back and checked layer by layer
$(2)/tgs.lef: $(2)/tgs_writer.lef $(ROOT)/scripts/lef_abstract.py $(ROOT)/scripts/lefgeom.py
	$(PYTHON) $(ROOT)/scripts/lef_abstract.py --lef $$< --def $(1)/tgs.def --tech-lef $(TECH_LEF) --out $$@.new
	@mv -f $$@.new $$@

$(2)/abstract_check.txt: $(2)/tgs.lef $(ROOT)/scripts/check_abstract.py $(ROOT)/scripts/lefgeom.py
	$(PYTHON) $(ROOT)/scripts/check_abstract.py --lef $$< --def $(1)/tgs.def --tech-lef $(TECH_LEF) \
	  --report $$@.new > /dev/null || { cat $$@.new; exit 1; }
	@mv -f $$@.new $$@
	@tail -n 1 $$@

# Written constraints must stand alone, without the sign-off helper, and
# name no library, so that they serve both corners.
$(2)/tgs_func.sdc: MODE_SDC := $(3)
$(2)/tgs_shift.sdc: MODE_SDC := $(SHIFT_SDC)
$(2)/tgs_func.sdc $(2)/tgs_shift.sdc: $(2)/tgs_%.sdc: $(2)/tgs_slow.spef $(3) $(SHIFT_SDC) \
                $(ROOT)/constraints/tgs_common.sdc $(FLOW_DIR)/views_sdc.tcl $(VIEWS_SCRIPTS)
	$$(call run_view,$(1),$(2),MODE=$$* MODE_SDC=$$(MODE_SDC),views_sdc,sdc_$$*)
	@if grep -nE '(^|[[:space:];])source([[:space:]]|$$$$)|/opt/' $$@; then \
	  echo "views: $$@ sources a file"; exit 1; fi
	@if grep -n -- '-library' $$@; then echo "views: $$@ names a library"; exit 1; fi

$(2)/wrapper.v: $(2)/tgs.v $(ROOT)/scripts/view_wrapper.py
	$(PYTHON) $(ROOT)/scripts/view_wrapper.py --netlist $(2)/tgs.v --out $$@

$(2)/compare/block_%.txt: $(2)/tgs_%.spef $(2)/model_sdc/$(notdir $(3)) $(FLOW_DIR)/views_ports.tcl \
                          $(VIEWS_SCRIPTS)
	@mkdir -p $$(@D)
	$$(call run_view,$(1),$(2),CORNER=$$* MODEL_SDC=$(2)/model_sdc/$(notdir $(3)) PORT_TIMING=$$@,views_ports,block_$$*)

$(2)/compare/model_%.txt: $(2)/tgs_%.lib $(2)/tgs.lef $(2)/wrapper.v $(FLOW_DIR)/views_readback.tcl
	@mkdir -p $$(@D)
	VIEWS_INPUT=$(1) VIEWS_DIR=$(2) CORNER=$$* MODEL_LIB=$(2)/tgs_$$*.lib \
	  MODEL_SDC=$(2)/model_sdc/$(notdir $(3)) PORT_TIMING=$$@ \
	  $(READBACK) $(FLOW_DIR)/views_readback.tcl > $(2)/logs/readback_$$*.log 2>&1 \
	  || (tail -n 30 $(2)/logs/readback_$$*.log; exit 1)
	@grep "^abstract:" $(2)/logs/readback_$$*.log | head -3

# The model read back in sign-off's surroundings: the mode's constraints as
# written, driving cells included, with the corner's cell library
$(2)/compare/driven_%.txt: $(2)/tgs_%.lib $(2)/tgs.lef $(2)/wrapper.v $(FLOW_DIR)/views_readback.tcl \
                          $(sort $(3) $(FUNC_SDC) $(ROOT)/constraints/tgs_common.sdc)
	@mkdir -p $$(@D)
	VIEWS_INPUT=$(1) VIEWS_DIR=$(2) CORNER=$$* MODEL_LIB=$(2)/tgs_$$*.lib MODEL_SDC=$(3) \
	  DRIVE_LIB=$$(CELL_LIB_$$*) PORT_TIMING=$$@ \
	  $(READBACK) $(FLOW_DIR)/views_readback.tcl > $(2)/logs/driven_$$*.log 2>&1 \
	  || (tail -n 30 $(2)/logs/driven_$$*.log; exit 1)

$(2)/compare.txt: $(foreach corner,slow fast,$(2)/compare/block_$(corner).txt $(2)/compare/model_$(corner).txt) \
                  $(ROOT)/scripts/compare_views.py
	$(PYTHON) $(ROOT)/scripts/compare_views.py --out $$@ \
	  $(foreach corner,slow fast,--corner $(corner) $(2)/compare/block_$(corner).txt $(2)/compare/model_$(corner).txt)

# Each model against the timing tables of a whole sign-off run of the same
# layout; not a view file, since it needs that run.
$(2)/signoff_compare.txt: $(foreach corner,slow fast,$(2)/compare/driven_$(corner).txt) \
                          $(ROOT)/scripts/compare_signoff.py VIEWS_FORCE
	@test -d $(4)/timing/func || { echo "views: no sign-off timing in $(4)"; exit 1; }
	$(PYTHON) $(ROOT)/scripts/compare_signoff.py --out $$@ --label "$(notdir $(2)), $(4)" \
	  $(foreach corner,slow fast,--corner $(corner) $(2)/compare/driven_$(corner).txt \
	    $(4)/timing/func/$(SIGNOFF_CORNER_$(corner))/sta.tsv)

$(2)/pin_order.csv: $(2)/input.sha256 $(PIN_ORDER) $(ROOT)/scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) $(ROOT)/scripts/pin_order.py --def $(1)/tgs.def --places $(PIN_PLACES) \
	  --out $$@.new --check $(PIN_ORDER)
	@mv -f $$@.new $$@

VIEW_FILES_$(notdir $(2)) := $(addprefix $(2)/,tgs.odb tgs.gds tgs.lef tgs.v tgs_pg.v \
                               tgs_slow.lib tgs_fast.lib tgs_slow.spef tgs_fast.spef \
                               tgs_func.sdc tgs_shift.sdc compare.txt abstract_check.txt pin_order.csv)

endef

$(eval $(call view_rules,$(VIEWS_INPUT),$(VIEWS_DIR),$(FUNC_SDC),$(VIEWS_SIGNOFF)))
$(eval $(call view_rules,$(ECO_VIEWS_INPUT),$(ECO_VIEWS_DIR),$(FUNC_SDC),$(ECO_VIEWS_SIGNOFF)))
$(eval $(call view_rules,$(GRADE_VIEWS_INPUT),$(GRADE_VIEWS_DIR),$(GRADE_FUNC_SDC),$(GRADE_VIEWS_SIGNOFF)))
$(eval $(call view_rules,$(REV2_VIEWS_INPUT),$(REV2_VIEWS_DIR),$(FUNC_SDC),$(REV2_VIEWS_SIGNOFF)))
$(eval $(call view_rules,$(REV3_VIEWS_INPUT),$(REV3_VIEWS_DIR),$(FUNC_SDC),$(REV3_VIEWS_SIGNOFF)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views views-base views-eco views-grade views-rev2 views-rev3 views-compare-fault pin-order pin-order-check pin-order-fault \
        views-abstract-fault views-abstract-trial views-signoff-compare views-signoff-fault

views-base:  $(VIEW_FILES_$(notdir $(VIEWS_DIR)))
views-eco:   $(VIEW_FILES_$(notdir $(ECO_VIEWS_DIR)))
views-grade: $(VIEW_FILES_$(notdir $(GRADE_VIEWS_DIR)))
views-rev2:  $(VIEW_FILES_$(notdir $(REV2_VIEWS_DIR)))
views-rev3:  $(VIEW_FILES_$(notdir $(REV3_VIEWS_DIR)))

# Views of every layout that is built: the base always, revisions 1 to 3
# and the speed grade where their routed databases exist
VIEW_SETS := base $(if $(wildcard $(ECO_VIEWS_INPUT)/tgs.odb),eco) $(if $(wildcard $(REV2_VIEWS_INPUT)/tgs.odb),rev2) \
             $(if $(wildcard $(REV3_VIEWS_INPUT)/tgs.odb),rev3) $(if $(wildcard $(GRADE_VIEWS_INPUT)/tgs.odb),grade)

views: $(addprefix views-,$(VIEW_SETS))
	@echo "views: written for $(VIEW_SETS)"

# Each model against a whole sign-off run of its layout
views-signoff-compare: $(VIEWS_DIR)/signoff_compare.txt \
  $(if $(filter eco,$(VIEW_SETS)),$(ECO_VIEWS_DIR)/signoff_compare.txt) \
  $(if $(filter rev2,$(VIEW_SETS)),$(REV2_VIEWS_DIR)/signoff_compare.txt) \
  $(if $(filter rev3,$(VIEW_SETS)),$(REV3_VIEWS_DIR)/signoff_compare.txt) \
  $(if $(filter grade,$(VIEW_SETS)),$(GRADE_VIEWS_DIR)/signoff_compare.txt)

pin-order-check: $(VIEWS_DIR)/pin_order.csv

# Regenerates the committed pin order from the base revision.
pin-order: $(VIEWS_DIR)/input.sha256
	$(PYTHON) $(ROOT)/scripts/pin_order.py --def $(VIEWS_INPUT)/tgs.def --places $(PIN_PLACES) --out $(PIN_ORDER)

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------

# The slow model with out_valid's late rising delay 0.1 ns short must fail
# the comparison.
FAULT_DIR := $(VIEWS_SCRATCH)/fault

views-compare-fault: $(VIEWS_DIR)/compare.txt
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) $(ROOT)/scripts/liberty_fault.py --pin out_valid --add-ns -0.100 \
	  $(VIEWS_DIR)/tgs_slow.lib $(FAULT_DIR)/tgs_slow.lib
	VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_DIR=$(VIEWS_DIR) CORNER=slow MODEL_LIB=$(FAULT_DIR)/tgs_slow.lib \
	  MODEL_SDC=$(VIEWS_DIR)/model_sdc/tgs_func.sdc PORT_TIMING=$(FAULT_DIR)/model_slow.txt \
	  $(READBACK) $(FLOW_DIR)/views_readback.tcl > $(FAULT_DIR)/readback_slow.log 2>&1
	@if $(PYTHON) $(ROOT)/scripts/compare_views.py --out $(FAULT_DIR)/compare.txt \
	    --corner slow $(VIEWS_DIR)/compare/block_slow.txt $(FAULT_DIR)/model_slow.txt; then \
	  echo "views-compare-fault: the changed model passed"; exit 1; \
	else echo "views-compare-fault: the changed model failed, as it must"; fi

# The abstract read around one instance by both layout tools, with a buffer
# in the notch: what each makes of the OVERLAP outline, for the integration
# notes. A run that stops fails; what the tools decide is only reported.
ABSTRACT_TRIAL := $(VIEWS_DIR)/abstract_trial.txt

views-abstract-trial: $(ABSTRACT_TRIAL)

$(ABSTRACT_TRIAL): $(VIEWS_DIR)/tgs.lef $(FLOW_DIR)/abstract_trial.tcl
	@rm -f $@.new
	@for tool in "$(READBACK)" "$(PNR) $(PNR_FLAGS)"; do \
	  name=$$(echo $$tool | cut -d' ' -f1); \
	  TRIAL_LEF=$(VIEWS_DIR)/tgs.lef TRIAL_DIR=$(VIEWS_SCRATCH)/trial/$$name \
	    $$tool $(FLOW_DIR)/abstract_trial.tcl > $(VIEWS_SCRATCH)/trial_$$name.log 2>&1 \
	    || { tail -n 20 $(VIEWS_SCRATCH)/trial_$$name.log; exit 1; }; \
	  grep '^trial:' $(VIEWS_SCRATCH)/trial_$$name.log | sed "s/^trial:/$$name:/" >> $@.new; \
	done
	@mv -f $@.new $@
	@cat $@

# The writer's own abstract, which is release 1.0's, must fail the check of
# the L: its obstructions cover the notch and it has no OVERLAP outline.
views-abstract-fault: $(VIEWS_DIR)/abstract_check.txt
	$(PYTHON) $(ROOT)/scripts/check_abstract.py --lef $(VIEWS_DIR)/tgs_writer.lef --def $(VIEWS_INPUT)/tgs.def \
	  --tech-lef $(TECH_LEF) --expect-fail

# The base's slow model with every figure 0.2 ns more optimistic must fail
# the comparison with sign-off. The shift is larger than the 0.150 ns bound,
# because the driven model is pessimistic at every port and a smaller shift
# can pass.
views-signoff-fault: $(VIEWS_DIR)/compare/driven_slow.txt
	@mkdir -p $(FAULT_DIR)
	@if $(PYTHON) $(ROOT)/scripts/compare_signoff.py --out $(FAULT_DIR)/signoff_compare.txt --optimistic-shift 0.200 \
	    --corner slow $(VIEWS_DIR)/compare/driven_slow.txt \
	    $(VIEWS_SIGNOFF)/timing/func/$(SIGNOFF_CORNER_slow)/sta.tsv > /dev/null; then \
	  echo "views-signoff-fault: the changed model passed"; exit 1; \
	else echo "views-signoff-fault: the changed model failed, as it must"; fi

# A pin order with two pins swapped must fail the check.
pin-order-fault: $(VIEWS_DIR)/pin_order.csv
	@mkdir -p $(FAULT_DIR)
	sed -e 's/,det_data\[0\],/,SWAP,/' -e 's/,det_data\[1\],/,det_data[0],/' -e 's/,SWAP,/,det_data[1],/' \
	  $(PIN_ORDER) > $(FAULT_DIR)/pin_order.csv
	@if $(PYTHON) $(ROOT)/scripts/pin_order.py --def $(VIEWS_INPUT)/tgs.def --places $(PIN_PLACES) \
	    --out $(FAULT_DIR)/pin_order_new.csv --check $(FAULT_DIR)/pin_order.csv; then \
	  echo "pin-order-fault: the swapped pin order passed"; exit 1; \
	else echo "pin-order-fault: the swapped pin order failed, as it must"; fi
