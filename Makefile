# ==============================================================================
# Makefile  Build, test and sign-off of the key resolver
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/mkr.toml
SIGNOFF := signoff

include tools/tools.mk
include tools/simulation.mk
include tools/equivalence.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk

.DEFAULT_GOAL := ci

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

.PHONY: bench mutants coverage function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

# Bench, coverage and mutants in one run, as CI takes them
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ------------------------------------------------------------------------------
# Early constraint check on the placed layout
# ------------------------------------------------------------------------------

.PHONY: early
early: $(FLOW_OUT)/detail_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/3_place.def --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci: function xprop xprop-bad fetch-reset fetch-reset-bad flow-ci floorplan-check-bad floorplan-check-pending-bad \
    equivalence-ci early

# ------------------------------------------------------------------------------
# ECO revision: views and picture
# ------------------------------------------------------------------------------

ECO_VIEW_FILES := $(call view_files,$(ECO_OUT))
$(eval $(call view_rules,$(ECO_OUT),eco/mkr_eco_func.sdc,eco/mkr_eco_shift.sdc,$(ECO_OUT)/eco.sum))
$(ECO_VIEW_FILES): $(ECO_OUT)/eco.odb
views: $(ECO_VIEW_FILES)

$(ECO_OUT)/pictures/layout.png: $(ECO_OUT)/eco.odb flow/picture.tcl
	@echo "picture: ECO layout"
	@mkdir -p $(ECO_OUT)/pictures $(ECO_OUT)/logs
	@rm -f $@
	@FLOW_OUT=$(ECO_OUT) PICTURE=layout $(PICTURE_RUN) flow/picture.tcl > $(ECO_OUT)/logs/picture_layout.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/logs/picture_layout.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off runs of the base and the ECO revision, side by side, then
# the project's own checks of what sign-off does not measure. Every part runs,
# and any failure fails. SIGNOFF_FLAGS=--record writes the runs' figures
# to runs/signoff.csv, and SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4

# The own checks run through a variable, not $(MAKE) itself, so that a dry run
# (make -n signoff) prints them and runs nothing
SUBMAKE = $(MAKE) --no-print-directory

SIGNOFF_INPUTS := $(FLOW_OUT)/6_final.gds $(VIEW_FILES) $(ECO_OUT)/6_final.gds $(ECO_VIEW_FILES) \
                  $(FLOW_OUT)/pictures/placement.png $(FLOW_OUT)/pictures/layout.png \
                  $(FLOW_OUT)/pictures/congestion.png $(FLOW_OUT)/pictures/spares.png \
                  $(ECO_OUT)/pictures/layout.png

.PHONY: signoff own-checks
signoff: $(SIGNOFF_INPUTS)
	@mkdir -p build/signoff; status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mkr \
	    > build/signoff/mkr.console 2>&1 & base=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mkr_eco \
	    > build/signoff/mkr_eco.console 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat build/signoff/mkr.console build/signoff/mkr_eco.console; \
	$(SUBMAKE) own-checks || status=1; \
	exit $$status

# Targets, scan shift, the four-state reset run and the fabric reset run of the
# fetch engine on the base; the ECO constraints, frozen macros and flops, hold
# share, targets and scan shift on the ECO revision
own-checks: $(FLOW_OUT)/6_final.gds $(ECO_OUT)/6_final.gds
	@status=0; \
	for check in targets scan-shift xprop fetch-reset eco-checks eco-targets eco-scan-shift; do \
	    $(SUBMAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: eco-targets eco-scan-shift
eco-targets: $(ECO_OUT)/6_final.odb
	@$(SUBMAKE) targets TARGETS_DATABASE=$(ECO_OUT)/6_final.odb TARGETS_REPORTS=$(FLOW_OUT)/reports \
	    TARGETS_RESULT=$(ECO_OUT)/reports/targets.rpt TARGETS_CHECK=eco-targets

eco-scan-shift: $(ECO_OUT)/6_final.v
	@$(SUBMAKE) scan-shift SCAN_NETLIST=$(ECO_OUT)/6_final.v SCAN_CHAINS=$(FLOW_OUT)/scan_chains.rpt \
	    SCAN_SHIFT_OUT=$(ECO_OUT)/scan_shift
