#!/bin/bash
# usage: equiv.sh NAME, from the project's root: netlist build/mutant/synth/NAME against the original RTL
set -euo pipefail

name=$1
root=$(pwd)
slow_libs=$(echo 'source flow/settings.tcl; puts [corner_libs $setup_corner]' | tclsh)
work=$(realpath -m build/mutant/eq/$name)
rm -rf "$work"
mkdir -p "$work/in"
cp build/mutant/ref/ref.v build/mutant/ref/ref.v.boxes "$work/in/"
cp build/mutant/synth/$name/vlsu_xpose.v "$work/in/net.v"
cp -r build/mutant/synth/$name/stages "$work/in/stages"
cd "$work"

lib_list=$(for lib in $slow_libs; do printf "'%s', " "$lib"; done)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'vlsu_xpose'
verilog_design2_top: 'vlsu_xpose'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 1
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log || tail -5 run.log
echo "eqcheck $name: exit $status after $(( $(date +%s) - start )) s, in $work"
exit $status
