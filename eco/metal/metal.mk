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

# ------------------------------------------------------------------------------
# Content sums
# ------------------------------------------------------------------------------

METAL_LOGS    := $(METAL_OUT)/logs
METAL_REPORTS := $(METAL_OUT)/reports
METAL_ENV     := FLOW_OUT=$(METAL_OUT) ECO_OUT=$(ECO_OUT) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
METAL_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call metal_sum,STAGE,INPUTS)
define metal_sum
$(METAL_OUT)/$(1).sum: $(filter %.sum,$(2)) FORCE
	@mkdir -p $(METAL_OUT)
	@cat $(2) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ------------------------------------------------------------------------------
# Patched RTL, synthesized
# ------------------------------------------------------------------------------

METAL_RTL := $(METAL_SRC)/rtl/mkr_pkg.sv $(filter-out $(METAL_SRC)/rtl/mkr_pkg.sv,$(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

$(eval $(call metal_sum,synth,$(METAL_OUT)/source.sum tools/synth.tcl $(FUNC_SDC) $(SIGNOFF_SDC)))

$(METAL_OUT)/1_synth.v: $(METAL_OUT)/synth.sum $(METAL_SRC)/design.json
	@mkdir -p $(METAL_LOGS) $(METAL_OUT)/synth
	@echo "metal: synthesis of the patched RTL"
	@set -o pipefail; $(SYNTHESIS_RUN) $(METAL_OUT)/synth $(FUNC_SDC) $(METAL_RTL) 2>&1 \
	    | tee $(METAL_LOGS)/synth.log > /dev/null || { tail -20 $(METAL_LOGS)/synth.log; exit 1; }
	@cp $(METAL_OUT)/synth/mkr.v $@

# ------------------------------------------------------------------------------
# Patch, routing of the changed nets, and the database
# ------------------------------------------------------------------------------

# The changed registers and the proved patches onto the ECO revision's nets
$(eval $(call metal_sum,patches,$(METAL_OUT)/synth.sum $(ECO_OUT)/eco.sum eco/metal/rectify.py))

$(METAL_OUT)/patches.txt: $(METAL_OUT)/patches.sum $(METAL_OUT)/1_synth.v $(ECO_OUT)/6_final.v
	@mkdir -p $(METAL_LOGS)
	@echo "metal: patches"
	@set -o pipefail; python3 eco/metal/rectify.py --old $(ECO_OUT)/6_final.v --new $(METAL_OUT)/1_synth.v \
	    --liberty $(EQUIVALENCE_LIBS) --hold scan_en=0 scan_mode=0 --ignore '^register:spare_' '^port:scan_out' \
	    --out $@.new 2>&1 | tee $(METAL_LOGS)/rectify.log | grep -E "^rectify: (changed|proved|[0-9]+ )" \
	    || { tail -5 $(METAL_LOGS)/rectify.log; exit 1; }
	@mv $@.new $@

# Spares joined on the ECO revision, the changed nets left without wiring
$(eval $(call metal_sum,patch,$(METAL_OUT)/patches.sum $(SETTINGS) eco/metal/patch.tcl eco/metal/scenes.tcl $(ECO_SDC)))

$(METAL_OUT)/patched.def: $(METAL_OUT)/patch.sum $(METAL_OUT)/patches.txt $(ECO_OUT)/6_final.odb
	@echo "metal: patch"
	@set -o pipefail; $(METAL_ENV) METAL_PATCHES=$(METAL_OUT)/patches.txt $(LAYOUT_RUN) eco/metal/patch.tcl 2>&1 \
	    | tee $(METAL_LOGS)/patch.log > /dev/null || { tail -20 $(METAL_LOGS)/patch.log; exit 1; }
	@grep "^patch:" $(METAL_LOGS)/patch.log

$(eval $(call metal_sum,route,$(METAL_OUT)/patch.sum eco/metal/route_nets.tcl eco/metal/splice_def.py \
    eco/metal/def_file.py eco/metal/compare_wires.py))

# The changed nets routed with every other wire held, spliced into the
# patched DEF, and every other wire compared with the ECO revision's
$(METAL_OUT)/6_final.def: $(METAL_OUT)/route.sum $(METAL_OUT)/patched.def
	@echo "metal: routing of the changed nets"
	@set -o pipefail; METAL_DEF=$(METAL_OUT)/patched.def METAL_NETS=$(METAL_OUT)/changed_nets.txt \
	    METAL_ROUTED_DEF=$(METAL_OUT)/routed.def METAL_REPORTS=$(METAL_REPORTS) \
	    $(LAYOUT_RUN) eco/metal/route_nets.tcl 2>&1 | tee $(METAL_LOGS)/route_nets.log > /dev/null \
	    || { tail -20 $(METAL_LOGS)/route_nets.log; exit 1; }
	@grep "^route_nets:" $(METAL_LOGS)/route_nets.log
	@python3 eco/metal/splice_def.py --patched $(METAL_OUT)/patched.def --routed $(METAL_OUT)/routed.def \
	    --nets $(METAL_OUT)/changed_nets.txt --out $@.new
	@python3 eco/metal/compare_wires.py --reference $(ECO_OUT)/6_final.def --result $@.new \
	    --nets $(METAL_OUT)/changed_nets.txt --lef $(METAL_TECH_LEF) > $(METAL_REPORTS)/compare_wires.rpt \
	    || { cat $(METAL_REPORTS)/compare_wires.rpt; rm -f $@.new; exit 1; }
	@grep -E "masks changed|clock nets|PASS|FAIL" $(METAL_REPORTS)/compare_wires.rpt
	@mv $@.new $@

# Database, checks, extraction and timing at the ECO's targets
$(eval $(call metal_sum,finish,$(METAL_OUT)/route.sum $(SETTINGS) eco/metal/finish.tcl eco/metal/scenes.tcl \
    $(LAYOUT_HOOKS)/wiring_check.tcl $(ECO_SDC)))

$(METAL_OUT)/6_final.odb: $(METAL_OUT)/finish.sum $(METAL_OUT)/6_final.def
	@echo "metal: finish"
	@set -o pipefail; $(METAL_ENV) $(LAYOUT_RUN) eco/metal/finish.tcl 2>&1 | tee $(METAL_LOGS)/finish.log > /dev/null \
	    || { tail -20 $(METAL_LOGS)/finish.log; exit 1; }
	@grep "^finish:" $(METAL_LOGS)/finish.log

$(METAL_OUT)/6_final.v $(METAL_OUT)/6_final.spef: $(METAL_OUT)/6_final.odb ;

$(eval $(call metal_sum,gds,$(METAL_OUT)/finish.sum flow/gds.py))

$(METAL_OUT)/6_final.gds: $(METAL_OUT)/gds.sum $(METAL_OUT)/6_final.odb
	@echo "metal: gds"
	@set -o pipefail; $(GDS_RUN) -rd design=mkr -rd def=$(METAL_OUT)/6_final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty='$(GDS_EMPTY)' 2>&1 | tee $(METAL_LOGS)/gds.log > /dev/null \
	    || { tail -20 $(METAL_LOGS)/gds.log; rm -f $@; exit 1; }

# The patch's cells and the wiring of the changed nets
$(METAL_OUT)/pictures/patch.png: $(METAL_OUT)/6_final.def flow/cell_map.py
	@mkdir -p $(@D)
	@python3 flow/cell_map.py --def $(METAL_OUT)/6_final.def --lef $(CELL_MAP_LEFS) \
	    --mark "^($$(paste -sd'|' $(METAL_OUT)/patch_cells.txt))$$" --nets $(METAL_OUT)/changed_nets.txt \
	    --scale 60 --out $@

METAL_VIEW_FILES := $(call view_files,$(METAL_OUT))
$(eval $(call view_rules,$(METAL_OUT),eco/mkr_eco_func.sdc,eco/mkr_eco_shift.sdc,$(METAL_OUT)/finish.sum))
$(METAL_VIEW_FILES): $(METAL_OUT)/6_final.odb

.PHONY: metal metal-views
metal: $(METAL_OUT)/6_final.gds
metal-views: $(METAL_VIEW_FILES)

# ------------------------------------------------------------------------------
# Checks on faulty inputs
# ------------------------------------------------------------------------------

.PHONY: metal-checks-bad metal-patch-bad metal-compare-bad

# No spare group within 2 um of the join point: the patch must stop
metal-patch-bad: $(METAL_OUT)/patches.txt $(ECO_OUT)/6_final.odb
	@mkdir -p $(METAL_OUT)/bad_patch/logs
	@FLOW_OUT=$(METAL_OUT)/bad_patch ECO_OUT=$(ECO_OUT) LAYOUT_HOOKS=$(LAYOUT_HOOKS) METAL_SPARE_SEARCH=2 \
	    METAL_PATCHES=$(METAL_OUT)/patches.txt $(LAYOUT_RUN) eco/metal/patch.tcl \
	    > $(METAL_OUT)/bad_patch/logs/patch.log 2>&1; \
	    status=$$?; \
	    grep -E "no spare group" $(METAL_OUT)/bad_patch/logs/patch.log | head -2; \
	    if [ $$status -ne 0 ] && grep -q "no spare group within" $(METAL_OUT)/bad_patch/logs/patch.log; then \
	        echo "check: the patch stopped with no spare within reach, as it must"; \
	    else \
	        echo "check: the patch did not stop with no spare within reach"; exit 1; \
	    fi

# One clock wire moved by a track: the wire comparison must fail
metal-compare-bad: $(METAL_OUT)/6_final.def
	@python3 tests/cases/eco_metal_moved_wire.py --def $(METAL_OUT)/6_final.def --nets $(METAL_OUT)/changed_nets.txt \
	    --use CLOCK --layer M5 --out $(METAL_OUT)/moved_wire.def
	@python3 eco/metal/compare_wires.py --reference $(ECO_OUT)/6_final.def --result $(METAL_OUT)/moved_wire.def \
	    --nets $(METAL_OUT)/changed_nets.txt --lef $(METAL_TECH_LEF) > $(METAL_REPORTS)/compare_wires_bad.rpt; \
	    status=$$?; \
	    grep -E "clock nets|held nets|^compare_wires: (PASS|FAIL)" $(METAL_REPORTS)/compare_wires_bad.rpt; \
	    if [ $$status -ne 0 ]; then \
	        echo "check: the wire comparison failed on a moved wire, as it must"; \
	    else \
	        echo "check: the wire comparison passed a moved wire"; exit 1; \
	    fi

metal-checks-bad: metal-bench-bad metal-patch-bad metal-compare-bad

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The ECO revision's own checks, held on the metal revision: constraint
# values, frozen macros and flops against the base, hold share, targets and
# scan shift
.PHONY: metal-own-checks metal-frozen-check metal-hold-check metal-targets metal-scan-shift
metal-own-checks: eco-sdc-check metal-frozen-check metal-hold-check metal-targets metal-scan-shift

metal-frozen-check: $(METAL_OUT)/6_final.odb $(FLOW_OUT)/6_final.odb
	@mkdir -p $(METAL_REPORTS)
	$(call eco_check,frozen_base,scripts/check_eco_frozen.tcl,CHECK_DATABASE=$(FLOW_OUT)/6_final.odb \
	    CHECK_TABLE=$(ECO_REPORTS)/frozen_base.txt)
	$(call eco_check,metal_frozen_check,scripts/check_eco_frozen.tcl,CHECK_DATABASE=$(METAL_OUT)/6_final.odb \
	    CHECK_TABLE=$(METAL_REPORTS)/frozen_metal.txt CHECK_REFERENCE=$(ECO_REPORTS)/frozen_base.txt)

metal-hold-check: $(METAL_OUT)/6_final.odb
	$(call eco_check,metal_hold_check,scripts/check_eco_hold.tcl,$(subst $(ECO_OUT)/6_final.odb,$(METAL_OUT)/6_final.odb,$(ECO_HOLD_ENV)))

metal-targets: $(METAL_OUT)/6_final.odb
	@$(SUBMAKE) targets TARGETS_DATABASE=$(METAL_OUT)/6_final.odb TARGETS_REPORTS=$(FLOW_OUT)/reports \
	    TARGETS_RESULT=$(METAL_REPORTS)/targets.rpt

metal-scan-shift: $(METAL_OUT)/6_final.v
	@$(SUBMAKE) scan-shift SCAN_NETLIST=$(METAL_OUT)/6_final.v SCAN_CHAINS=$(FLOW_OUT)/scan_chains.rpt \
	    SCAN_SHIFT_OUT=$(METAL_OUT)/scan_shift
