# ============================================================================
# power.mk: power estimate of a layout stage on the workload
# ============================================================================

include $(ROOT)/tools/power_sim.mk

# ----------------------------------------------------------------------------
# Stage and results
# ----------------------------------------------------------------------------

# A stage folder with tgs.odb and tgs.def, or a DEF alone
POWER_INPUT   ?= $(BUILD_DIR)/cts
POWER_FROM    := $(patsubst %/,%,$(POWER_INPUT))
POWER_DEF     := $(if $(filter %.def,$(POWER_FROM)),$(POWER_FROM),$(POWER_FROM)/tgs.def)
POWER_DB      := $(if $(filter %.def,$(POWER_FROM)),,$(POWER_FROM)/tgs.odb)
POWER_STAGE   := $(notdir $(patsubst %/,%,$(dir $(POWER_DEF))))
POWER_LABEL   ?= $(subst /,-,$(patsubst $(abspath $(BUILD_DIR))/%,%,$(abspath $(dir $(POWER_DEF)))))
POWER_OUT     ?= $(BUILD_DIR)/power-$(POWER_LABEL)

# The netlist that is simulated; by default the layout tool writes it from
# the database, so that it holds the stage's clock tree and buffers.
POWER_NETLIST ?= $(POWER_OUT)/tgs.v

# Bench, workload run and constraints of the revision
POWER_DESIGN   ?= design.json
POWER_SDC      ?= $(ROOT)/constraints/tgs_func.sdc
POWER_BENCH    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
POWER_TOP      := $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["bench"]["top"])' 2>/dev/null)
POWER_PLUSARGS ?= $(shell python3 -c 'import json; runs = json.load(open("$(POWER_DESIGN)"))["bench"]["plusargs"]; \
                    print(([run for run in runs if "test=workload" in run] + runs)[0])' 2>/dev/null)
POWER_SCOPE    ?= dut

# Typical views as sign-off reads them: the platform's where it has one,
# else the kit's. The platform's cell library is an older release than the
# kit's, with other pin capacitances and tables (clock tree switching 4%
# higher from the kit's).
POWER_CELL_VIEW  := $(firstword $(wildcard $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib) \
                      $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib)
POWER_SRAM_VIEWS := $(foreach m,$(SRAMS),$(firstword $(wildcard $(PLATFORM)/lib/$(m)_typ_1p20V_25C.lib) \
                      $(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib))

# The SRAM views are copied with their read data arcs made combinational.
# The power engine's search never crosses a clock-to-output arc of a cell
# without registers, so the read data pins and the capture registers'
# inputs kept no activity (0.11 mW less on the routed base).
POWER_LIBS := $(POWER_CELL_VIEW) $(addprefix $(POWER_OUT)/liberty/,$(notdir $(POWER_SRAM_VIEWS)))

# ----------------------------------------------------------------------------
# Parasitics and clocks by stage
# ----------------------------------------------------------------------------

POWER_BEFORE_TREE := floorplan scan macros pins taps pdn place detail spares stitch
POWER_ROUTED      := drt route_repair route_eco fill final

POWER_PARASITICS ?= $(if $(filter $(POWER_ROUTED),$(POWER_STAGE)),extracted,$(if \
                      $(filter grt,$(POWER_STAGE)),global_routing,placement))
POWER_TREE       ?= $(if $(filter $(POWER_BEFORE_TREE),$(POWER_STAGE)),0,1)

# A folder of another name needs both settings given.
POWER_KNOWN_STAGE = $(or $(filter $(POWER_BEFORE_TREE) cts cts_repair grt $(POWER_ROUTED),$(POWER_STAGE)), \
                      $(and $(filter-out file,$(origin POWER_PARASITICS)),$(filter-out file,$(origin POWER_TREE))))

POWER_SPEF := $(POWER_OUT)/$(if $(filter extracted,$(POWER_PARASITICS)),extracted,estimate).spef

# The report runs in the open layout tool, from the DEF. The layout tool's
# own power engine gave an idle bank capture register 1.24 uW where
# sign-off's gives 2.24 uW from the same activity and wires: it counts the
# clock pin's unconditional internal power only where no state-dependent
# entry applies, and so put the clock tree stage at 104 mW against 122.
POWER_THREADS ?= 4
POWER_TOOL    ?= openroad -no_init -no_splash -threads $(POWER_THREADS) -exit

POWER_REFERENCE         ?=
POWER_REFERENCE_NETLIST ?=

export POWER_OUT POWER_LIBS POWER_SDC POWER_TREE POWER_PARASITICS POWER_LABEL

# Each step's wall time goes into its own file beside the results.
define power_stopwatch
awk -v step=$(1) -v start=$$start -v stop=$$(date +%s.%N) \
  'BEGIN { printf "%-12s %8.1f s\n", step, stop - start }' > $(POWER_OUT)/$(1).time
endef

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

.PHONY: power-estimate power-groups-fault

POWER_SCRIPTS := $(FLOW_DIR)/power.tcl $(FLOW_DIR)/settings.tcl $(ROOT)/tools/power_sim.mk
POWER_INPUTS  := $(POWER_DEF) $(POWER_DB) $(POWER_SCRIPTS) $(POWER_SDC) $(POWER_CELL_VIEW) $(POWER_SRAM_VIEWS) \
                 $(POWER_BENCH) $(POWER_DESIGN) \
                 $(filter-out $(POWER_OUT)/tgs.v,$(POWER_NETLIST))
POWER_RUN     := $(PNR_VERSION) $(SIM_VERSION) $(POWER_PARASITICS) tree $(POWER_TREE) $(POWER_PLUSARGS) $(POWER_TOOL)

$(POWER_OUT)/inputs.sha256: FORCE
	@test -f $(POWER_DEF) || { echo "power: no DEF at $(POWER_DEF)"; exit 1; }
	@test -n "$(strip $(POWER_KNOWN_STAGE))" || \
	  { echo "power: stage $(POWER_STAGE) unknown, give POWER_PARASITICS and POWER_TREE"; exit 1; }
	@test -z "$(POWER_DB)" -o -f "$(POWER_DB)" || { echo "power: no database at $(POWER_DB)"; exit 1; }
	@test -n "$(POWER_BENCH)" -a -n "$(POWER_TOP)" || { echo "power: no bench in $(POWER_DESIGN)"; exit 1; }
	@test -n "$(POWER_DB)" -o "$(POWER_PARASITICS)" != global_routing || \
	  { echo "power: a DEF alone holds no global routes"; exit 1; }
	$(call update_stamp,$(POWER_INPUTS),$(POWER_RUN))

$(POWER_OUT)/liberty/views.done: $(POWER_OUT)/inputs.sha256
	@mkdir -p $(@D)
	@for view in $(POWER_SRAM_VIEWS); do \
	  sed -E 's/timing_type *: *rising_edge/timing_type : combinational/' $$view > $(@D)/$$(basename $$view) || exit 1; \
	  grep -q 'timing_type : combinational' $(@D)/$$(basename $$view) || { echo "power: no read arc in $$view"; exit 1; }; \
	done
	@touch $@

# Netlist and parasitic estimate from the database, in the layout tool
$(POWER_OUT)/database.done: $(POWER_OUT)/inputs.sha256 $(POWER_OUT)/liberty/views.done
	@echo "power: $(POWER_LABEL), $(POWER_PARASITICS) parasitics, $(if $(filter 1,$(POWER_TREE)),the clock tree as built,ideal clocks)"
	@start=$$(date +%s.%N); \
	POWER_STEP=database POWER_DB=$(POWER_DB) POWER_DEF=$(POWER_DEF) \
	  POWER_WRITE_NETLIST=$(if $(filter $(POWER_OUT)/tgs.v,$(POWER_NETLIST)),1,0) \
	  $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/power.tcl > $(POWER_OUT)/database.log 2>&1 \
	  || { tail -n 30 $(POWER_OUT)/database.log; exit 1; }; \
	$(call power_stopwatch,database)
	@touch $@

# Extraction of a routed stage as the views extract it, which sign-off's
# nominal SPEF equals
$(POWER_OUT)/extracted.spef: $(POWER_OUT)/inputs.sha256 $(FLOW_DIR)/views_extract.tcl
	@start=$$(date +%s.%N); \
	VIEWS_DEF=$(POWER_DEF) VIEWS_SPEF=$@.new VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	  $(EXTRACT) $(FLOW_DIR)/views_extract.tcl > $(POWER_OUT)/extract.log 2>&1 \
	  || { tail -n 30 $(POWER_OUT)/extract.log; exit 1; }; \
	$(call power_stopwatch,extraction)
	@mv -f $@.new $@

$(POWER_OUT)/estimate.spef: $(POWER_OUT)/database.done

# The bench's workload run on the netlist. It runs from the project's root,
# where the bench finds its cases.
$(POWER_OUT)/workload.saif: $(POWER_OUT)/database.done
	@printf '%s\n' $(POWER_SIM_MODELS) $(POWER_NETLIST) $(POWER_BENCH) > $(POWER_OUT)/sim.f
	@start=$$(date +%s.%N); \
	$(call power_sim_run,$(POWER_OUT)/sim.f,$(POWER_TOP),$(POWER_PLUSARGS),$@.new,$(POWER_SCOPE)) \
	  > $(POWER_OUT)/sim.log 2>&1 || { tail -n 30 $(POWER_OUT)/sim.log; exit 1; }; \
	$(call power_stopwatch,simulation)
	@grep -q '^BENCH PASS' $(POWER_OUT)/sim.log || { tail -n 30 $(POWER_OUT)/sim.log; \
	  echo "power: the workload run did not pass"; exit 1; }
	@mv -f $@.new $@

$(POWER_OUT)/instances.tsv: $(POWER_OUT)/workload.saif $(POWER_SPEF) $(POWER_OUT)/liberty/views.done
	@start=$$(date +%s.%N); \
	POWER_STEP=report POWER_SAIF=$(POWER_OUT)/workload.saif POWER_SPEF=$(POWER_SPEF) POWER_DEF=$(POWER_DEF) \
	  POWER_DB= $(POWER_TOOL) $(FLOW_DIR)/power.tcl > $(POWER_OUT)/report.log 2>&1 \
	  || { grep -v 'STA-1212' $(POWER_OUT)/report.log | tail -n 30; exit 1; }; \
	$(call power_stopwatch,report)

$(POWER_OUT)/groups.txt: $(POWER_OUT)/instances.tsv $(ROOT)/scripts/power_groups.py
	$(PYTHON) $(ROOT)/scripts/power_groups.py --table $< --netlist $(POWER_NETLIST) --label $(POWER_LABEL) \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE) --reference-netlist $(POWER_REFERENCE_NETLIST)) \
	  --out $@ > /dev/null

power-estimate: $(POWER_OUT)/groups.txt
	@cat $(POWER_OUT)/summary.txt
	@echo
	@cat $(POWER_OUT)/groups.txt
	@echo
	@cat $(POWER_OUT)/*.time

# ----------------------------------------------------------------------------
# Planted faults of the group table
# ----------------------------------------------------------------------------

# The table script must refuse a table without its total column and one
# without rows.
power-groups-fault: $(POWER_OUT)/instances.tsv
	@cut -f1-5 $(POWER_OUT)/instances.tsv > $(POWER_OUT)/fault_column.tsv
	@head -n 1 $(POWER_OUT)/instances.tsv > $(POWER_OUT)/fault_empty.tsv
	@for table in fault_column fault_empty; do \
	  if $(PYTHON) $(ROOT)/scripts/power_groups.py --table $(POWER_OUT)/$$table.tsv \
	    --netlist $(POWER_NETLIST) > /dev/null 2> $(POWER_OUT)/$$table.log; then \
	    echo "power groups: $$table.tsv was taken"; exit 1; fi; \
	  cat $(POWER_OUT)/$$table.log; done
	@echo "power groups: both bad tables refused, as they must be"
