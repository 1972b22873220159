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
ci: function xprop xprop-bad flow-ci floorplan-check-bad equivalence-ci early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off run on the final layout, then the project's own checks of
# what sign-off does not measure. Every part runs, and any failure fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The own checks run through a variable, not $(MAKE) itself, so that a dry run
# (make -n signoff) prints them and runs nothing
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: signoff own-checks
signoff: $(FLOW_OUT)/6_final.gds $(VIEW_FILES) $(FLOW_OUT)/pictures/layout.png $(FLOW_OUT)/pictures/congestion.png
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mkr || status=1; \
	$(SUBMAKE) own-checks || status=1; \
	exit $$status

own-checks: $(FLOW_OUT)/6_final.gds
	@status=0; \
	for check in targets scan-shift xprop; do \
	    $(SUBMAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status
