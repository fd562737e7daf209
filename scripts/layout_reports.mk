# pictures, a trial global route and a drop estimate of the placed layout

VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

.PHONY: pictures routed-picture route-trial grid-drop

pictures: $(BUILD)/3_place.def
	mkdir -p $(BUILD)/logs
	LAYOUT_DEF=$< $(VIEWER) scripts/layout_pictures.tcl > $(BUILD)/logs/pictures.log 2>&1
	ls -l doc/images/vlsu_placed.png doc/images/vlsu_congestion.png

routed-picture: $(BUILD)/6_final.def
	mkdir -p $(BUILD)/logs
	ROUTED=1 LAYOUT_DEF=$< $(VIEWER) scripts/layout_pictures.tcl > $(BUILD)/logs/routed_picture.log 2>&1
	ls -l doc/images/vlsu_routed.png

route-trial: $(BUILD)/3_place.odb
	$(call layout,route_trial,scripts/route_trial.tcl)
	cat $(BUILD)/reports/3_route_trial_units.rpt

grid-drop: $(BUILD)/3_place.def
	mkdir -p $(BUILD)/logs
	LAYOUT_DEF=$< $(VIEWER) scripts/grid_drop.tcl > $(BUILD)/logs/grid_drop.log 2>&1
	grep -A8 'IR report' $(BUILD)/logs/grid_drop.log

# wiring demand by unit, from the routed layout, the global route's guides (GUIDES, the route stage's own by
# default) and its congestion report (OUT moves the table)
WIRE_GUIDES = $(or $(GUIDES),$(wildcard $(BUILD)/5_1_route.guide))

.PHONY: wire-demand arrangement
# each unit's centroid and spread after placement against another build's: make arrangement REFERENCE=FOLDER
ARRANGEMENT_BOUND ?= 10
arrangement: $(BUILD)/3_place.def
	$(if $(REFERENCE),,$(error give REFERENCE, a build folder with a 3_place.def))
	mkdir -p $(BUILD)/reports
	python3 scripts/arrangement.py $(CELL_LEFS) --layout reference=$(REFERENCE)/3_place.def \
	    --layout $(DESIGN)=$(BUILD)/3_place.def --bound $(ARRANGEMENT_BOUND) --out $(BUILD)/reports/arrangement.rst

wire-demand:
	mkdir -p $(or $(OUT),$(BUILD)/reports)
	OPENBLAS_NUM_THREADS=1 python3 scripts/wire_demand.py --def $(BUILD)/6_final.def --congestion $(BUILD)/reports/5_1_congestion.rpt \
	    $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    $(if $(WIRE_GUIDES),--guides $(WIRE_GUIDES) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef) \
	    $(if $(FILL),--fill $(FILL)) --out $(or $(OUT),$(BUILD)/reports)/wire_demand.rst

# placed cells coloured by unit, with the macros, the keep-out and the pin groups (LAYOUT_DEF and IMAGE_DIR move
# the input and the picture)
.PHONY: unit-picture
unit-picture:
	PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON_EXE) scripts/unit_picture.py \
	    --def $(or $(LAYOUT_DEF),$(BUILD)/6_final.def) \
	    $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    --out $(or $(IMAGE_DIR),doc/images)/vlsu_units.png
