# protocol models, run by hand with make model (not part of CI)

MODEL_SOURCES := model/messages.m model/queue.m
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model
model: $(patsubst model/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the log is the target, so a failed or cut-off run is checked again next time
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIME_LIMIT) ./$< > $@.part 2>&1 || status=$$?; \
	tail -n 4 $@.part; \
	if [ $$status -eq 124 ]; then echo "$*: cut off after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then echo "$*: failed, see $@.part"; exit 1; fi; \
	mv $@.part $@
