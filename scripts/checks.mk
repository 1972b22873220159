# ==============================================================================
# checks.mk  Target checks of the routed key resolver
# ==============================================================================

# Read after tools/tools.mk and flow/flow.mk, which give LAYOUT_RUN and FLOW_OUT
TARGETS_DATABASE ?= $(FLOW_OUT)/6_final.odb
TARGETS_REPORTS  ?= $(FLOW_OUT)/reports
TARGETS_RESULT   ?= $(FLOW_OUT)/reports/targets.rpt
TARGETS_BAD      ?= $(FLOW_OUT)/reports/targets_bad.rpt
TARGETS_LOGS     := $(FLOW_OUT)/logs

# The make target, which names the check's rows in signoff/pending
TARGETS_CHECK    ?= targets

TARGETS_ENV := TARGETS_DATABASE=$(TARGETS_DATABASE) TARGETS_REPORTS=$(TARGETS_REPORTS) TARGETS_CHECK=$(TARGETS_CHECK)

.PHONY: targets targets-bad targets-pending-bad

targets: $(TARGETS_DATABASE)
	@mkdir -p $(TARGETS_LOGS)
	@echo "check: targets on $(TARGETS_DATABASE)"
	@rm -f $(TARGETS_RESULT)
	@$(TARGETS_ENV) TARGETS_RESULT=$(TARGETS_RESULT) $(LAYOUT_RUN) scripts/check_targets.tcl \
	    > $(TARGETS_LOGS)/targets.log 2>&1; \
	    status=$$?; \
	    if [ -s $(TARGETS_RESULT) ]; then cat $(TARGETS_RESULT); else tail -20 $(TARGETS_LOGS)/targets.log; fi; \
	    grep -E "^check_targets: (FAIL|MISS|OPEN|PASS|listed|[0-9]+ s)|^pending:" $(TARGETS_LOGS)/targets.log; \
	    [ $$status -eq 0 ]

# The check on a database with a known fault; this target passes only if the
# SLVT share fails and the check exits with an error
targets-bad: $(TARGETS_DATABASE)
	@mkdir -p $(TARGETS_LOGS)
	@echo "check: targets on $(TARGETS_DATABASE) with tests/cases/targets_bad_edit.tcl"
	@rm -f $(TARGETS_BAD)
	@$(TARGETS_ENV) TARGETS_RESULT=$(TARGETS_BAD) CHECK_EDIT=tests/cases/targets_bad_edit.tcl \
	    $(LAYOUT_RUN) scripts/check_targets.tcl > $(TARGETS_LOGS)/targets_bad.log 2>&1; \
	    status=$$?; \
	    grep -E "^(targets_bad_edit|check_targets: FAIL)|^Error" $(TARGETS_LOGS)/targets_bad.log; \
	    if [ $$status -ne 0 ] && grep -sqE "^slvt_cells_pct .* FAIL$$" $(TARGETS_BAD); then \
	        echo "check: the target check failed on the faulty database, as it must"; \
	    else \
	        echo "check: the target check did not fail on the SLVT share of the faulty database"; exit 1; \
	    fi

# The check on the real database with a pending list that lacks the
# utilization row; this target passes only if that row fails
targets-pending-bad: $(TARGETS_DATABASE)
	@mkdir -p $(TARGETS_LOGS)
	@echo "check: targets on $(TARGETS_DATABASE) with tests/cases/pending_bad_unlisted"
	@rm -f $(TARGETS_BAD)
	@$(TARGETS_ENV) TARGETS_RESULT=$(TARGETS_BAD) PENDING_FILE=tests/cases/pending_bad_unlisted \
	    $(LAYOUT_RUN) scripts/check_targets.tcl > $(TARGETS_LOGS)/targets_pending_bad.log 2>&1; \
	    status=$$?; \
	    grep -E "^check_targets: (FAIL|MISS|OPEN|[0-9]+ failures)|^pending:" $(TARGETS_LOGS)/targets_pending_bad.log; \
	    if [ $$status -ne 0 ] && grep -sqE "^utilization_pct .* FAIL$$" $(TARGETS_BAD); then \
	        echo "check: the target check failed on the unlisted utilization, as it must"; \
	    else \
	        echo "check: the target check did not fail on the unlisted utilization"; exit 1; \
	    fi

# ------------------------------------------------------------------------------
# Cell area by class
# ------------------------------------------------------------------------------

# A report, not a check: the area of a database by class, and the hold cells
# by the endpoint that their chain ends at (scripts/area_classes.tcl)
AREA_DATABASE ?= $(FLOW_OUT)/6_final.odb
AREA_RESULT   ?= $(basename $(AREA_DATABASE))_area_classes.rpt

.PHONY: area-classes
area-classes: $(AREA_DATABASE)
	@mkdir -p $(TARGETS_LOGS)
	@AREA_DATABASE=$(AREA_DATABASE) AREA_RESULT=$(AREA_RESULT) $(LAYOUT_RUN) scripts/area_classes.tcl \
	    > $(TARGETS_LOGS)/area_classes.log 2>&1 || { tail -20 $(TARGETS_LOGS)/area_classes.log; exit 1; }
	@cat $(AREA_RESULT)
