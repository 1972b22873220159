# ==============================================================================
# eco.mk  ECO revision of the key resolver
# ==============================================================================

# Read after tools/tools.mk and flow/flow.mk, which give LAYOUT_RUN, FLOW_OUT
# and the GDS settings
ECO_OUT     := build/mkr_eco
ECO_LOGS    := $(ECO_OUT)/logs
ECO_REPORTS := $(ECO_OUT)/reports
ECO_SDC     := eco/mkr_eco_func.sdc eco/mkr_eco_shift.sdc
ECO_CONFIG  := signoff/mkr_eco.toml

ECO_ENV := FLOW_OUT=$(ECO_OUT) BASE_OUT=$(FLOW_OUT) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# ------------------------------------------------------------------------------
# Content sums
# ------------------------------------------------------------------------------

# As the flow's stages: a stage reruns when the content of its inputs changes
# $(call eco_sum,STAGE,INPUTS)
define eco_sum
$(ECO_OUT)/$(1).sum: $(filter %.sum,$(2)) FORCE
	@mkdir -p $(ECO_OUT)
	@cat $(2) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ------------------------------------------------------------------------------
# ECO on the routed base
# ------------------------------------------------------------------------------

$(eval $(call eco_sum,eco,$(FLOW_OUT)/finish.sum $(SETTINGS) eco/eco.tcl $(ECO_SDC) \
    $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC) $(LAYOUT_HOOKS)/wiring_check.tcl))

$(ECO_OUT)/eco.odb: $(ECO_OUT)/eco.sum $(FLOW_OUT)/6_final.odb
	@mkdir -p $(ECO_LOGS)
	@echo "layout: eco"
	@set -o pipefail; $(ECO_ENV) $(LAYOUT_RUN) eco/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log > /dev/null \
	    || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }

# The stage writes the hand-off views beside its database
$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v $(ECO_OUT)/6_final.spef: $(ECO_OUT)/eco.odb ;

$(eval $(call eco_sum,gds,$(ECO_OUT)/eco.sum flow/gds.py))

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/gds.sum $(ECO_OUT)/eco.odb
	@echo "layout: eco gds"
	@set -o pipefail; $(GDS_RUN) -rd design=mkr -rd def=$(ECO_OUT)/6_final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty='$(GDS_EMPTY)' 2>&1 | tee $(ECO_LOGS)/gds.log > /dev/null \
	    || { tail -20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }

.PHONY: eco eco-clean
eco: $(ECO_OUT)/6_final.gds

eco-clean:
	rm -rf $(ECO_OUT)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

.PHONY: eco-checks eco-checks-bad
.PHONY: eco-sdc-check eco-sdc-check-bad eco-frozen-check eco-frozen-check-bad eco-hold-check eco-hold-check-bad
eco-checks: eco-sdc-check eco-frozen-check eco-hold-check
eco-checks-bad: eco-sdc-check-bad eco-frozen-check-bad eco-hold-check-bad

# $(call eco_check,NAME,SCRIPT,ENVIRONMENT)
define eco_check
	@mkdir -p $(ECO_LOGS)
	@$(3) $(LAYOUT_RUN) $(2) > $(ECO_LOGS)/$(1).log 2>&1; \
	    status=$$?; \
	    grep -E "^$(basename $(notdir $(2))):" $(ECO_LOGS)/$(1).log; \
	    [ $$status -eq 0 ] && grep -q "^$(basename $(notdir $(2))): PASS" $(ECO_LOGS)/$(1).log
endef

# $(call eco_check_bad,NAME,SCRIPT,ENVIRONMENT)
define eco_check_bad
	@mkdir -p $(ECO_LOGS)
	@$(3) $(LAYOUT_RUN) $(2) > $(ECO_LOGS)/$(1).log 2>&1; \
	    status=$$?; \
	    grep -E "^$(basename $(notdir $(2))):" $(ECO_LOGS)/$(1).log | head -20; \
	    if [ $$status -ne 0 ] && grep -q "^$(basename $(notdir $(2))): FAIL" $(ECO_LOGS)/$(1).log; then \
	        echo "check: $(1) failed on its faulty input, as it must"; \
	    else \
	        echo "check: $(1) passed a faulty input"; exit 1; \
	    fi
endef

# The ECO constraints against the base's, as the timer reads them
eco-sdc-check: $(FLOW_OUT)/6_final.odb
	$(call eco_check,sdc_check,scripts/check_eco_sdc.tcl,CHECK_DATABASE=$(FLOW_OUT)/6_final.odb)

# Constraints that keep the base's values; this target passes only if the check fails
eco-sdc-check-bad: $(FLOW_OUT)/6_final.odb
	$(call eco_check_bad,sdc_check_bad,scripts/check_eco_sdc.tcl,CHECK_DATABASE=$(FLOW_OUT)/6_final.odb \
	    CHECK_FUNC_SDC=tests/cases/eco_sdc_base_values.sdc)
	$(call eco_check_bad,sdc_check_drift,scripts/check_eco_sdc.tcl,CHECK_DATABASE=$(FLOW_OUT)/6_final.odb \
	    CHECK_SHIFT_SDC=tests/cases/eco_sdc_drift.sdc)

# Macros and registers of the ECO database against the base's
eco-frozen-check: $(ECO_OUT)/6_final.odb $(FLOW_OUT)/6_final.odb
	@mkdir -p $(ECO_REPORTS)
	$(call eco_check,frozen_base,scripts/check_eco_frozen.tcl,CHECK_DATABASE=$(FLOW_OUT)/6_final.odb \
	    CHECK_TABLE=$(ECO_REPORTS)/frozen_base.txt)
	$(call eco_check,frozen_check,scripts/check_eco_frozen.tcl,CHECK_DATABASE=$(ECO_OUT)/6_final.odb \
	    CHECK_TABLE=$(ECO_REPORTS)/frozen_eco.txt CHECK_REFERENCE=$(ECO_REPORTS)/frozen_base.txt)

# One flop moved in the ECO database; this target passes only if the check fails
eco-frozen-check-bad: $(ECO_OUT)/6_final.odb $(FLOW_OUT)/6_final.odb
	@mkdir -p $(ECO_REPORTS)
	$(call eco_check,frozen_base,scripts/check_eco_frozen.tcl,CHECK_DATABASE=$(FLOW_OUT)/6_final.odb \
	    CHECK_TABLE=$(ECO_REPORTS)/frozen_base.txt)
	$(call eco_check_bad,frozen_check_bad,scripts/check_eco_frozen.tcl,CHECK_DATABASE=$(ECO_OUT)/6_final.odb \
	    CHECK_TABLE=$(ECO_REPORTS)/frozen_bad.txt CHECK_REFERENCE=$(ECO_REPORTS)/frozen_base.txt \
	    CHECK_EDIT=tests/cases/eco_frozen_bad_edit.tcl)

ECO_HOLD_ENV := CHECK_DATABASE=$(ECO_OUT)/6_final.odb \
    CHECK_HOLD_LISTS="$(FLOW_OUT)/reports/cts_hold_cells.txt $(FLOW_OUT)/reports/route_hold_cells.txt $(ECO_REPORTS)/eco_hold_cells.txt" \
    CHECK_HOLD_REMOVED=$(FLOW_OUT)/reports/route_hold_removed.txt

# Hold cell share of the ECO revision's cell area
eco-hold-check: $(ECO_OUT)/6_final.odb
	$(call eco_check,hold_check,scripts/check_eco_hold.tcl,$(ECO_HOLD_ENV))

# Delay cells added past the limit; this target passes only if the check fails
eco-hold-check-bad: $(ECO_OUT)/6_final.odb
	$(call eco_check_bad,hold_check_bad,scripts/check_eco_hold.tcl,$(ECO_HOLD_ENV) \
	    CHECK_EDIT=tests/cases/eco_hold_bad_edit.tcl)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off run of the ECO revision, then its own checks
.PHONY: eco-signoff
eco-signoff: $(ECO_OUT)/6_final.gds $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mkr_eco || status=1; \
	$(SUBMAKE) eco-checks || status=1; \
	exit $$status
