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

source "$root/tools/equiv_run.sh"
equiv_run "$name" vlsu_xpose "'clk'" free 1 1500
