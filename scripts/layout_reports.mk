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
