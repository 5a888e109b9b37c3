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

VIEWS_SCRATCH   ?= $(BUILD_DIR)/views-scratch
READBACK        ?= openroad -no_init -no_splash -threads $(THREADS) -exit
PIN_ORDER       := $(ROOT)/doc/pin_order.csv
PIN_PLACES      := $(BUILD_DIR)/pins/pin_places.tcl

VIEWS_SCRIPTS   := $(FLOW_DIR)/views.tcl $(COMMON)
MODEL_SDC_FILES := $(ROOT)/constraints/tgs_func.sdc $(ROOT)/constraints/tgs_common.sdc

# The views follow the content of the routed database, never its rule, so
# that they cannot start the flow again.
define view_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(PNR_VERSION)'; } > $@.new || { rm -f $@.new; \
	  echo "views: no routed database in $(dir $(firstword $(1))), run the flow first"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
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
# Views of one revision: input folder $(1), output folder $(2)
# ----------------------------------------------------------------------------

define view_rules

$(2)/input.sha256: VIEWS_FORCE
	$$(call view_stamp,$(addprefix $(1)/,tgs.odb tgs.def tgs.gds) $(PIN_PLACES))

$(2)/tgs.odb: $(2)/input.sha256
	ln -f $(1)/tgs.odb $$@ 2>/dev/null || cp -f $(1)/tgs.odb $$@

$(2)/tgs.gds: $(2)/input.sha256
	ln -f $(1)/tgs.gds $$@ 2>/dev/null || cp -f $(1)/tgs.gds $$@

# The model's constraints are the functional ones without set_driving_cell.
$(2)/model_sdc/tgs_func.sdc: $(MODEL_SDC_FILES)
	@mkdir -p $$(@D)
	for file in $(MODEL_SDC_FILES); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); \
	done
	@! grep -n set_driving_cell $$(@D)/*.sdc
	@grep -q set_driving_cell $(MODEL_SDC_FILES)

$(2)/tgs_%.lib $(2)/tgs_%.spef: $(2)/input.sha256 $(2)/model_sdc/tgs_func.sdc \
                                 $(FLOW_DIR)/views_corner.tcl $(VIEWS_SCRIPTS)
	$$(call run_view,$(1),$(2),CORNER=$$* MODEL_SDC=$(2)/model_sdc/tgs_func.sdc,views_corner,corner_$$*)

$(2)/tgs.lef $(2)/tgs.v $(2)/tgs_pg.v &: $(2)/input.sha256 $(FLOW_DIR)/views_layout.tcl $(VIEWS_SCRIPTS)
	$$(call run_view,$(1),$(2),,views_layout,layout)

# Written constraints must stand alone, without the sign-off helper, and
# name no library, so that they serve both corners.
$(2)/tgs_%.sdc: $(2)/tgs_slow.spef $(ROOT)/constraints/tgs_%.sdc $(ROOT)/constraints/tgs_common.sdc \
                $(FLOW_DIR)/views_sdc.tcl $(VIEWS_SCRIPTS)
	$$(call run_view,$(1),$(2),MODE=$$*,views_sdc,sdc_$$*)
	@if grep -nE '(^|[[:space:];])source([[:space:]]|$$$$)|/opt/' $$@; then \
	  echo "views: $$@ sources a file"; exit 1; fi
	@if grep -n -- '-library' $$@; then echo "views: $$@ names a library"; exit 1; fi

$(2)/wrapper.v: $(2)/tgs.v $(ROOT)/scripts/view_wrapper.py
	$(PYTHON) $(ROOT)/scripts/view_wrapper.py --netlist $(2)/tgs.v --out $$@

$(2)/compare/block_%.txt: $(2)/tgs_%.spef $(2)/model_sdc/tgs_func.sdc $(FLOW_DIR)/views_ports.tcl \
                          $(VIEWS_SCRIPTS)
	@mkdir -p $$(@D)
	$$(call run_view,$(1),$(2),CORNER=$$* MODEL_SDC=$(2)/model_sdc/tgs_func.sdc PORT_TIMING=$$@,views_ports,block_$$*)

$(2)/compare/model_%.txt: $(2)/tgs_%.lib $(2)/tgs.lef $(2)/wrapper.v $(FLOW_DIR)/views_readback.tcl
	@mkdir -p $$(@D)
	VIEWS_INPUT=$(1) VIEWS_DIR=$(2) CORNER=$$* MODEL_LIB=$(2)/tgs_$$*.lib \
	  MODEL_SDC=$(2)/model_sdc/tgs_func.sdc PORT_TIMING=$$@ \
	  $(READBACK) $(FLOW_DIR)/views_readback.tcl > $(2)/logs/readback_$$*.log 2>&1 \
	  || (tail -n 30 $(2)/logs/readback_$$*.log; exit 1)
	@grep "^abstract:" $(2)/logs/readback_$$*.log | head -3

$(2)/compare.txt: $(foreach corner,slow fast,$(2)/compare/block_$(corner).txt $(2)/compare/model_$(corner).txt) \
                  $(ROOT)/scripts/compare_views.py
	$(PYTHON) $(ROOT)/scripts/compare_views.py --out $$@ \
	  $(foreach corner,slow fast,--corner $(corner) $(2)/compare/block_$(corner).txt $(2)/compare/model_$(corner).txt)

$(2)/pin_order.csv: $(2)/input.sha256 $(PIN_ORDER) $(ROOT)/scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) $(ROOT)/scripts/pin_order.py --def $(1)/tgs.def --places $(PIN_PLACES) \
	  --out $$@.new --check $(PIN_ORDER)
	@mv -f $$@.new $$@

VIEW_FILES_$(notdir $(2)) := $(addprefix $(2)/,tgs.odb tgs.gds tgs.lef tgs.v tgs_pg.v \
                               tgs_slow.lib tgs_fast.lib tgs_slow.spef tgs_fast.spef \
                               tgs_func.sdc tgs_shift.sdc compare.txt pin_order.csv)

endef

$(eval $(call view_rules,$(VIEWS_INPUT),$(VIEWS_DIR)))
$(eval $(call view_rules,$(ECO_VIEWS_INPUT),$(ECO_VIEWS_DIR)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views views-base views-eco views-compare-fault pin-order pin-order-check pin-order-fault

views-base: $(VIEW_FILES_$(notdir $(VIEWS_DIR)))
views-eco:  $(VIEW_FILES_$(notdir $(ECO_VIEWS_DIR)))

views: views-base $(if $(wildcard $(ECO_VIEWS_INPUT)/tgs.odb),views-eco)
	@$(if $(wildcard $(ECO_VIEWS_INPUT)/tgs.odb),,echo "views: no ECO database in $(ECO_VIEWS_INPUT), base views only")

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

# A pin order with two pins swapped must fail the check.
pin-order-fault: $(VIEWS_DIR)/pin_order.csv
	@mkdir -p $(FAULT_DIR)
	sed -e 's/,det_data\[0\],/,SWAP,/' -e 's/,det_data\[1\],/,det_data[0],/' -e 's/,SWAP,/,det_data[1],/' \
	  $(PIN_ORDER) > $(FAULT_DIR)/pin_order.csv
	@if $(PYTHON) $(ROOT)/scripts/pin_order.py --def $(VIEWS_INPUT)/tgs.def --places $(PIN_PLACES) \
	    --out $(FAULT_DIR)/pin_order_new.csv --check $(FAULT_DIR)/pin_order.csv; then \
	  echo "pin-order-fault: the swapped pin order passed"; exit 1; \
	else echo "pin-order-fault: the swapped pin order failed, as it must"; fi
