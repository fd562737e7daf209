# the kit update, with its banned cells and raised wire capacitance built from the installed kit, and the ECO
# that takes it onto the signed-off database

KIT_UPDATE_DIR ?= build/kit_update
KIT_SCRIPTS := eco/kit_update
BANNED_LIST := $(KIT_SCRIPTS)/banned_cells.txt
ECO_START_DIR ?= $(BUILD)
ECO_DIR ?= build/$(DESIGN)_eco
ECO_ROUNDS ?= 2
KIT_NET_DEF ?= $(BUILD)/6_final.def
KIT_NET ?=
NET_EXTRACTOR := openroad -exit -no_init -threads $(THREADS)

.PHONY: kit-update kit-banned-list test-kit-banned-list kit-net-capacitance kit-update-trial eco-kit \
	check-eco-kit check-eco-frozen check-eco-banned test-check-eco-frozen test-check-eco-banned

kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/libs.tcl $(KIT_UPDATE_DIR)/setRC.tcl

$(KIT_UPDATE_DIR)/flow_libs.txt: $(SETTINGS) $(KIT_SCRIPTS)/flow_libs.tcl
	mkdir -p $(KIT_UPDATE_DIR)
	tclsh $(KIT_SCRIPTS)/flow_libs.tcl $(KIT_UPDATE_DIR) > $@

# the list is found again from the Liberty each time and must equal the committed one
$(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/replacements.txt &: $(KIT_UPDATE_DIR)/flow_libs.txt $(BANNED_LIST) \
	    $(KIT_SCRIPTS)/banned_cells.py $(KIT_SCRIPTS)/liberty.py
	python3 -B $(KIT_SCRIPTS)/banned_cells.py --libs $< --out $(KIT_UPDATE_DIR)/banned_cells.txt \
	    --replacements $(KIT_UPDATE_DIR)/replacements.txt --check $(BANNED_LIST)

kit-banned-list: $(KIT_UPDATE_DIR)/flow_libs.txt
	python3 -B $(KIT_SCRIPTS)/banned_cells.py --libs $< --out $(BANNED_LIST)

# a committed list that lacks one banned cell must stop the build
test-kit-banned-list: $(KIT_UPDATE_DIR)/flow_libs.txt
	mkdir -p $(KIT_UPDATE_DIR)/tests
	sed '3d' $(BANNED_LIST) > $(KIT_UPDATE_DIR)/tests/short_list.txt
	! python3 -B $(KIT_SCRIPTS)/banned_cells.py --libs $< --out $(KIT_UPDATE_DIR)/tests/banned_cells.txt \
	    --check $(KIT_UPDATE_DIR)/tests/short_list.txt > $(KIT_UPDATE_DIR)/tests/short_list.log 2>&1
	grep -q "^+$$(sed -n 3p $(BANNED_LIST))" $(KIT_UPDATE_DIR)/tests/short_list.log
	@echo "the shortened list was refused"

# Liberty of each corner without the banned cells, and the list for the layout tool
$(KIT_UPDATE_DIR)/libs.tcl: $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_SCRIPTS)/update_liberty.py $(KIT_SCRIPTS)/liberty.py
	python3 -B $(KIT_SCRIPTS)/update_liberty.py --libs $(KIT_UPDATE_DIR)/flow_libs.txt --banned $< --out-dir $(KIT_UPDATE_DIR)

$(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules &: $(SETTINGS) $(KIT_SCRIPTS)/raise_capacitance.py
	python3 -B $(KIT_SCRIPTS)/raise_capacitance.py --settings $(SETTINGS) --out-dir $(KIT_UPDATE_DIR)

# the update tried on the placed database: swaps and raised capacitance at SS on placement estimates
kit-update-trial: kit-update $(BUILD)/3_place.odb
	$(call layout,kit_update_trial,$(KIT_SCRIPTS)/trial.tcl,KIT_UPDATE_DIR=$(CURDIR)/$(KIT_UPDATE_DIR))
	cat $(KIT_UPDATE_DIR)/trial.rpt

# one routed net extracted with the kit's rules and with the raised ones
kit-net-capacitance: $(KIT_UPDATE_DIR)/rcx_patterns.rules
	LAYOUT_DEF=$(KIT_NET_DEF) NET=$(KIT_NET) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) REPORT=$(KIT_UPDATE_DIR)/net_capacitance.rpt \
	    BUILD_DIR=$(CURDIR)/$(KIT_UPDATE_DIR) $(NET_EXTRACTOR) $(KIT_SCRIPTS)/net_capacitance.tcl \
	    > $(KIT_UPDATE_DIR)/net_capacitance.log 2>&1 || { tail -5 $(KIT_UPDATE_DIR)/net_capacitance.log; exit 1; }
	cat $(KIT_UPDATE_DIR)/net_capacitance.rpt

# the ECO on the signed-off database
eco_layout = mkdir -p $(ECO_DIR)/logs && BUILD_DIR=$(CURDIR)/$(ECO_DIR) $(2) $(LAYOUT) -log $(ECO_DIR)/logs/$(1).log $(KIT_SCRIPTS)/$(1).tcl > /dev/null

eco-kit: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/start_slacks.rpt
	$(MAKE) --no-print-directory check-eco-kit

# The ECO's steps are redone when the contents of their inputs change, as the layout stages are. The
# updated Liberty and wire models are functions of the banned list and their generators.
ECO_STAMPS := $(ECO_DIR)/stamps
KIT_INPUTS := $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_SCRIPTS)/update_liberty.py $(KIT_SCRIPTS)/liberty.py \
    $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules

$(ECO_STAMPS)/start_slacks: $(ECO_START_DIR)/6_final.odb FORCE
	@scripts/stamp.sh $@ -- $(ECO_START_DIR)/6_final.odb $(KIT_SCRIPTS)/start_slacks.tcl $(KIT_SCRIPTS)/path_groups.tcl \
	    flow/eco_procs.tcl $(SETTINGS) $(FUNC_SDC) $(wildcard tools/hooks/eco_kit.tcl)

$(ECO_STAMPS)/eco_kit: $(ECO_START_DIR)/6_final.odb $(KIT_UPDATE_DIR)/libs.tcl $(KIT_UPDATE_DIR)/setRC.tcl FORCE
	@scripts/stamp.sh $@ ECO_ROUNDS=$(ECO_ROUNDS) $(ROUTE_INPUTS) $(ECO_START_DIR)/6_final.odb $(KIT_INPUTS) \
	    $(KIT_SCRIPTS)/eco_kit.tcl $(KIT_SCRIPTS)/path_groups.tcl flow/eco_procs.tcl $(SETTINGS) $(FUNC_SDC) \
	    $(wildcard tools/hooks/eco_kit.tcl)

$(ECO_STAMPS)/gds: $(ECO_DIR)/6_final.def FORCE
	@scripts/stamp.sh $@ -- $(ECO_DIR)/6_final.def scripts/def_to_gds.py

# the path groups' slack before the update, on the kit as installed, against which the ECO's cost is read
$(ECO_DIR)/reports/start_slacks.rpt: $(ECO_STAMPS)/start_slacks
	$(call eco_layout,start_slacks,ECO_START_DIR=$(CURDIR)/$(ECO_START_DIR) LAYOUT_HOOKS=$(CURDIR)/tools/hooks)

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v &: $(ECO_STAMPS)/eco_kit
	$(call eco_layout,eco_kit,ECO_START_DIR=$(CURDIR)/$(ECO_START_DIR) KIT_UPDATE_DIR=$(CURDIR)/$(KIT_UPDATE_DIR) \
	    ECO_ROUNDS=$(ECO_ROUNDS) LAYOUT_HOOKS=$(CURDIR)/tools/hooks)
	cat $(ECO_DIR)/reports/eco_kit.rpt

$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/gds
	$(call merge_gds,$(ECO_DIR))

# The level's synthesized netlist is the block's, with each banned cell swapped for its legal twin of the same
# pins, so that the level's sign-off can read it with the updated Liberty.
$(ECO_DIR)/synth/$(DESIGN).v: $(NETLIST) $(KIT_UPDATE_DIR)/replacements.txt $(KIT_SCRIPTS)/map_netlist.py \
	    $(KIT_SCRIPTS)/check_banned.py
	mkdir -p $(@D)
	python3 -B $(KIT_SCRIPTS)/map_netlist.py --netlist $(NETLIST) --replacements $(KIT_UPDATE_DIR)/replacements.txt --out $@
	python3 -B $(KIT_SCRIPTS)/check_banned.py --banned $(BANNED_LIST) $@

# own checks of the ECO: macros and lower grid as signed off, and no banned instance
# The checks read the files as they stand, and a missing file fails them, so they never start the ECO again.
ECO_CHECK_DEF ?= $(ECO_DIR)/6_final.def
ECO_CHECK_NETLIST ?= $(ECO_DIR)/6_final.v

check-eco-kit: check-eco-frozen check-eco-banned

check-eco-frozen:
	python3 -B $(KIT_SCRIPTS)/check_frozen.py --settings $(SETTINGS) $(ECO_START_DIR)/6_final.def $(ECO_CHECK_DEF)

check-eco-banned:
	python3 -B $(KIT_SCRIPTS)/check_banned.py --banned $(BANNED_LIST) $(ECO_CHECK_NETLIST)

# a macro moved by one site must fail the first check
test-check-eco-frozen:
	mkdir -p $(ECO_DIR)/tests
	awk '!moved && / fakeram7_64x256 \+ FIXED \( / { $$7 = $$7 + 54; moved = 1 } { print }' $(ECO_START_DIR)/6_final.def \
	    > $(ECO_DIR)/tests/moved_macro.def
	! python3 -B $(KIT_SCRIPTS)/check_frozen.py --settings $(SETTINGS) $(ECO_START_DIR)/6_final.def $(ECO_DIR)/tests/moved_macro.def \
	    > $(ECO_DIR)/tests/moved_macro.log
	grep -q '^macro .*fakeram7_64x256' $(ECO_DIR)/tests/moved_macro.log
	@echo "the moved macro was found"

# a netlist with one banned instance must fail the second check
test-check-eco-banned:
	mkdir -p $(ECO_DIR)/tests
	banned=$$(grep -v '^#' $(BANNED_LIST) | head -1 | cut -d' ' -f1); \
	printf 'module eco_case (a, y, z);\n  input a;\n  output y, z;\n  %s u_banned (.Y(y));\n  INVx1_ASAP7_75t_R u_legal (.A(a), .Y(z));\nendmodule\n' \
	    $$banned > $(ECO_DIR)/tests/one_banned.v
	! python3 -B $(KIT_SCRIPTS)/check_banned.py --banned $(BANNED_LIST) $(ECO_DIR)/tests/one_banned.v > $(ECO_DIR)/tests/one_banned.log
	grep -q '^FAIL: 1 banned instances' $(ECO_DIR)/tests/one_banned.log
	@echo "the banned instance was found"
