# =============================================================================
# model.mk  Murphi protocol model runs
# =============================================================================

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_NAMES   := messages ctx_pipeline

# model:constant:value:expected failure
MODEL_HAZARDS := \
  messages:RELEASE_ON_MISS:false:deadlock \
  messages:SOFTWARE_RANGE_SENT:false:walk_used_a_stale_list_line \
  ctx_pipeline:FILL_REREADS_TAGS:false:one_key_never_in_both_ways \
  ctx_pipeline:FILL_ASKS_AHEAD:false:accepted_request_lost_its_tag_read \
  ctx_pipeline:FILL_SPLIT_WRITE:true:lookup_took_another_key

.PHONY: model model-hazards model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c

# -----------------------------------------------------------------------------
# Checker tool
# -----------------------------------------------------------------------------

model-tool:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_BUILD)
	rumur --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Design models, which must pass
# -----------------------------------------------------------------------------

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier >$$log 2>&1 \
	    </dev/null; \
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
	  name=$$(echo $$hazard | cut -d: -f1); \
	  constant=$$(echo $$hazard | cut -d: -f2); \
	  value=$$(echo $$hazard | cut -d: -f3); \
	  expect=$$(echo $$hazard | cut -d: -f4 | tr _ ' '); \
	  variant=$(MODEL_BUILD)/$${name}_$$constant; \
	  sed "s/^\(  $$constant *: *\)[a-z]*;/\1$$value;/" model/$$name.m >$$variant.m; \
	  grep -q "^  $$constant *: *$$value;" $$variant.m \
	    || { echo "$$constant: constant not found in model/$$name.m"; exit 1; }; \
	  rumur --quiet --colour off --threads $(MODEL_THREADS) --output $$variant.c $$variant.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $$variant.verifier $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$variant.verifier >$$variant.log 2>&1 </dev/null; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$constant: time-out"; exit 1; fi; \
	  if grep -A2 'error trace for the error' $$variant.log | grep -qF "$$expect"; then \
	    echo "$$name $$constant=$$value: counterexample as expected ($$expect)"; \
	  else \
	    echo "$$name $$constant=$$value: expected counterexample missing ($$variant.log)"; exit 1; \
	  fi; \
	done
