SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := vlsu
LANES ?= 2
THREADS ?= 4
SIGNOFF_JOBS ?= 2

BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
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
export PLACE_FENCE_UNITS ?=
export PLACE_SEED ?=

# equivalence may take this long before it gives up
EQUIV_WALL_S ?= 3600
export EQUIV_WALL_S

include tools/tools.mk
-include tools/xcheck.mk
-include tools/scan.mk
-include tests/scan_shift.mk
include scripts/layout_reports.mk
include tests/floorplan.mk
include tests/segment_rate.mk
include tests/bench_lanes.mk
include eco/kit_update/kit_update.mk
include scripts/views.mk

.PHONY: all synth floorplan pdn place cts route eco final gds equiv early check-floorplan check-final clock-report model bench \
	signoff signoff-$(DESIGN) signoff-eco ci clean FORCE

all: gds

# A stage is redone when the sum over its inputs changes, not their dates: each stamp below is rewritten
# only when the contents of its files or its settings differ from the last run.
$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ LANES=$(LANES) EFFORT=$(SYNTH_EFFORT) -- \
	    $(RTL_FILES) $(FUNC_SDC) $(SETTINGS) tools/synth.tcl

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@scripts/stamp.sh $@ -- $(NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) \
	    flow/floorplan.tcl flow/outline.tcl $(wildcard flow/scan_*.tcl)

$(STAMPS)/pdn: $(BUILD)/1_floorplan.odb FORCE
	@scripts/stamp.sh $@ -- $(BUILD)/1_floorplan.odb $(SETTINGS) flow/pdn.tcl flow/pdn_grid.tcl flow/boxes.tcl

$(STAMPS)/place: $(BUILD)/2_pdn.odb $(BUILD)/2_units.txt FORCE
	@scripts/stamp.sh $@ PLACE_FENCE_UNITS="$(PLACE_FENCE_UNITS)" PLACE_SEED=$(PLACE_SEED) -- \
	    $(BUILD)/2_pdn.odb $(BUILD)/2_units.txt $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) \
	    flow/place.tcl flow/regions.tcl flow/boxes.tcl flow/reports.tcl $(wildcard flow/scan_*.tcl)

$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ -- $(BUILD)/3_place.odb $(FUNC_SDC) $(SETTINGS) flow/cts.tcl flow/reports.tcl $(wildcard flow/scan_*.tcl)

# detailed routing in the route, repair and ECO stages takes the layout tool's hook and the time limit
ROUTE_INPUTS = ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) -- $(wildcard tools/hooks/route.tcl)

$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(ROUTE_INPUTS) $(BUILD)/4_cts.odb $(FUNC_SDC) $(SETTINGS) flow/route.tcl flow/reports.tcl

$(STAMPS)/route_repair: $(BUILD)/5_2_route.odb FORCE
	@scripts/stamp.sh $@ $(ROUTE_INPUTS) $(BUILD)/5_2_route.odb $(SETTINGS) flow/route_repair.tcl

$(STAMPS)/eco: $(BUILD)/5_3_route.odb FORCE
	@scripts/stamp.sh $@ $(ROUTE_INPUTS) $(BUILD)/5_3_route.odb $(FUNC_SDC) $(SETTINGS) flow/eco.tcl flow/eco_procs.tcl flow/reports.tcl \
	    $(wildcard tools/hooks/eco.tcl)

$(STAMPS)/finish: $(BUILD)/5_4_eco.odb FORCE
	@scripts/stamp.sh $@ -- $(BUILD)/5_4_eco.odb $(SETTINGS) flow/finish.tcl

$(STAMPS)/gds: $(BUILD)/6_final.def FORCE
	@scripts/stamp.sh $@ -- $(BUILD)/6_final.def scripts/def_to_gds.py

$(STAMPS)/equiv: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ -- $(BUILD)/3_place.odb $(NETLIST) $(RTL_FILES) tools/equiv_job.sh tools/equiv_run.sh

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

# every cell's unit, as the wiring demand table assigns it, for the placement guides
$(BUILD)/2_units.txt: $(BUILD)/2_pdn.odb scripts/unit_map.py scripts/wire_demand.py
	python3 scripts/unit_map.py --def $(BUILD)/2_pdn.def $(CELL_LEFS) --out $@.part > $(BUILD)/logs/2_units.log
	mv $@.part $@

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(STAMPS)/place
	$(call layout,3_place,flow/place.tcl)
	$(call unmatched,3_place)

cts: $(BUILD)/4_cts.def
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_4_eco.odb
final: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(STAMPS)/cts
	$(call layout,4_cts,flow/cts.tcl)
	$(call unmatched,4_cts)

$(BUILD)/5_2_route.odb: $(STAMPS)/route
	$(call layout,5_route,flow/route.tcl)
	$(call unmatched,5_route)

$(BUILD)/5_3_route.odb: $(STAMPS)/route_repair
	$(call layout,5_3_route,flow/route_repair.tcl)
	$(call unmatched,5_3_route)

# repair on the extracted wires of the route
$(BUILD)/5_4_eco.odb: $(STAMPS)/eco
	$(call layout,5_4_eco,flow/eco.tcl)
	$(call unmatched,5_4_eco)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/finish
	$(call layout,6_final,flow/finish.tcl)

# the kit's cell layouts merged into the routed design of a folder: $(call merge_gds,FOLDER)
define merge_gds
$(PYTHON_EXE) scripts/def_to_gds.py --def $(1)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
                        --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
    --out $(1)/6_final.part.gds > $(1)/logs/6_gds.log
mv $(1)/6_final.part.gds $(1)/6_final.gds
endef

$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(call merge_gds,$(BUILD))

# skew and insertion delay at the port registers and the macros, one corner a session, on the parasitics
# that the last sign-off run extracted: the layout tool keeps none of its own where the route has shorts
CLOCK_DB ?= $(BUILD)/6_final.odb
CLOCK_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
# Each corner is reported even where an earlier one misses, and a miss at any of them fails the report.
clock-report: $(CLOCK_DB)
	rm -f $(BUILD)/reports/clock_{SS,TT,FF}.rpt; \
	missed=0; \
	for corner in SS TT FF; do \
	    $(call layout,clock_$$corner,scripts/clock_report.tcl,LAYOUT_DB=$< CORNER=$$corner \
	        PARASITICS=$(CLOCK_SPEF_DIR)/$$corner.spef REPORT=$(BUILD)/reports/clock_$$corner.rpt \
	        REFERENCE=$(BUILD)/reports/clock_SS.rpt) || missed=1; \
	done; \
	cat $(BUILD)/reports/clock_{SS,TT,FF}.rpt > $(BUILD)/reports/clocks.rpt; \
	exit $$missed

include tests/clock_report.mk

# The whole sign-off, one run at a time: every level from the checkout to GDS with its views, the project's
# own checks and the sign-off run, the vlsu level first and then its kit-update ECO. SIGNOFF_FLAGS=--record
# writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
ECO_SCAN_DIR := $(ECO_DIR)/scan_shift

signoff:
	$(MAKE) --no-print-directory signoff-$(DESIGN)
	$(MAKE) --no-print-directory signoff-eco

signoff-$(DESIGN): $(BUILD)/6_final.gds views
	$(MAKE) --no-print-directory check-final scan-shift test-scan-shift xcheck
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory clock-report test-clock-report

# the kit-update level: the ECO on this build's routed database, its own checks, its views, then its sign-off
signoff-eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/start_slacks.rpt $(ECO_DIR)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory check-eco-kit test-check-eco-frozen test-check-eco-banned
	$(MAKE) --no-print-directory check-final LAYOUT_FINAL_DEF=$(ECO_DIR)/6_final.def FINAL_REPORT_DIR=$(ECO_DIR)/reports
	$(MAKE) --no-print-directory scan-shift NETLIST_FOR_SCAN=$(ECO_DIR)/6_final.v SCAN_DIR=$(ECO_SCAN_DIR)
	$(MAKE) --no-print-directory views BUILD=$(ECO_DIR) LEVEL=$(DESIGN)_eco
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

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

# the placed design and the flow's settings against the floorplan and scan targets, and the final
# design once more, since the chains are stitched again after the clock tree
check-floorplan: $(BUILD)/3_place.def
	mkdir -p $(BUILD)/reports
	LAYOUT_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl | tee $(BUILD)/reports/check_floorplan.txt

LAYOUT_FINAL_DEF ?= $(BUILD)/6_final.def
FINAL_REPORT_DIR ?= $(BUILD)/reports
check-final: $(LAYOUT_FINAL_DEF)
	mkdir -p $(FINAL_REPORT_DIR)
	LAYOUT_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl | tee $(FINAL_REPORT_DIR)/check_final.txt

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

# the continuous-integration run: function checks with mutants and coverage, the bench at more lanes, the flow through placement,
# equivalence, the floorplan and scan targets, the four-state reset run and the early sign-off
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) bench-lanes
	$(MAKE) place
	$(MAKE) equiv check-floorplan test-check-floorplan xcheck
	$(MAKE) early

clean:
	rm -rf $(BUILD)
