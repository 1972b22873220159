# ==============================================================================
# simulation.mk  Scan shift and four-state reset simulations
# ==============================================================================

FLOW_OUT        ?= build/mkr
SIMULATION_RUN   = $(SIMULATOR) sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps
# Zero-delay runs: the path delays and timing checks of the cell models are off
CELL_OPTIONS    := -nospecify
CELL_MODELS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS    := $(sort $(wildcard macros/*.v))
SIMULATION_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_NETLIST    ?= $(FLOW_OUT)/6_final.v
SCAN_CHAINS     ?= $(FLOW_OUT)/scan_chains.rpt
SCAN_SHIFT_OUT  := $(FLOW_OUT)/scan_shift
SCAN_BAD_EDIT   := tests/cases/scan_shift_bad_edit.py

# The result file holds the exit codes of the trace and the simulation, the
# run time and the verdict of the testbench.
# $(call scan_shift_run,NAME,EDIT)
define scan_shift_run
	@rm -rf $(SCAN_SHIFT_OUT)/$(1) && mkdir -p $(SCAN_SHIFT_OUT)/$(1)
	@echo "scan shift: $(SCAN_NETLIST)$(if $(2), edited by $(2))"
	@start=$$(date +%s); \
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains "$(SCAN_CHAINS)" --cells $(CELL_MODELS) \
	    --macros $(MACRO_MODELS) $(if $(2),--edit $(2)) --out $(SCAN_SHIFT_OUT)/$(1) \
	    > $(SCAN_SHIFT_OUT)/$(1)/trace.log 2>&1; \
	trace=$$?; \
	grep -E "^scan_shift" $(SCAN_SHIFT_OUT)/$(1)/trace.log | grep -v "flops traced"; \
	if [ -s $(SCAN_SHIFT_OUT)/$(1)/shift.f ]; then \
	    $(SIMULATION_RUN) $(CELL_OPTIONS) -f $(SCAN_SHIFT_OUT)/$(1)/shift.f scripts/scan_shift_tb.sv \
	        --top scan_shift_tb > $(SCAN_SHIFT_OUT)/$(1)/simulation.log 2>&1; \
	    simulation=$$?; \
	    grep "^scan_shift:" $(SCAN_SHIFT_OUT)/$(1)/simulation.log; \
	else \
	    simulation=none; tail -5 $(SCAN_SHIFT_OUT)/$(1)/trace.log; \
	fi; \
	{ echo "trace $$trace"; echo "simulation $$simulation"; echo "seconds $$(( $$(date +%s) - start ))"; \
	  if grep -qx "scan_shift: PASS" $(SCAN_SHIFT_OUT)/$(1)/simulation.log 2>/dev/null; then \
	      echo "verdict PASS"; else echo "verdict FAIL"; fi; } > $(SCAN_SHIFT_OUT)/$(1)/result
	@sed -n "s/^seconds \(.*\)/scan shift: run time \1 s/p" $(SCAN_SHIFT_OUT)/$(1)/result
endef

.PHONY: scan-shift scan-shift-bad
scan-shift: $(SCAN_NETLIST)
	$(call scan_shift_run,good,)
	@if grep -qx "trace 0" $(SCAN_SHIFT_OUT)/good/result && grep -qx "simulation 0" $(SCAN_SHIFT_OUT)/good/result \
	    && grep -qx "verdict PASS" $(SCAN_SHIFT_OUT)/good/result; then \
	    echo "scan shift: PASS"; \
	else \
	    echo "scan shift: FAIL ($$(paste -sd ' ' $(SCAN_SHIFT_OUT)/good/result))"; exit 1; \
	fi

# Passes only where the simulation ran to its end and failed chain 3, the
# chain that the edit breaks
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_BAD_EDIT)
	$(call scan_shift_run,bad,$(SCAN_BAD_EDIT))
	@if grep -qE "^scan_shift: [0-9]+ passed, [1-9][0-9]* failed$$" $(SCAN_SHIFT_OUT)/bad/simulation.log 2>/dev/null \
	    && grep -qE "^scan_shift: +3 .* FAIL$$" $(SCAN_SHIFT_OUT)/bad/simulation.log; then \
	    echo "scan shift: the check failed on the edited netlist, as it must"; \
	else \
	    echo "scan shift: the check did not fail chain 3 of the edited netlist ($$(paste -sd ' ' $(SCAN_SHIFT_OUT)/bad/result))"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

XPROP_OUT       := $(FLOW_OUT)/xprop
XPROP_BAD_PATCH := tests/cases/xprop_bad_reset.patch
XPROP_CELLS      = $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)

# Every register and memory starts unknown, since the simulator runs in four
# states and no option sets a start value.
# $(call xprop_run,NAME,RTL_ROOT)
define xprop_run
	@mkdir -p $(XPROP_OUT)/$(1) && rm -f $(XPROP_OUT)/$(1)/simulation.log
	@if [ -z "$(XPROP_CELLS)" ]; then echo "xprop: no clock gate model in $(CELL_MODELS)"; exit 1; fi
	@printf "%s\n" $(addprefix $(2),$(SIMULATION_RTL)) $(MACRO_MODELS) $(XPROP_CELLS) scripts/xprop_tb.sv \
	    > $(XPROP_OUT)/$(1)/files.f
	@start=$$(date +%s); \
	$(SIMULATION_RUN) $(CELL_OPTIONS) -f $(XPROP_OUT)/$(1)/files.f --top xprop_tb \
	    > $(XPROP_OUT)/$(1)/simulation.log 2>&1; \
	status=$$?; \
	grep "^xprop:" $(XPROP_OUT)/$(1)/simulation.log | grep -v " segment "; \
	[ $$status -eq 0 ] || grep -iE "error|fatal" $(XPROP_OUT)/$(1)/simulation.log | grep -v "^xprop:" | head -5; \
	{ echo "simulation $$status"; echo "seconds $$(( $$(date +%s) - start ))"; } > $(XPROP_OUT)/$(1)/result
	@sed -n "s/^seconds \(.*\)/xprop: run time \1 s/p" $(XPROP_OUT)/$(1)/result
endef

.PHONY: xprop xprop-bad
xprop: $(SIMULATION_RTL) $(MACRO_MODELS) scripts/xprop_tb.sv
	$(call xprop_run,good,)
	@if grep -qx "simulation 0" $(XPROP_OUT)/good/result && grep -qx "xprop: PASS" $(XPROP_OUT)/good/simulation.log; then \
	    echo "xprop: no control output unknown after reset"; \
	else \
	    echo "xprop: FAIL ($$(head -1 $(XPROP_OUT)/good/result))"; exit 1; \
	fi

# The RTL is copied and patched, so that a patch that no longer applies stops
# the target instead of passing it
$(XPROP_OUT)/bad/rtl.done: $(SIMULATION_RTL) $(XPROP_BAD_PATCH)
	@rm -rf $(XPROP_OUT)/bad && mkdir -p $(XPROP_OUT)/bad
	@cp --parents $(SIMULATION_RTL) $(XPROP_OUT)/bad/
	@patch -s -p1 -d $(XPROP_OUT)/bad --no-backup-if-mismatch < $(XPROP_BAD_PATCH)
	@touch $@

# Passes only where the simulation ran to its end and found an unknown output
xprop-bad: $(XPROP_OUT)/bad/rtl.done $(MACRO_MODELS) scripts/xprop_tb.sv
	$(call xprop_run,bad,$(XPROP_OUT)/bad/)
	@if grep -qE "^xprop: [0-9]+ output samples, [1-9][0-9]* unknown" $(XPROP_OUT)/bad/simulation.log; then \
	    echo "xprop: the check failed on the RTL without the reset, as it must"; \
	else \
	    echo "xprop: the check did not fail on the RTL without the reset ($$(head -1 $(XPROP_OUT)/bad/result))"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Fabric reset of the fetch engine
# ------------------------------------------------------------------------------

FETCH_RESET_OUT     := $(FLOW_OUT)/fetch_reset
FETCH_RESET_FETCH   ?= rtl/mkr_fetch.sv
FETCH_RESET_RTL     := rtl/mkr_async_fifo.sv rtl/mkr_clock_gate.sv rtl/mkr_reset_sync.sv rtl/mkr_sync.sv
FETCH_RESET_DELAY   := tests/cases/fetch_reset_pointer_delay.patch
FETCH_RESET_EDIT    := tests/cases/fetch_reset_raw_term.sed
FETCH_RESET_TB      := scripts/fetch_reset_tb.sv
FETCH_RESET_SECONDS ?= 120
FETCH_RESET_CELLS    = $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)
FETCH_RESET_SUMMARY := ^fetch_reset: [0-9]+ resets at [0-9]+ offsets from [0-9]+ to [0-9]+ ps, [0-9]+ beats popped,
FETCH_RESET_LINES   := ^fetch_reset: (PASS|lost flag within [0-9]+ core cycles of an assertion, RUN again within [0-9]+ core cycles of a release)$$

# The fetch engine runs alone, with a copy of the FIFO whose pointer flops take
# the write enable 20 ps after the entry clock gates. The cell models stay
# without delays. FETCH_RESET_FETCH names another copy of the fetch engine.
# $(call fetch_reset_run,NAME,EDIT)
define fetch_reset_run
	@rm -rf $(FETCH_RESET_OUT)/$(1) && mkdir -p $(FETCH_RESET_OUT)/$(1)/rtl
	@if [ -z "$(FETCH_RESET_CELLS)" ]; then echo "fetch reset: no clock gate model in $(CELL_MODELS)"; exit 1; fi
	@echo "fetch reset: $(FETCH_RESET_FETCH)$(if $(2), edited by $(2))"
	@cp $(FETCH_RESET_FETCH) $(FETCH_RESET_OUT)/$(1)/rtl/mkr_fetch.sv
	@cp $(FETCH_RESET_RTL) $(FETCH_RESET_OUT)/$(1)/rtl/
	@patch -s -p1 -d $(FETCH_RESET_OUT)/$(1) --no-backup-if-mismatch < $(FETCH_RESET_DELAY)
	$(if $(2),@sed -f $(2) $(FETCH_RESET_OUT)/$(1)/rtl/mkr_fetch.sv > $(FETCH_RESET_OUT)/$(1)/mkr_fetch_edited.sv; \
	    if cmp -s $(FETCH_RESET_OUT)/$(1)/rtl/mkr_fetch.sv $(FETCH_RESET_OUT)/$(1)/mkr_fetch_edited.sv; then \
	        echo "fetch reset: $(2) changed no line"; exit 1; fi; \
	    mv $(FETCH_RESET_OUT)/$(1)/mkr_fetch_edited.sv $(FETCH_RESET_OUT)/$(1)/rtl/mkr_fetch.sv)
	@printf "%s\n" $(addprefix $(FETCH_RESET_OUT)/$(1)/,rtl/mkr_fetch.sv $(FETCH_RESET_RTL)) $(FETCH_RESET_CELLS) \
	    $(FETCH_RESET_TB) > $(FETCH_RESET_OUT)/$(1)/files.f
	@start=$$(date +%s); \
	timeout $(FETCH_RESET_SECONDS) $(SIMULATION_RUN) $(CELL_OPTIONS) -f $(FETCH_RESET_OUT)/$(1)/files.f --top fetch_reset_tb \
	    > $(FETCH_RESET_OUT)/$(1)/simulation.log 2>&1; \
	status=$$?; \
	grep "^fetch_reset: FAIL at" $(FETCH_RESET_OUT)/$(1)/simulation.log | head -4; \
	grep "^fetch_reset:" $(FETCH_RESET_OUT)/$(1)/simulation.log | grep -v "^fetch_reset: FAIL at"; \
	grep -qE "$(FETCH_RESET_SUMMARY)" $(FETCH_RESET_OUT)/$(1)/simulation.log \
	    || grep -iE "error|fatal|not found|no such file" $(FETCH_RESET_OUT)/$(1)/simulation.log | grep -v "^fetch_reset:" | head -5; \
	{ echo "simulation $$status"; echo "seconds $$(( $$(date +%s) - start ))"; } > $(FETCH_RESET_OUT)/$(1)/result
	@sed -n "s/^seconds \(.*\)/fetch reset: run time \1 s/p" $(FETCH_RESET_OUT)/$(1)/result
endef

# Passes only on exit 0, the pass line, a summary with no failure, and no
# other line of the testbench
.PHONY: fetch-reset fetch-reset-bad
fetch-reset: $(FETCH_RESET_FETCH) $(FETCH_RESET_RTL) $(FETCH_RESET_DELAY) $(FETCH_RESET_TB)
	$(call fetch_reset_run,good,)
	@log=$(FETCH_RESET_OUT)/good/simulation.log; \
	if grep -qx "simulation 0" $(FETCH_RESET_OUT)/good/result && grep -qx "fetch_reset: PASS" $$log \
	    && grep -qE "$(FETCH_RESET_SUMMARY) 0 stale, 0 exposed unwritten, 0 failures$$" $$log \
	    && ! grep "^fetch_reset:" $$log | grep -vE "$(FETCH_RESET_SUMMARY) 0 stale" | grep -qvE "$(FETCH_RESET_LINES)"; then \
	    echo "fetch reset: no stale beat popped after a fabric reset at any offset"; \
	else \
	    echo "fetch reset: FAIL ($$(head -1 $(FETCH_RESET_OUT)/good/result))"; exit 1; \
	fi

# Passes only where the simulation ran to its summary and popped stale beats
# with the raw reset term put back into the response write enable
fetch-reset-bad: $(FETCH_RESET_FETCH) $(FETCH_RESET_RTL) $(FETCH_RESET_DELAY) $(FETCH_RESET_EDIT) $(FETCH_RESET_TB)
	$(call fetch_reset_run,bad,$(FETCH_RESET_EDIT))
	@if grep -qx "simulation 1" $(FETCH_RESET_OUT)/bad/result \
	    && grep -qE "$(FETCH_RESET_SUMMARY) [1-9][0-9]* stale," $(FETCH_RESET_OUT)/bad/simulation.log; then \
	    echo "fetch reset: the check failed with the raw reset term in the write enable, as it must"; \
	else \
	    echo "fetch reset: the check did not fail with the raw reset term in the write enable ($$(head -1 $(FETCH_RESET_OUT)/bad/result))"; \
	    exit 1; \
	fi
