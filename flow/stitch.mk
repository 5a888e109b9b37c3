# ============================================================================
# stitch.mk: scan chain stitching and the scan shift run
# ============================================================================

-include $(ROOT)/tools/scan_sim.mk

STITCH_DIR := $(BUILD_DIR)/stitch

.PHONY: stitch scan-shift

stitch: $(STITCH_DIR)/tgs.odb

$(STITCH_DIR)/tgs.odb: $(BUILD_DIR)/spares/tgs.odb $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/timing_report.tcl \
                       $(COMMON) $(FLOW_SDC)
	$(call run_stage,stitch)
	@grep '^stitch:' $(STITCH_DIR)/stitch.log

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Both clocks at 40 ns. The run passes on the stitched netlist, and must fail
# on a copy in which one flop of chain 3 skips its predecessor.
scan-shift: $(STITCH_DIR)/tgs.odb $(ROOT)/tb/scan/tgs_scan_tb.sv $(ROOT)/scripts/scan_shift.py
	@$(MAKE) --no-print-directory scan-shift-built

# The run alone on the netlist as built, also for sign-off's planted faults
.PHONY: scan-shift-built
SCAN_CHAINS  ?= $(STITCH_DIR)/chains.tsv
SCAN_NETLIST ?= $(STITCH_DIR)/tgs.v
SCAN_WORK    ?= $(STITCH_DIR)/shift

scan-shift-built:
	@test -n "$(SCAN_SIM_RUN)" || { echo "scan shift: no simulator command"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@printf '%s\n' $(SCAN_SIM_MODELS) > $(SCAN_WORK)/models.f
	cd $(ROOT) && $(PYTHON) scripts/scan_shift.py --chains $(abspath $(SCAN_CHAINS)) \
	  --netlist $(abspath $(SCAN_NETLIST)) --work $(abspath $(SCAN_WORK)) \
	  --models $(abspath $(SCAN_WORK))/models.f -- $(SCAN_SIM_RUN)
