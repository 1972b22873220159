# ==============================================================================
# equivalence.mk  Placed netlist proved equal to the RTL
# ==============================================================================

FLOW_OUT             ?= build/mkr
EQUIVALENCE_OUT      := $(FLOW_OUT)/equivalence
EQUIVALENCE_JOB      := tools/equivalence_job.yaml
EQUIVALENCE_NETLIST  := tools/equivalence_netlist.tcl
EQUIVALENCE_BAD_EDIT := tests/cases/equivalence_bad_edit.tcl
EQUIVALENCE_THREADS  := 4
EQUIVALENCE_WALL     := 900

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner in the order that tools/synth.tcl reads it, macros last
EQUIVALENCE_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(sort $(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
EQUIVALENCE_MACROS    := fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
EQUIVALENCE_LIBS      := $(EQUIVALENCE_CELL_LIBS) $(foreach macro,$(EQUIVALENCE_MACROS),$(EQUIVALENCE_LIB_DIR)/$(macro).lib)

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# synth.sum changes with the content of the RTL
$(EQUIVALENCE_OUT)/proof/inputs/mkr_ref.v: $(FLOW_OUT)/synth.sum tools/equivalence.mk
	@mkdir -p $(@D)
	@echo "equivalence: reference"
	@if [ $(words $(EQUIVALENCE_CELL_LIBS)) -ne 15 ]; then \
	    echo "equivalence: slow corner libraries missing in $(EQUIVALENCE_LIB_DIR)"; exit 1; \
	fi
	@rm -f $@
	@$(SYNTHESIS) ref --top mkr $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	    --threads $(EQUIVALENCE_THREADS) --findings $(EQUIVALENCE_OUT)/mkr_ref.findings -o $@ $(RTL_FILES) \
	    > $(EQUIVALENCE_OUT)/reference.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_OUT)/reference.log; rm -f $@; exit 1; }
	@grep -E "^(x|z|undriven|full_case|parallel_case|latch|stop) " $(EQUIVALENCE_OUT)/mkr_ref.findings || true

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

$(EQUIVALENCE_OUT)/proof/inputs/mkr.v: $(FLOW_OUT)/detail_place.odb $(EQUIVALENCE_NETLIST)
	@mkdir -p $(@D)
	@echo "equivalence: placed netlist"
	@PLACED_DB=$(FLOW_OUT)/detail_place.odb PLACED_NETLIST=$(EQUIVALENCE_OUT)/mkr_placed.v COMPARED_NETLIST=$@ \
	    $(LAYOUT_RUN) $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_OUT)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_OUT)/netlist.log; rm -f $@; exit 1; }

$(EQUIVALENCE_OUT)/bad/inputs/mkr.v: $(FLOW_OUT)/detail_place.odb $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_BAD_EDIT)
	@mkdir -p $(@D)
	@echo "equivalence: placed netlist with a fault"
	@PLACED_DB=$(FLOW_OUT)/detail_place.odb NETLIST_EDIT=$(EQUIVALENCE_BAD_EDIT) COMPARED_NETLIST=$@ \
	    $(LAYOUT_RUN) $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_OUT)/netlist_bad.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_OUT)/netlist_bad.log; rm -f $@; exit 1; }
	@grep "^equivalence_bad_edit:" $(EQUIVALENCE_OUT)/netlist_bad.log

$(EQUIVALENCE_OUT)/bad/inputs/mkr_ref.v: $(EQUIVALENCE_OUT)/proof/inputs/mkr_ref.v
	@mkdir -p $(@D)
	@cp $< $<.boxes $(@D)

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

# The x findings of the reference decide golden_x
$(EQUIVALENCE_OUT)/proof/job.yaml: $(EQUIVALENCE_JOB) $(EQUIVALENCE_OUT)/proof/inputs/mkr_ref.v \
                                   $(EQUIVALENCE_OUT)/proof/inputs/mkr.v
	@golden_x=free; \
	if grep -qE "^(x|undriven|full_case|parallel_case) " $(EQUIVALENCE_OUT)/mkr_ref.findings; then \
	    golden_x=dont_care; \
	fi; \
	sed -e "s|@LIBERTY@|$$(echo $(EQUIVALENCE_LIBS) | sed 's/ /, /g')|" \
	    -e "s|@HINTS@|$$(realpath $(FLOW_OUT)/synth/stages)|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
	    -e "s|@WALL@|$(EQUIVALENCE_WALL)|" $< > $@

$(EQUIVALENCE_OUT)/bad/job.yaml: $(EQUIVALENCE_OUT)/proof/job.yaml
	@mkdir -p $(@D)
	@cp $< $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A job reruns only when the content of its inputs changes. The result file
# holds the exit code and the verdict line.
# $(call equivalence_run,JOB)
define equivalence_run
$(EQUIVALENCE_OUT)/$(1).sum: $(addprefix $(EQUIVALENCE_OUT)/$(1)/,job.yaml inputs/mkr_ref.v inputs/mkr.v) FORCE
	@cat $$(filter-out FORCE,$$^) $(EQUIVALENCE_OUT)/$(1)/inputs/mkr_ref.v.boxes | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The tool refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved job folder with the inputs one below.
$(EQUIVALENCE_OUT)/$(1).result: $(EQUIVALENCE_OUT)/$(1).sum
	@echo "equivalence: $(1) job"
	@folder=$$$$(realpath $(EQUIVALENCE_OUT)/$(1)) && cd $$$$folder && start=$$$$(date +%s) && \
	    { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$$$?; } && \
	    { echo "exit $$$$status"; echo "seconds $$$$(( $$$$(date +%s) - start ))"; \
	      grep -h "Verdict:" run.log | sed "s/^.*Verdict: /verdict /"; } > result
	@mv $$$$(realpath $(EQUIVALENCE_OUT)/$(1))/result $$@
endef

$(eval $(call equivalence_run,proof))
$(eval $(call equivalence_run,bad))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Only exit 0 passes. Exit 2 (no answer, budget spent) is a failure too.
.PHONY: equivalence-ci equivalence-bad
equivalence-ci: $(EQUIVALENCE_OUT)/proof.result
	@sed -n -e "s/^seconds \(.*\)/equivalence: run time \1 s/p" -e "s/^verdict /equivalence: /p" $<
	@grep -qx "exit 0" $< || { echo "equivalence: the placed netlist is not proved equal to the RTL ($$(head -1 $<))"; exit 1; }

# Passes where the faulty netlist is not proved equal: exit 1 (not
# equivalent) or exit 2 (no answer), the two ways the check fails. A refused
# job or a tool that could not run shows nothing about the check and fails.
equivalence-bad: $(EQUIVALENCE_OUT)/bad.result
	@sed -n -e "s/^seconds \(.*\)/equivalence: run time \1 s/p" -e "s/^verdict /equivalence: /p" $<
	@if grep -qxE "exit (1|2)" $<; then \
	    echo "equivalence: the check failed on the faulty netlist, as it must ($$(head -1 $<))"; \
	else \
	    echo "equivalence: the check did not reject the faulty netlist ($$(head -1 $<))"; exit 1; \
	fi
