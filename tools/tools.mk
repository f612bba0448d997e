# ==============================================================================
# tools.mk : command lines of the team's EDA tools
# ==============================================================================

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,LOG)
define synthesize
$(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }
endef

# The size table needs each cell under the RTL module that it came from. The
# design is still optimised flat, and its cells are then grouped into modules.
# $(call synthesize_grouped,LOG)
define synthesize_grouped
$(SYNTH_TOOL) -e 'set_keep_hierarchy port_input preamble_correlator burst_detector capture_controller port_config' 'source tools/synth.tcl' > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Hooks hold the few steps that need the layout tool's own options.
export LAYOUT_HOOKS := tools/hooks

# $(call layout,SCRIPT,LOG)
define layout
$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -n 40 $(4); exit 1; }
endef

# $(call prove_equal,JOB,LOG)
define prove_equal
$(EQUIV_TOOL) --config $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

tool-versions:
	@$(SYNTH_TOOL) --version | head -n 1
	@$(LAYOUT_TOOL) -version | head -n 1
	@$(SIM_TOOL) --version | head -n 1
	@$(EQUIV_TOOL) --version | head -n 1

.PHONY: tool-versions

include tools/checks_tools.mk
