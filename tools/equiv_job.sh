#!/bin/bash
# usage: equiv_job.sh NETLIST FOLDER, from the project's root, with the settings of the Makefile in the environment
set -euo pipefail

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}

netlist=$(realpath "$1")
root=$(pwd)
slow_libs=$(echo 'source flow/settings.tcl; puts [corner_libs $setup_corner]' | tclsh)

# eqcheck refuses paths through a symbolic link and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference without the scan outputs, which the RTL ties low
libs=()
for lib in $slow_libs; do
    libs+=(--lib "$lib")
done
sources=()
for file in $RTL_FILES; do
    sources+=("$root/$file")
done
$SYNTH ref --top "$DESIGN_TOP" "${libs[@]}" -G "LANES=$LANES" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 || { cat ref.log; exit 1; }

# netlist with scan_out turned into a wire
python3 - "$netlist" in/net.v <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,\s*", "", text[:header_end], count=1)
body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[header_end:], count=1)
open(sys.argv[2], "w").write(header + body)
EOF

cp -r "$root/$SYNTH_DIR/stages" in/stages

# an x of the RTL may take either value, as in the sign-off rtl check
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
fi

source "$root/tools/equiv_run.sh"
equiv_run "$DESIGN_TOP" "$DESIGN_TOP" "'clk', 'hclk'" "$golden_x" "$THREADS" "$EQUIV_WALL_S" 'control_rule: off'
