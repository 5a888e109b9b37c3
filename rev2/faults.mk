# ============================================================================
# faults.mk: revision 2's metal-only stage on planted bad inputs
# ============================================================================

REV2_FAULT_DIR   ?= $(BUILD_DIR)/rev2-faults
REV2_FAULT_EDITS  = $(REV2_PATCH_DIR)/edits.tcl
REV2_FAULT_PLANT := tests/faults/rev2_stage.tcl

.PHONY: rev2-faults rev2-fault-drc rev2-fault-antenna rev2-fault-diode

# The fault targets read revision 1 and revision 2's patch as built and fail
# when either is missing; this target builds them first.
rev2-faults: rev2-patch
	@$(MAKE) --no-print-directory rev2-fault-drc rev2-fault-antenna rev2-fault-diode

# ----------------------------------------------------------------------------
# Plant and stage run
# ----------------------------------------------------------------------------

# A copy of revision 1 with one fault is planted in the fault's folder, and
# the stage then runs on it with the command of the layout rule. The stage's
# exit status is kept, so that the checks below judge how it ended.
define rev2_fault_run
@test -f $(REV2_BASE)/tgs.odb && test -f $(REV2_FAULT_EDITS) \
  || { echo "rev2-fault-$(1): revision 1 or the patch is not built"; exit 1; }
@rm -rf $(REV2_FAULT_DIR)/$(1)
@mkdir -p $(REV2_FAULT_DIR)/$(1)/base $(REV2_FAULT_DIR)/$(1)/eco
@FAULT=$(1) REV2_BASE=$(REV2_BASE) REV2_EDITS=$(REV2_FAULT_EDITS) FAULT_OUT=$(REV2_FAULT_DIR)/$(1)/base \
  BUILD_DIR=$(REV2_FAULT_DIR)/$(1)/base $(PNR) $(PNR_FLAGS) $(REV2_FAULT_PLANT) \
  > $(REV2_FAULT_DIR)/$(1)/base/plant.log 2>&1 || { tail -n 30 $(REV2_FAULT_DIR)/$(1)/base/plant.log; exit 1; }
@sed 's/^/rev2-fault-$(1): planted /' $(REV2_FAULT_DIR)/$(1)/base/plant.txt
@REV2_BASE=$(REV2_FAULT_DIR)/$(1)/base REV2_EDITS=$(REV2_FAULT_EDITS) BUILD_DIR=$(REV2_FAULT_DIR)/$(1) \
  $(PNR) $(PNR_FLAGS) flow/rev2_eco.tcl > $(REV2_FAULT_DIR)/$(1)/eco/eco.log 2>&1; \
  echo $$? > $(REV2_FAULT_DIR)/$(1)/eco/status
@grep -h '^Error' $(REV2_FAULT_DIR)/$(1)/eco/eco.log | sed 's/^/rev2-fault-$(1): stage /' || true
@sed 's/^/rev2-fault-$(1): /' $(REV2_FAULT_DIR)/$(1)/eco/eco.rpt 2>/dev/null || true
endef

# Passes only when the stage failed and its last error matches the pattern
define rev2_fault_failed
@test "$$(cat $(REV2_FAULT_DIR)/$(1)/eco/status)" != 0 \
  || { echo "rev2-fault-$(1): the stage passed the planted copy"; exit 1; }
@grep '^Error' $(REV2_FAULT_DIR)/$(1)/eco/eco.log | tail -n 1 | grep -q '$(2)' \
  || { tail -n 20 $(REV2_FAULT_DIR)/$(1)/eco/eco.log; echo "rev2-fault-$(1): the stage failed, but not with '$(2)'"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# A VSS shape over a spare input of the patch: the stage must stop on its
# router DRC report, which must name the short.
rev2-fault-drc:
	$(call rev2_fault_run,drc)
	$(call rev2_fault_failed,drc,rev2: drc\(_check\)\?\.rpt is not empty)
	@grep -q 'Short' $(REV2_FAULT_DIR)/drc/eco/drc.rpt \
	  || { echo "rev2-fault-drc: the router's report names no short"; exit 1; }
	@echo "rev2-fault-drc: the stage stopped on its router DRC report, as it must"

# A stricter antenna rule that no diode meets: the stage must spend its three
# diode rounds and stop on the antenna report.
rev2-fault-antenna:
	$(call rev2_fault_run,antenna)
	$(call rev2_fault_failed,antenna,rev2: antenna\.rpt is not empty)
	@grep -q '^antenna round 3 *[1-9]' $(REV2_FAULT_DIR)/antenna/eco/eco.rpt \
	  || { echo "rev2-fault-antenna: the stage stopped before its third diode round"; exit 1; }
	@echo "rev2-fault-antenna: the stage stopped on its antenna report after three rounds, as it must"

# A stricter antenna rule that a diode meets: the round must connect a free
# spare diode, route again and pass, and the stage's report must list the
# diode. With every diode taken the round must stop.
rev2-fault-diode:
	$(call rev2_fault_run,diode)
	@test "$$(cat $(REV2_FAULT_DIR)/diode/eco/status)" = 0 \
	  || { echo "rev2-fault-diode: the stage failed where a spare diode cures the net"; exit 1; }
	@grep -q '^antenna diode *spare_g[0-9]*_diode[0-9]* on ' $(REV2_FAULT_DIR)/diode/eco/eco.rpt \
	  && grep -q '^spare diodes used *[1-9]' $(REV2_FAULT_DIR)/diode/eco/eco.rpt \
	  && grep '^antenna round' $(REV2_FAULT_DIR)/diode/eco/eco.rpt | tail -n 1 | grep -q ' 0 violations' \
	  || { echo "rev2-fault-diode: the stage's report shows no diode that cured the net"; exit 1; }
	@grep '^antenna diode' $(REV2_FAULT_DIR)/diode/eco/eco.rpt | while read -r _ _ diode _ net _; do \
	  awk -v net="- $$net " -v pin="( $$diode A )" '{ sub(/^ +/, "") } index($$0, net) == 1 && index($$0, pin) { found = 1; exit } \
	    END { exit !found }' $(REV2_FAULT_DIR)/diode/fill/tgs.def \
	    || { echo "rev2-fault-diode: $$diode is not on $$net in the saved layout"; exit 1; }; \
	done
	$(call rev2_fault_run,diode-spent)
	$(call rev2_fault_failed,diode-spent,rev2: no free spare diode for)
	@echo "rev2-fault-diode: the round connected a spare diode and passed, and stopped with none free, as it must"
