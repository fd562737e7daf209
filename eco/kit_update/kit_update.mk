# kit-update trial on the placed database: banned cells and raised wire capacitance, built from the installed kit

KIT_UPDATE_DIR := build/kit_update
export KIT_UPDATE_DIR

.PHONY: kit-update kit-update-trial

kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/setRC.tcl

$(KIT_UPDATE_DIR)/banned_cells.txt: eco/kit_update/banned_cells.py
	python3 $< --out $@

$(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules &: eco/kit_update/raise_capacitance.py
	python3 $< --out-dir $(KIT_UPDATE_DIR)

kit-update-trial: kit-update $(BUILD)/3_place.odb
	$(call layout,kit_update_trial,eco/kit_update/trial.tcl)
	cat $(KIT_UPDATE_DIR)/trial.rpt
