#!/bin/sh
# Runs a testbench from a file list in the simulator, four-state, with the cells' specify blocks off.
# Arguments: file list, top module. Environment: THREADS, SEED.
set -eu

exec poppy sim -nospecify --threads "${THREADS:-1}" --seed "${SEED:-1}" -f "$1" --top "$2"
