# ============================================================================
# tools.mk: tool commands, options and the synthesis rule
# ============================================================================

ifndef TOOLS_MK
TOOLS_MK := 1

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

THREADS      ?= 4

# Synthesis runs with a fixed thread count, so that its result repeats
SYNTH_THREADS := 4

SYNTH        ?= gatesyn
SYNTH_FLAGS  ?=
PNR          ?= laypnr
PNR_FLAGS    ?= -no_init -no_splash -threads $(THREADS) -exit
SIM          ?= poppy
SIM_FLAGS    ?=
EQUIV        ?= eqcheck
EQUIV_FLAGS  ?=

# The layout tool's repair on routed wires, as a hook of the route_repair
# stage (flow/route_repair.tcl)
export ROUTE_REPAIR_HOOK := $(abspath tools/route_repair.tcl)

# Versions go into the content stamps, so a new tool rebuilds its results
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null | head -1)
SIM_VERSION   := $(shell $(SIM) --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DIR    ?= build/synth
SYNTH_SDC    ?= constraints/tgs_func.sdc

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(sort $(SYNTH_SDC) $(SDC_FILES)),$(SYNTH_VERSION) $(PDK_ROOT) threads $(SYNTH_THREADS))

# Synthesis and the equivalence check read one copy of the RTL, so that an
# edit during the run cannot make the two disagree.
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))

$(SYNTH_DIR)/tgs.v: $(SYNTH_DIR)/inputs.sha256
	@test -n "$(SYNTH_VERSION)" || { echo "synthesis: $(SYNTH) not found"; exit 1; }
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $@ $(SYNTH_DIR)/rtl
	@cp --parents $(RTL_FILES) $(SYNTH_DIR)/
	@THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_FLAGS) --run-record $(SYNTH_DIR)/run.json \
	  $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_DIR ?= build/equiv

# Two netlists compared register by register, with scan_en held at 0
EQUIV_PAIR := tools/equiv_pair.sh

# The stamp is written only after a proof, since the checker leaves its
# report behind on a failure too.
$(EQUIV_DIR)/synth/proved: $(SYNTH_DIR)/tgs.v tools/equiv.sh
	@echo "equivalence: synthesized netlist against the RTL, log in $(EQUIV_DIR)/synth.log"
	@mkdir -p $(EQUIV_DIR)
	@SYNTH=$(SYNTH) EQUIV="$(EQUIV) $(EQUIV_FLAGS)" THREADS=$(THREADS) \
	  tools/equiv.sh $(EQUIV_DIR)/synth $(SYNTH_DIR)/tgs.v $(SYNTH_DIR)/stages $(SYNTH_RTL) \
	  > $(EQUIV_DIR)/synth.log 2>&1 || { tail -30 $(EQUIV_DIR)/synth.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/synth.log
	@touch $@

# The routed netlist, compared in functional mode: scan enable held at 0 and
# the scan outputs taken off both sides
FINAL_NETLIST ?= build/final/tgs.v

$(EQUIV_DIR)/final/proved: $(FINAL_NETLIST) tools/equiv.sh scripts/strip_scan_outputs.py
	@echo "equivalence: routed netlist against the RTL, log in $(EQUIV_DIR)/final.log"
	@mkdir -p $(EQUIV_DIR)
	@python3 scripts/strip_scan_outputs.py $(FINAL_NETLIST) $(EQUIV_DIR)/final_functional.v
	@SYNTH=$(SYNTH) EQUIV="$(EQUIV) $(EQUIV_FLAGS)" THREADS=$(THREADS) \
	  REMOVE_PORTS="--remove-port scan_out" CONSTANTS="{scan_en: 0}" \
	  tools/equiv.sh $(EQUIV_DIR)/final $(EQUIV_DIR)/final_functional.v $(SYNTH_DIR)/stages $(RTL_FILES) \
	  > $(EQUIV_DIR)/final.log 2>&1 || { tail -30 $(EQUIV_DIR)/final.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/final.log
	@touch $@

endif
