# ==============================================================================
# metal.mk  Metal-only revision of the key resolver
# ==============================================================================

METAL_OUT    := build/mkr_metal
METAL_SRC    := $(METAL_OUT)/src
METAL_CONFIG := signoff/mkr_metal.toml

METAL_RTL_PATCH   := eco/metal/rtl.patch
METAL_BENCH_PATCH := $(wildcard eco/metal/bench.patch)
METAL_WRONG_PATCH := tests/cases/metal_domain_before_valid.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# $(call metal_source,FOLDER,PATCHES): a copy of the RTL and testbench with the
# patches applied, and a design description that names the copy
define metal_source
	@echo "metal: sources in $(1)"
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	@sed -e 's#"rtl/#"$(1)/rtl/#' -e 's#"tb/#"$(1)/tb/#' design.json > $(1)/design.json
endef

METAL_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv) $(METAL_RTL_PATCH) $(METAL_BENCH_PATCH) \
                 $(METAL_WRONG_PATCH)

$(METAL_OUT)/source.sum: FORCE
	@mkdir -p $(METAL_OUT)
	@cat $(METAL_SOURCES) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/design.json: $(METAL_OUT)/source.sum
	$(call metal_source,$(METAL_SRC),$(METAL_RTL_PATCH) $(METAL_BENCH_PATCH))

# The patched testbench on the unpatched RTL, and on a patch that puts the
# domain check ahead of the valid check
$(METAL_OUT)/bench_on_base/design.json: $(METAL_OUT)/source.sum
	$(call metal_source,$(METAL_OUT)/bench_on_base,$(METAL_BENCH_PATCH))

$(METAL_OUT)/bench_on_wrong/design.json: $(METAL_OUT)/source.sum
	$(call metal_source,$(METAL_OUT)/bench_on_wrong,$(METAL_WRONG_PATCH) $(METAL_BENCH_PATCH))

.PHONY: metal-source
metal-source: $(METAL_SRC)/design.json

# ------------------------------------------------------------------------------
# Testbench of the patched copy
# ------------------------------------------------------------------------------

.PHONY: metal-bench metal-bench-bad
metal-bench: $(METAL_SRC)/design.json
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench --out build/signoff/metal_bench

# $(call metal_bench_bad,NAME): the bench check must fail on that copy
define metal_bench_bad
	@$(SIGNOFF) run $(METAL_CONFIG) -D source=$(METAL_OUT)/$(1) --only design,bench \
	    --out build/signoff/metal_$(1) > $(METAL_OUT)/$(1).console 2>&1; \
	    status=$$?; \
	    tail -3 $(METAL_OUT)/$(1).console; \
	    if [ $$status -eq 1 ] && grep -q "SIGNOFF FAIL" $(METAL_OUT)/$(1).console; then \
	        echo "check: the patched testbench failed on $(1), as it must"; \
	    else \
	        echo "check: the patched testbench did not fail on $(1)"; exit 1; \
	    fi
endef

metal-bench-bad: $(METAL_OUT)/bench_on_base/design.json $(METAL_OUT)/bench_on_wrong/design.json
	$(call metal_bench_bad,bench_on_base)
	$(call metal_bench_bad,bench_on_wrong)
