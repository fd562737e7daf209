# four-state reset check in the simulator

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_FILES := $(RTL_FILES) $(sort $(wildcard models/*.sv)) tb/vlsu_xcheck_tb.sv

.PHONY: xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	$(SIM) sim --build-threads $(THREADS) --timescale 1ns/1ps -f $(XCHECK_DIR)/files.f --top vlsu_xcheck_tb --seed 1 \
	    2>&1 | tee $(XCHECK_DIR)/xcheck.log
	grep -q '^BENCH PASS' $(XCHECK_DIR)/xcheck.log
