# the clock report refuses a routed layout with one transposer bank's own clock buffer swapped for a delay cell

CLOCK_TESTS := $(BUILD)/tests/clock_report
CLOCK_SLOW_MASTER := HB4xp67_ASAP7_75t_R

.PHONY: test-clock-report

test-clock-report: $(CLOCK_DB)
	rm -rf $(CLOCK_TESTS)
	mkdir -p $(CLOCK_TESTS)
	$(call layout,clock_shifted_macro,tests/cases/clock_shifted_macro.tcl,LAYOUT_DB=$< SLOW_MASTER=$(CLOCK_SLOW_MASTER) \
	    OUT=$(CLOCK_TESTS)/shifted_macro.odb)
	! ( $(call layout,clock_shifted_macro_SS,scripts/clock_report.tcl,LAYOUT_DB=$(CLOCK_TESTS)/shifted_macro.odb CORNER=SS \
	    PARASITICS=$(CLOCK_SPEF_DIR)/SS.spef REPORT=$(CLOCK_TESTS)/shifted_macro_SS.rpt) )
	grep -q '^transposer banks .*g_bank\[0\]\..* rclk .* MISS$$' $(CLOCK_TESTS)/shifted_macro_SS.rpt
	grep -q '^transposer banks .*g_bank\[0\]\..* wclk .* MISS$$' $(CLOCK_TESTS)/shifted_macro_SS.rpt
	@echo "clock report refused the layout with transposer bank 0 clocked through a $(CLOCK_SLOW_MASTER)"
