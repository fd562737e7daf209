# gate-level shift of every scan chain: $(call scan_simulate,FOLDER)
scan_simulate = $(SIM) sim -nospecify --timescale 1ns/1ps --build-threads $(THREADS) --threads $(THREADS) \
    -f $(1)/files.f --top vlsu_scan_tb --seed 1 2>&1 | tee $(1)/shift.log && grep -q '^SCAN SHIFT PASS' $(1)/shift.log
