# SYNTHESIS
# gatesyn runs tools/synth.tcl with the settings that the Makefile exports.
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# LAYOUT
# laypnr takes OpenROAD's commands. Its own commands stand in the hook file,
# which the flow's common setup sources when LAYOUT_HOOKS names it.
LAYOUT_TOOL := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_RUN = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version

.PHONY: tool-versions

# PRESENCE
# CI fails at once when a tool of the flow is missing.
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tools-present

# SPARE MAPPING
# A metal-only patch is mapped onto the spare cell types, one module a run.
ECO_MAP_SCRIPT := tools/eco_map.tcl
ECO_MAP_RUN = $(SYNTH_TOOL) $(ECO_MAP_SCRIPT)
