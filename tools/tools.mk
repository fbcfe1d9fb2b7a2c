SYNTHESIS = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
EQUIVALENCE = sh tools/equivalence.sh
