# the segment_rate test alone, with the hold probe that the design's bench may not hold, and its rate figures judged

SEGMENT_RATE_DIR ?= $(BUILD)/tests/segment_rate
SEGMENT_RATE_MIN ?= 0.97

# the three figures of a log, each at least SEGMENT_RATE_MIN: $(call segment_rate_judge,LOG)
segment_rate_judge = awk -v least=$(SEGMENT_RATE_MIN) ' \
    $$1 == "FIGURE" && $$2 ~ /^segment_rate_nf[248]_lines_per_cycle$$/ { \
        if (!($$2 in seen)) count++; \
        seen[$$2] = 1; \
        if ($$3 + 0 < least + 0) { printf "MISS  %s %s, below %s\n", $$2, $$3, least; low++ } \
        else printf "PASS  %s %s\n", $$2, $$3 } \
    END { if (count != 3) { printf "MISS  %d of 3 segment_rate figures in the log\n", count; exit 1 } \
          exit low > 0 }' $(1)

.PHONY: segment-rate

# The bench macro reads its runs from design.json in the current folder, so the run goes from a folder whose
# description lists only this one, with the bench's files given from the project's root.
segment-rate: BENCH_FILES = $(addprefix $(CURDIR)/,$(shell python3 scripts/bench.py design.json files $(sort $(wildcard models/*.sv))) tb/vlsu_hold_probe.sv)
segment-rate:
	rm -rf $(SEGMENT_RATE_DIR)
	mkdir -p $(SEGMENT_RATE_DIR)
	ln -s $(CURDIR)/scripts $(SEGMENT_RATE_DIR)/scripts
	echo '{"bench": {"plusargs": ["+test=segment_rate"]}}' > $(SEGMENT_RATE_DIR)/design.json
	cd $(SEGMENT_RATE_DIR) && $(simulate) | tee segment_rate.log
	grep -q '^BENCH PASS' $(SEGMENT_RATE_DIR)/segment_rate.log
	$(call segment_rate_judge,$(SEGMENT_RATE_DIR)/segment_rate.log)
