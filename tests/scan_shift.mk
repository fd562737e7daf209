# scan shift through every chain of a laid-out netlist, and the same check refusing a chain that skips a flop

NETLIST_FOR_SCAN ?= $(BUILD)/6_final.v
SCAN_CELL_MODELS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS := models/fakeram7_64x256.sv models/fakeregfile_64x64.sv
SCAN_DIR := $(BUILD)/scan_shift
SCAN_TESTS := $(BUILD)/tests/scan_shift
SCAN_FAULT_CHAIN := 7

# chains traced from a netlist into a bench: $(call scan_bench,NETLIST,FOLDER)
scan_bench = python3 scripts/scan_shift.py --netlist $(1) --out $(2) --cells $(SCAN_CELL_MODELS) \
    $(addprefix --macro ,$(SCAN_MACRO_MODELS))

.PHONY: scan-shift test-scan-shift

# A trace that finds faults but complete chains still writes its bench, so the shift runs and fails on them.
scan-shift: $(NETLIST_FOR_SCAN)
	rm -rf $(SCAN_DIR)
	$(call scan_bench,$<,$(SCAN_DIR)) || test -f $(SCAN_DIR)/files.f
	$(call scan_simulate,$(SCAN_DIR))

# The trace must refuse the planted copy, and the shift of that copy against the intact chains must fail too.
test-scan-shift: $(NETLIST_FOR_SCAN)
	rm -rf $(SCAN_TESTS)
	mkdir -p $(SCAN_TESTS)
	python3 tests/cases/scan_skipped_flop.py $< $(SCAN_FAULT_CHAIN) $(SCAN_TESTS)/skipped_flop.v
	! $(call scan_bench,$(SCAN_TESTS)/skipped_flop.v,$(SCAN_TESTS)/trace) > $(SCAN_TESTS)/trace.log 2>&1
	grep -q '^FAULT: scan chain $(SCAN_FAULT_CHAIN): forks after' $(SCAN_TESTS)/trace.log
	$(call scan_bench,$<,$(SCAN_TESTS)/shift) --simulate $(SCAN_TESTS)/skipped_flop.v > $(SCAN_TESTS)/intact.log
	! ( $(call scan_simulate,$(SCAN_TESTS)/shift) ) > /dev/null 2>&1
	grep -q 'scan chain $(SCAN_FAULT_CHAIN) (.*) FAIL' $(SCAN_TESTS)/shift/shift.log
	test "$$(grep -c 'scan chain [0-9]* (.*) FAIL' $(SCAN_TESTS)/shift/shift.log)" = 1
	@echo "scan shift check refused the netlist whose chain $(SCAN_FAULT_CHAIN) skips a flop"
