# release 1.4 bench in the simulator through the top that clocks it in 100 fs, every run of the design file at its period
COMPACT_BENCH_DIR := $(BENCH_DIR)/compact
COMPACT_BENCH_PERIOD ?= 0.909
COMPACT_BENCH_SOURCES = $(METAL_RTL_FILES) $(sort $(wildcard $(METAL_SRC)/rtl/macros/*.sv)) $(BENCH_CELLS) \
  $(METAL_SRC)/tb/link_sync_tb.sv tb/link_sync_compact_tb.sv

.PHONY: bench-compact
bench-compact: metal-src
	mkdir -p $(COMPACT_BENCH_DIR)
	printf '%s\n' $(COMPACT_BENCH_SOURCES) > $(COMPACT_BENCH_DIR)/bench.f
	python3 -c "import json; print('\n'.join(json.load(open('$(METAL_DESIGN_JSON)'))['bench']['plusargs']))" \
	  > $(COMPACT_BENCH_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/+//g; s/[ =]/_/g'); \
	  $(FOURSTATE_SIM) -f $(COMPACT_BENCH_DIR)/bench.f --top link_sync_compact_tb --seed $(FOURSTATE_SEED) \
	    $$args +period_ns=$(COMPACT_BENCH_PERIOD) > $(COMPACT_BENCH_DIR)/$$name.log 2>&1; \
	  tb/bench_verdict.sh $(COMPACT_BENCH_DIR)/$$name.log $$? "compact $$args" || status=1; \
	done < $(COMPACT_BENCH_DIR)/runs.txt; \
	exit $$status
