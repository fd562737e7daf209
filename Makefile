SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := vlsu
LANES ?= 2
THREADS ?= 4

BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps

RTL_FILES := rtl/vlsu_pkg.sv $(filter-out rtl/vlsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/vlsu_func.sdc
SHIFT_SDC := constraints/vlsu_shift.sdc
SETTINGS := flow/settings.tcl
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# seen by synthesis and by every layout script
export DESIGN_TOP := $(DESIGN)
export BUILD_DIR := $(CURDIR)/$(BUILD)
export SYNTH_DIR
export NETLIST
export FUNC_SDC
export RTL_FILES
export LANES
export THREADS

# equivalence may take this long before it gives up
EQUIV_WALL_S ?= 3600
export EQUIV_WALL_S

include tools/tools.mk
-include tools/xcheck.mk
include scripts/layout_reports.mk
include tests/floorplan.mk
include eco/kit_update/kit_update.mk

.PHONY: all synth floorplan pdn place equiv early check-floorplan model bench ci clean FORCE

all: place

# A stage is redone when the sum over its inputs changes, not their dates: each stamp below is rewritten
# only when the contents of its files or its settings differ from the last run.
$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ LANES=$(LANES) EFFORT=$(SYNTH_EFFORT) -- \
	    $(RTL_FILES) $(FUNC_SDC) $(SETTINGS) tools/synth.tcl

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@scripts/stamp.sh $@ -- $(NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) \
	    flow/floorplan.tcl $(wildcard flow/scan_*.tcl)

$(STAMPS)/pdn: $(BUILD)/1_floorplan.odb FORCE
	@scripts/stamp.sh $@ -- $(BUILD)/1_floorplan.odb $(SETTINGS) flow/pdn.tcl

$(STAMPS)/place: $(BUILD)/2_pdn.odb FORCE
	@scripts/stamp.sh $@ -- $(BUILD)/2_pdn.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) \
	    flow/place.tcl $(wildcard flow/scan_*.tcl)

$(STAMPS)/equiv: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ -- $(BUILD)/3_place.odb $(NETLIST) $(RTL_FILES) tools/equiv_job.sh

# synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	$(synthesize)
	python3 scripts/cell_counts.py $@ | tee $(SYNTH_DIR)/flavours.txt

# layout
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.def

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call layout,1_floorplan,flow/floorplan.tcl)
	$(call unmatched,1_floorplan)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(call layout,2_pdn,flow/pdn.tcl)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(STAMPS)/place
	$(call layout,3_place,flow/place.tcl)
	$(call unmatched,3_place)

# equivalence of the placed netlist with the RTL
equiv: $(BUILD)/equiv/passed

$(BUILD)/3_place.equiv.v: $(BUILD)/3_place.odb
	$(call layout,3_place_netlist,scripts/write_netlist.tcl,DB=$< OUT=$@)

$(BUILD)/equiv/passed: $(STAMPS)/equiv $(BUILD)/3_place.equiv.v
	$(call equivalence,$(BUILD)/3_place.equiv.v,$(BUILD)/equiv)
	touch $@

# constraints and taps of the placed block before routing
early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $<

# the placed design and the flow's settings against the floorplan and scan targets
check-floorplan: $(BUILD)/3_place.def
	mkdir -p $(BUILD)/reports
	$(LAYOUT) scripts/check_floorplan.tcl | tee $(BUILD)/reports/check_floorplan.txt

# protocol models, run outside CI
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing" >&2
	@exit 1
endif

# testbench on the RTL, with the models of the macros and the clock gate cell
BENCH_TOP = $(shell python3 scripts/bench.py design.json top)
BENCH_FILES = $(shell python3 scripts/bench.py design.json files $(sort $(wildcard models/*.sv)))

bench: design.json
	$(simulate)

# the continuous-integration run: function checks with mutants, the flow through placement, equivalence,
# the floorplan and scan targets, the four-state reset run and the early sign-off
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/ci-function
	$(MAKE) place
	$(MAKE) equiv check-floorplan test-check-floorplan xcheck
	$(MAKE) early

clean:
	rm -rf $(BUILD)
