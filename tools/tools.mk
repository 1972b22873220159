# ==============================================================================
# tools.mk  Tool commands of the flow
# ==============================================================================

SYNTHESIS      := gatesyn
SYNTHESIS_RUN  := $(SYNTHESIS) tools/synth.tcl
LAYOUT         := laypnr
LAYOUT_RUN     := $(LAYOUT) -exit
SIMULATOR      := poppy
# Steps that only the router's own commands can do
LAYOUT_HOOKS   := tools/hooks
EQUIVALENCE    := eqcheck

# Synthesis log lines that summarize a run
SYNTHESIS_SUMMARY := FLOW-040|^(cells|registers|area|worst slack)

# Layout log messages of a constraint that names nothing
LAYOUT_CONSTRAINT_MISSES := STA-036[3-9]|STA-0471|not found|does nothing

TOOL_VERSIONS  := $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE)

.PHONY: tool-versions
tool-versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version; done

.PHONY: tool-check
tool-check:
	@for tool in $(TOOL_VERSIONS); do command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; done
