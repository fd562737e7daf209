# the floorplan check refuses a placed layout with one store data macro turned, one with every logic cell in SLVT,
# and a floorplan whose outline was sized before the scan swap

FLOORPLAN_TESTS := $(BUILD)/tests/floorplan

.PHONY: test-check-floorplan

test-check-floorplan: $(BUILD)/3_place.def $(NETLIST)
	mkdir -p $(FLOORPLAN_TESTS)
	tclsh tests/cases/floorplan_rotated_macro.tcl $< $(FLOORPLAN_TESTS)/rotated_macro.def
	! LAYOUT_DEF=$(FLOORPLAN_TESTS)/rotated_macro.def $(LAYOUT) scripts/check_floorplan.tcl > $(FLOORPLAN_TESTS)/rotated_macro.log 2>&1
	grep -q '^MISS  fakeram7_64x256 only R0 or MY' $(FLOORPLAN_TESTS)/rotated_macro.log
	@echo "floorplan check refused the rotated macro"
	tclsh tests/cases/floorplan_all_slvt.tcl $< $(FLOORPLAN_TESTS)/all_slvt.def
	! LAYOUT_DEF=$(FLOORPLAN_TESTS)/all_slvt.def $(LAYOUT) scripts/check_floorplan.tcl > $(FLOORPLAN_TESTS)/all_slvt.log 2>&1
	grep -q '^MISS  SLVT at most 35% of cells' $(FLOORPLAN_TESTS)/all_slvt.log
	@echo "floorplan check refused the layout in SLVT"
	$(call layout,floorplan_unscanned_outline,tests/cases/floorplan_unscanned_outline.tcl,OUT=$(FLOORPLAN_TESTS)/unscanned_outline.def)
	! LAYOUT_DEF=$(FLOORPLAN_TESTS)/unscanned_outline.def FLOORPLAN_DEF=$(FLOORPLAN_TESTS)/unscanned_outline.def \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(FLOORPLAN_TESTS)/unscanned_outline.log 2>&1
	grep -q '^MISS  starting utilization' $(FLOORPLAN_TESTS)/unscanned_outline.log
	@echo "floorplan check refused the outline sized without the scan flops"
