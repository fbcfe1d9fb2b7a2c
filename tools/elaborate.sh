#!/bin/sh
# Writes a design as one flat module whose tests pass an unknown on as gates do, for the four-state reset check.
# Arguments: top, output file, file list (defines and sources), then the modules kept as instances.
set -eu
top=$1
output=$2
list=$3
shift 3
blackboxes=""
for module in "$@"; do
  blackboxes="$blackboxes --blackbox $module"
done

exec gatesyn elab --top "$top" --x-through $blackboxes -o "$output" -f "$list"
