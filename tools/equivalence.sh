#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck in two jobs: the RTL against the synthesized
# netlist, guided by the synthesis stages, then that netlist against the layout's register by register.
# scan_en is held at 0 and the scan outputs are taken off every side.
# Arguments: layout netlist, synthesized netlist, stages folder of the synthesis, work folder.
# Environment: TOP, RTL_FILES, PLATFORM_DIR, FLOW_VT, THREADS, EQUIVALENCE_BUDGET_S.
set -eu

layout=$1
synthesized=$2
stages=$3
work=$4

# eqcheck refuses paths through a symbolic link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log
mkdir -p "$work/in"

libraries=""
for vt in $FLOW_VT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    for file in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      libraries="$libraries $file"
    done
  done
done
libraries="$libraries $PLATFORM_DIR/lib/NLDM/fakeram7_128x64.lib"

library_flags=""
library_list=""
for file in $libraries; do
  library_flags="$library_flags --lib $file"
  library_list="$library_list${library_list:+, }'$file'"
done

define_flags=""
for define in ${RTL_DEFINES:-}; do
  define_flags="$define_flags -D $define"
done

# shellcheck disable=SC2086
gatesyn ref --top "$TOP" $library_flags $define_flags --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES

# an x that the RTL leaves (a read past the end of an array, say) may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
  echo "the reference has x, so the RTL's x is taken as a don't-care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"
fi

# the scan outputs become inner wires of each copy
for pair in "$synthesized:synthesized" "$layout:layout"; do
  python3 - "${pair%%:*}" "$work/in/${pair##*:}.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^\s*output\s*\[7:0\]\s*scan_out\s*;", " wire [7:0] scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
done

cp -r "$stages" "$work/in/stages"

cat > "$work/synthesis.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synthesized.v', 'in/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$library_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1800}
report_json: 'synthesis.json'
log_file: 'synthesis.log'
EOF

cat > "$work/layout.yaml" <<EOF
input_paths:
  - ['in/synthesized.v']
  - ['in/layout.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$library_list]
mode: strict
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_*']
threads: $THREADS
budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1800}
report_json: 'layout.json'
log_file: 'layout.log'
EOF

cd "$work"
echo "RTL against the synthesized netlist"
eqcheck --config synthesis.yaml
echo "synthesized netlist against the layout"
eqcheck --config layout.yaml
