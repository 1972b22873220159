# =============================================================================
# model.mk  Murphi protocol model runs
# =============================================================================

MODEL_BUILD          ?= build/model
MODEL_THREADS        ?= 2
MODEL_HAZARD_THREADS ?= 1
MODEL_SECONDS        ?= 300

# run:model:constants, with the constants as NAME=value joined by commas
MODEL_RUNS := \
  messages:messages: \
  messages_progress:messages:KEY_COUNT=3,WALK_COUNT=3,VERSION_MAX=0 \
  ctx_pipeline:ctx_pipeline: \
  ctx_pipeline_progress:ctx_pipeline:WALK_COUNT=3,QUEUE_DEPTH=1

# model:constants:expected failure:counters. A progress case names its
# counter fields, and its trace must come back to an earlier state apart from
# them, with a count that only rose in between.
MODEL_HAZARDS := \
  messages:RELEASE_ON_MISS=false:deadlock: \
  messages:SOFTWARE_RANGE_SENT=false:walk_used_a_stale_list_line: \
  messages:LINE_MARKS=false,LINE_MISSES=5:walk_missed_its_line_too_many_times:line_misses \
  messages:KEPT_REQUEST_FIRST=false,LINE_MISSES=5:walk_missed_its_line_too_many_times:line_misses \
  messages:KEY_COUNT=3,VERSION_MAX=0,FILL_HOLD=false,CONTEXT_READS=3:walk_read_its_context_too_many_times:context_reads \
  ctx_pipeline:FILL_REREADS_TAGS=false:one_key_never_in_both_ways: \
  ctx_pipeline:FILL_ASKS_AHEAD=false:accepted_request_lost_its_tag_read: \
  ctx_pipeline:FILL_SPLIT_WRITE=true:lookup_took_another_key: \
  ctx_pipeline:WALK_COUNT=3,QUEUE_DEPTH=1,FILL_HOLD=false,CONTEXT_READS=3:walk_read_its_context_too_many_times:

.PHONY: model model-hazards model-tool

# -----------------------------------------------------------------------------
# Checker tool
# -----------------------------------------------------------------------------

model-tool:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

# -----------------------------------------------------------------------------
# Verifier of a model with its constants set
# -----------------------------------------------------------------------------

# Expects name, source, constants and threads to be set, and leaves
# $name.verifier.
define model_verifier
cp model/$$source.m $(MODEL_BUILD)/$$name.m; \
for constant in $$(echo "$$constants" | tr , ' '); do \
  key=$${constant%%=*}; value=$${constant#*=}; \
  sed -i "s/^\(  $$key *: *\)[a-z0-9]*;/\1$$value;/" $(MODEL_BUILD)/$$name.m; \
  grep -q "^  $$key *: *$$value;" $(MODEL_BUILD)/$$name.m \
    || { echo "$$key: constant not found in model/$$source.m"; exit 1; }; \
done; \
rumur --quiet --colour off --threads $$threads \
  --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name.verifier $(MODEL_BUILD)/$$name.c -lpthread || exit 1
endef

# -----------------------------------------------------------------------------
# Design models, which must pass
# -----------------------------------------------------------------------------

model: | model-tool
	@mkdir -p $(MODEL_BUILD)
	@for run in $(MODEL_RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); \
	  source=$$(echo $$run | cut -d: -f2); \
	  constants=$$(echo $$run | cut -d: -f3); \
	  threads=$(MODEL_THREADS); \
	  $(model_verifier); \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier >$$log 2>&1 </dev/null; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $$log | tail -1 | sed "s/^[[:space:]]*/$$name: /"; \
	  if [ $$status -eq 124 ]; then echo "$$name: time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -A3 'error trace for the error' $$log; echo "$$name: FAIL ($$log)"; exit 1; \
	  fi; \
	  echo "$$name: PASS"; \
	done

# -----------------------------------------------------------------------------
# Hazard variants, each of which must end in its own counterexample
# -----------------------------------------------------------------------------

model-hazards: | model-tool
	@mkdir -p $(MODEL_BUILD)
	@for hazard in $(MODEL_HAZARDS); do \
	  source=$$(echo $$hazard | cut -d: -f1); \
	  constants=$$(echo $$hazard | cut -d: -f2); \
	  expect=$$(echo $$hazard | cut -d: -f3 | tr _ ' '); \
	  counters=$$(echo $$hazard | cut -d: -f4); \
	  name=$${source}_$$(echo $$constants | tr ,= _-); \
	  threads=$(MODEL_HAZARD_THREADS); \
	  $(model_verifier); \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier >$$log 2>&1 </dev/null; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$source $$constants: time-out"; exit 1; fi; \
	  if grep -A2 'error trace for the error' $$log | grep -qF "$$expect"; then \
	    grep -E 'states, .* rules fired' $$log | tail -1 | sed "s/^[[:space:]]*/$$source $$constants: /"; \
	    echo "$$source $$constants: counterexample as expected ($$expect)"; \
	  else \
	    echo "$$source $$constants: expected counterexample missing ($$log)"; exit 1; \
	  fi; \
	  if [ -n "$$counters" ]; then \
	    loop=$$(python3 model/trace_loop.py $$log "$$counters") \
	      || { echo "$$source $$constants: trace holds no loop ($$log)"; exit 1; }; \
	    echo "$$source $$constants: $$loop"; \
	  fi; \
	done
