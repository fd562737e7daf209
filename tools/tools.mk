# tool commands and the recipes that name them

SYNTH := gatesyn
LAYOUT := laypnr -exit -no_init -no_splash -threads $(THREADS)
EQUIV := eqcheck
SIM := poppy

SYNTH_EFFORT ?= medium
export SYNTH_EFFORT

# hooks that give the layout tool's own options to the flow's scripts
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks
ROUTE_TIME_LIMIT ?= 2400
export ROUTE_TIME_LIMIT

# synthesis, settings in the environment
define synthesize
rm -rf $(SYNTH_DIR)/stages
mkdir -p $(SYNTH_DIR)
$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { grep -A3 '^ERROR' $(SYNTH_DIR)/synth.log; exit 1; }
grep -E '^Note: \[(FLOW-04[0-2]|PROOF-001)\]' $(SYNTH_DIR)/synth.log
endef

# one layout script: $(call layout,LOG,SCRIPT[,NAME=VALUE ..])
layout = mkdir -p $(BUILD)/logs && $(3) $(LAYOUT) -log $(BUILD)/logs/$(1).log $(2) > /dev/null

# a stage log in which a constraint matched no object fails the stage
unmatched = ! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/logs/$(1).log

# equivalence of a netlist with the RTL: $(call equivalence,NETLIST,FOLDER)
define equivalence
SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv_job.sh $(1) $(2)
endef

# every run of the testbench that the design's description lists
define simulate
python3 scripts/bench.py design.json runs | while read -r words; do \
    echo "bench: $$words"; \
    $(SIM) sim $(BENCH_FILES) --top $(BENCH_TOP) --seed 1 $$words || exit 1; \
done
endef

# one testbench run at a lane count of its own: $(call simulate_lanes,LANES,PLUSARGS)
simulate_lanes = $(SIM) sim $(BENCH_FILES) tests/bench_lanes_override.sv --top $(BENCH_TOP) --top bench_lanes_override --seed 1 -G LANES=$(1) +define+BENCH_LANES=$(1) $(2)
