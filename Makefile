# ==============================================================================
# Makefile  Build, test and sign-off of the key resolver
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/mkr.toml
SIGNOFF := signoff

include tools/tools.mk
include tools/equivalence.mk
include flow/flow.mk
include model/model.mk

.DEFAULT_GOAL := ci

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

.PHONY: bench mutants coverage
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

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
ci: mutants flow-ci floorplan-check-bad equivalence-ci early
