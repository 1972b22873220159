# ==============================================================================
# flow.mk  Layout flow targets of the key resolver
# ==============================================================================

SHELL       := /bin/bash
FLOW_OUT    ?= build/mkr
RTL_FILES   ?= rtl/mkr_pkg.sv $(filter-out rtl/mkr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC    := constraints/mkr_func.sdc
SHIFT_SDC   := constraints/mkr_shift.sdc
SIGNOFF_SDC  := /opt/signoff/sdc.tcl
SETTINGS    := flow/settings.tcl
FLOW_LOGS   := $(FLOW_OUT)/logs

LAYOUT_ENV  := FLOW_OUT=$(FLOW_OUT) NETLIST=$(FLOW_OUT)/1_synth.v LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# ------------------------------------------------------------------------------
# Content sums
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates. Its
# sum file is rewritten only when the sum differs, and the sum of the stage
# before it is one of its inputs, so a change reaches every later stage.
# $(call stage_sum,STAGE,INPUTS)
define stage_sum
$(FLOW_OUT)/$(1).sum: $(filter %.sum,$(2)) FORCE
	@mkdir -p $(FLOW_OUT)
	@cat $(2) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call layout_stage,STAGE,PREVIOUS,INPUTS)
define layout_stage
$(call stage_sum,$(1),$(FLOW_OUT)/$(2).sum $(SETTINGS) flow/$(1).tcl $(3))

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).sum $(FLOW_OUT)/$(2).sum $(if $(filter synth,$(2)),$(FLOW_OUT)/1_synth.v,$(FLOW_OUT)/$(2).odb)
	@mkdir -p $(FLOW_LOGS)
	@echo "layout: $(1)"
	@set -o pipefail; $(LAYOUT_ENV) $(LAYOUT_RUN) flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log > /dev/null \
	    || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(FLOW_OUT)/$(1).odb
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(eval $(call stage_sum,synth,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(SIGNOFF_SDC)))

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.sum
	@mkdir -p $(FLOW_LOGS) $(FLOW_OUT)/synth
	@echo "synthesis"
	@set -o pipefail; $(SYNTHESIS_RUN) $(FLOW_OUT)/synth $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(FLOW_LOGS)/synth.log > /dev/null \
	    || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@cp $(FLOW_OUT)/synth/mkr.v $@
	@grep -E "$(SYNTHESIS_SUMMARY)" $(FLOW_LOGS)/synth.log

.PHONY: synth
synth: $(FLOW_OUT)/1_synth.v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

$(eval $(call layout_stage,floorplan,synth,))
$(eval $(call layout_stage,macros,floorplan,))
$(eval $(call layout_stage,pins,macros,))
$(eval $(call layout_stage,taps,pins,))
$(eval $(call layout_stage,pdn,taps,))
$(eval $(call layout_stage,scan_swap,pdn,flow/netlist.tcl))
$(eval $(call layout_stage,place,scan_swap,$(FUNC_SDC) $(SIGNOFF_SDC)))
$(eval $(call layout_stage,spares,place,))
$(eval $(call layout_stage,scan_stitch,spares,flow/netlist.tcl))
$(eval $(call layout_stage,detail_place,scan_stitch,$(FUNC_SDC) $(SIGNOFF_SDC)))
$(eval $(call layout_stage,cts,detail_place,$(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC)))
$(eval $(call layout_stage,global_route,cts,$(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC)))
$(eval $(call layout_stage,route,global_route,$(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC) $(LAYOUT_HOOKS)/routed_repair.tcl))
$(eval $(call layout_stage,electrical,route,$(FUNC_SDC) $(SIGNOFF_SDC) $(LAYOUT_HOOKS)/routed_setup.tcl))
$(eval $(call layout_stage,finish,electrical,$(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC) $(LAYOUT_HOOKS)/wiring_check.tcl))

# The finish stage writes the hand-off views beside its database
$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/finish.odb ;

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# One run a corner, since a model written with several corners loaded takes
# delays from the wrong one, and one run a mode for the timing reports
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

# $(call view_files,OUT)
view_files = $(foreach corner,$(VIEW_CORNERS),$(1)/views/mkr_$(corner).lib) $(1)/views/mkr.lef \
             $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/views/timing_$(mode)_$(corner).rpt)) \
             $(foreach mode,$(VIEW_MODES),$(1)/views/mkr_$(mode).sdc)

# $(call view_rules,OUT,FUNC_SDC,SHIFT_SDC,LAYOUT_SUM)
define view_rules
$(1)/views.sum: $(4) $(SETTINGS) flow/views.tcl $(2) $(3) $(SIGNOFF_SDC) FORCE
	@mkdir -p $(1)
	@cat $(4) $(SETTINGS) flow/views.tcl $(2) $(3) $(SIGNOFF_SDC) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/views/mkr_%.lib: $(1)/views.sum
	@mkdir -p $(1)/logs
	@echo "views: $(1), model at $$*"
	@set -o pipefail; FLOW_OUT=$(1) VIEW_CORNER=$$* VIEW_SDC=$(2) $(LAYOUT_RUN) flow/views.tcl 2>&1 \
	    | tee $(1)/logs/views_$$*.log > /dev/null || { tail -20 $(1)/logs/views_$$*.log; exit 1; }
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }

$(1)/views/mkr.lef: $(1)/views/mkr_typ.lib
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }

$(1)/views/timing_func_%.rpt: $(1)/views.sum
	@mkdir -p $(1)/logs
	@echo "views: $(1), func timing at $$*"
	@set -o pipefail; FLOW_OUT=$(1) VIEW_CORNER=$$* VIEW_MODE=func VIEW_SDC=$(2) $(LAYOUT_RUN) flow/views.tcl 2>&1 \
	    | tee $(1)/logs/views_func_$$*.log > /dev/null || { tail -20 $(1)/logs/views_func_$$*.log; exit 1; }
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }

$(1)/views/timing_shift_%.rpt: $(1)/views.sum
	@mkdir -p $(1)/logs
	@echo "views: $(1), shift timing at $$*"
	@set -o pipefail; FLOW_OUT=$(1) VIEW_CORNER=$$* VIEW_MODE=shift VIEW_SDC=$(3) $(LAYOUT_RUN) flow/views.tcl 2>&1 \
	    | tee $(1)/logs/views_shift_$$*.log > /dev/null || { tail -20 $(1)/logs/views_shift_$$*.log; exit 1; }
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }

$(1)/views/mkr_%.sdc: $(1)/views/timing_%_slow.rpt
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }
endef

VIEW_FILES := $(call view_files,$(FLOW_OUT))
$(eval $(call view_rules,$(FLOW_OUT),$(FUNC_SDC),$(SHIFT_SDC),$(FLOW_OUT)/finish.sum))

# The rules read the database and parasitics that the finish stage writes
$(VIEW_FILES): $(FLOW_OUT)/finish.odb

.PHONY: views
views: $(VIEW_FILES)

# ------------------------------------------------------------------------------
# GDS and pictures
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_MASTERS := fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The SRAMs have no layout in the PDK, so they stay empty cells
GDS_EMPTY    := fake.*
GDS_RUN      := klayout -zz -r flow/gds.py
PICTURE_RUN  := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(eval $(call stage_sum,gds,$(FLOW_OUT)/finish.sum flow/gds.py))

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/gds.sum $(FLOW_OUT)/finish.odb
	@echo "layout: gds"
	@set -o pipefail; $(GDS_RUN) -rd design=mkr -rd def=$(FLOW_OUT)/6_final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty='$(GDS_EMPTY)' 2>&1 | tee $(FLOW_LOGS)/gds.log > /dev/null \
	    || { tail -20 $(FLOW_LOGS)/gds.log; rm -f $@; exit 1; }

$(eval $(call stage_sum,picture,$(FLOW_OUT)/finish.sum $(SETTINGS) flow/picture.tcl))

$(FLOW_OUT)/pictures/layout.png: $(FLOW_OUT)/picture.sum $(FLOW_OUT)/finish.odb
	@echo "picture: layout"
	@rm -f $@
	@$(LAYOUT_ENV) PICTURE=layout $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture_layout.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/picture_layout.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

$(eval $(call stage_sum,picture_placement,$(FLOW_OUT)/detail_place.sum $(SETTINGS) flow/picture.tcl))

$(FLOW_OUT)/pictures/placement.png: $(FLOW_OUT)/picture_placement.sum $(FLOW_OUT)/detail_place.odb
	@echo "picture: placement"
	@rm -f $@
	@$(LAYOUT_ENV) PICTURE=placement $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture_placement.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/picture_placement.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

# Track use by gcell and the overflow markers of the global route stage, with
# the macros of the placement
$(FLOW_OUT)/pictures/congestion.png: $(FLOW_OUT)/global_route.odb flow/congestion_map.py
	@mkdir -p $(@D)
	@rm -f $@
	@python3 flow/congestion_map.py $(FLOW_OUT)/reports/global_route_gcells.rpt \
	    $(FLOW_OUT)/reports/global_route_segments.txt $(FLOW_OUT)/reports/global_route_congestion.rpt \
	    $(FLOW_OUT)/3_place.def $@

# Spare groups marked on the placement
CELL_MAP_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

$(FLOW_OUT)/pictures/spares.png: $(FLOW_OUT)/detail_place.odb flow/cell_map.py
	@mkdir -p $(@D)
	@python3 flow/cell_map.py --def $(FLOW_OUT)/3_place.def --lef $(CELL_MAP_LEFS) --mark '^spare_' --out $@

.PHONY: gds layout picture picture-placement picture-congestion
gds layout: $(FLOW_OUT)/6_final.gds
picture: $(FLOW_OUT)/pictures/layout.png
picture-placement: $(FLOW_OUT)/pictures/placement.png
picture-congestion: $(FLOW_OUT)/pictures/congestion.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: flow-ci floorplan-check floorplan-check-bad constraint-check
flow-ci: constraint-check floorplan-check

constraint-check: $(FLOW_OUT)/detail_place.odb
	@mkdir -p $(FLOW_LOGS)
	@for mode in func shift; do \
	    echo "check: constraints, macros and supplies in $$mode"; \
	    $(LAYOUT_ENV) CHECK_MODE=$$mode $(LAYOUT_RUN) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_$$mode.log 2>&1; \
	    status=$$?; \
	    grep -E "^ci_checks:" $(FLOW_LOGS)/ci_$$mode.log; \
	    if grep -E "$(LAYOUT_CONSTRAINT_MISSES)" $(FLOW_LOGS)/ci_$$mode.log; then \
	        echo "check: a constraint in $$mode matches nothing"; exit 1; \
	    fi; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# PASS, or OPEN with each miss listed in signoff/pending (scripts/pending.tcl)
floorplan-check: $(FLOW_OUT)/detail_place.odb
	@$(LAYOUT_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan_check.log \
	    | grep -E "^(check_floorplan|pending):"; \
	    grep -qE "^check_floorplan: (PASS|OPEN)" $(FLOW_LOGS)/floorplan_check.log

# The check on a layout with known faults; this target passes only if it fails
floorplan-check-bad: $(FLOW_OUT)/detail_place.odb
	@$(LAYOUT_ENV) CHECK_EDIT=tests/cases/floorplan_bad_edit.tcl $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(FLOW_LOGS)/floorplan_check_bad.log | grep -E "^(check_floorplan|pending):" | head -20
	@if grep -qE "^check_floorplan: (PASS|OPEN)" $(FLOW_LOGS)/floorplan_check_bad.log; then \
	    echo "check: the floorplan check passed a faulty layout"; exit 1; \
	else \
	    echo "check: the floorplan check failed on the faulty layout, as it must"; \
	fi

# The check on the real layout against faulty pending lists, each of which
# must fail it: a list without the utilization row, a list with a row under
# which nothing fails, and a list with a line that is not a key and a reason
PENDING_BAD_CASES := $(sort $(wildcard tests/cases/pending_bad_*))
.PHONY: floorplan-check-pending-bad
floorplan-check-pending-bad: $(FLOW_OUT)/detail_place.odb
	@test -n "$(PENDING_BAD_CASES)" || { echo "check: no faulty pending lists in tests/cases"; exit 1; }
	@for list in $(PENDING_BAD_CASES); do \
	    log=$(FLOW_LOGS)/floorplan_check_$$(basename $$list).log; \
	    $(LAYOUT_ENV) PENDING_FILE=$$list $(LAYOUT_RUN) scripts/check_floorplan.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(check_floorplan|pending): FAIL" $$log | head -5; \
	    if [ $$status -eq 0 ] || grep -qE "^check_floorplan: (PASS|OPEN)" $$log; then \
	        echo "check: the floorplan check passed with $$list"; exit 1; \
	    fi; \
	    echo "check: the floorplan check failed with $$list, as it must"; \
	done

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_OUT)
