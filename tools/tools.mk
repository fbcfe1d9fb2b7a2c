SYNTHESIS = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl
EQUIVALENCE = sh tools/equivalence.sh
export LAYOUT_HOOKS

# the team's tools that the flow, the checks and the simulations call
TEAM_TOOLS = gatesyn laypnr eqcheck poppy
.PHONY: check-tools
check-tools:
	@for tool in $(TEAM_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
SYNTHESIS_PART = gatesyn tools/synth_part.tcl
