SYNTHESIS = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl
EQUIVALENCE = sh tools/equivalence.sh
export LAYOUT_HOOKS
