# model checking outside CI (apt package rumur)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_NAMES := barrier_messages barrier_pipeline dma_handshake

.PHONY: model model-variants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log) model-variants

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run past the time limit counts as a failure
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	/usr/bin/time -f "run time %e s, peak memory %M kB" \
	    timeout $(MODEL_TIMEOUT) ./$< > $@.partial 2>&1 || \
	    { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	@echo "$*: $$(grep -A 2 '^State Space Explored' $@.partial | tail -n 1 | tr -s ' \t' ' ')"
	@grep "run time" $@.partial
	mv $@.partial $@

# every rule broken on purpose must fail with its own check
model-variants:
	for name in $(MODEL_NAMES); do \
	    MODEL_TIMEOUT=$(MODEL_TIMEOUT) $(MODEL_SOURCE)/check_variants \
	        $(MODEL_SOURCE)/$$name.m $(MODEL_BUILD) || exit 1; \
	done
