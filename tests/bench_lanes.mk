# the testbench runs of tests/bench_lanes.runs at each lane count above the default, every one of which must pass

BENCH_LANES ?= 3 4 8
BENCH_LANES_DIR ?= $(BUILD)/tests/bench_lanes

.PHONY: bench-lanes

# Each run is judged on the exit status and its own verdict line, and the coalesced gather figures are shown.
bench-lanes: tests/bench_lanes.runs
	rm -rf $(BENCH_LANES_DIR)
	mkdir -p $(BENCH_LANES_DIR)
	failed=0; \
	for lanes in $(BENCH_LANES); do \
	    while read -r words; do \
	        log=$(BENCH_LANES_DIR)/lanes$$lanes$$(echo "$$words" | tr -c 'a-z0-9\n' _).log; \
	        if $(call simulate_lanes,$$lanes,$$words) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	            echo "PASS  LANES=$$lanes $$words"; \
	        else \
	            echo "FAIL  LANES=$$lanes $$words, see $$log"; \
	            failed=1; \
	        fi; \
	        sed -n 's/^FIGURE \(gather_coalesced_[a-z0-9_]*\) /  LANES='"$$lanes"' \1 /p' $$log; \
	    done < $<; \
	done; \
	exit $$failed
