#!/bin/bash
# the two surviving transposer mutants proved equal to the RTL at the unit level, and a control mutant that must fail
set -euo pipefail

out=build/mutant
mkdir -p $out/ref
python3 tools/mutant_proof/make_mutants.py rtl/vlsu_xpose.sv $out/rtl

libs=$(echo 'source flow/settings.tcl; puts [corner_libs $setup_corner]' | tclsh)
gatesyn ref --top vlsu_xpose $(for lib in $libs; do echo --lib $lib; done) -o $out/ref/ref.v --findings $out/ref/ref.findings \
    rtl/vlsu_pkg.sv rtl/vlsu_clock_gate.sv rtl/vlsu_sram_xp.sv rtl/vlsu_xpose.sv > $out/ref/ref.log 2>&1

for name in m0 m15 control; do
    mkdir -p $out/synth/$name
    UNIT_DIR=$out/synth/$name UNIT_SDC=tools/mutant_proof/unit.sdc XPOSE_FILE=$out/rtl/$name/vlsu_xpose.sv \
        gatesyn tools/mutant_proof/synth.tcl > $out/synth/$name/synth.log 2>&1
done

tools/mutant_proof/equiv.sh m0
tools/mutant_proof/equiv.sh m15
if tools/mutant_proof/equiv.sh control; then
    echo "the control mutant was proved equal: the proof set-up is broken"
    exit 1
fi
echo "survivors 0 and 15 are equivalent mutants; the control mutant differs"
