BENCH_DIR := build/tb
BENCH_TESTS := workload barrier schedule dma registers errors resets sweep realign window
BENCH_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/macros/*.sv))

# stand-ins for kit cells in our own runs; sign-off supplies its own models
BENCH_CELLS := tb/cells/ICGx2_ASAP7_75t_L.sv tb/cells/fakeram7_256x32.sv

BENCH_SOURCES = $(BENCH_RTL) $(BENCH_CELLS) tb/link_sync_tb.sv
XCHECK_SOURCES = $(BENCH_RTL) $(BENCH_CELLS) tb/xcheck_tb.sv
BENCH_DATA := $(wildcard tests/cases/*.hex)

VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS)

# four-state simulator command line, from the tool include
FOURSTATE_SIM ?= $(SIM_RUN) --threads $(BENCH_THREADS) --cache $(BENCH_DIR)/fourstate-cache
FOURSTATE_SEED ?= 1

.PHONY: bench bench-fourstate xcheck xcheck-negative bench-cases

$(BENCH_DIR)/verilator/Vlink_sync_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module link_sync_tb -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES)

bench: $(BENCH_DIR)/verilator/Vlink_sync_tb $(BENCH_DATA)
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/Vlink_sync_tb +test=$$test +period_ns=1 > $(BENCH_DIR)/$$test.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  tb/bench_verdict.sh $(BENCH_DIR)/$$test.log $$code "$$test $$seconds s" || status=1; \
	done; \
	exit $$status

$(BENCH_DIR)/bench.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

$(BENCH_DIR)/xcheck.f: $(XCHECK_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(XCHECK_SOURCES) > $@

bench-fourstate: $(BENCH_DIR)/bench.f $(BENCH_DATA)
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  $(FOURSTATE_SIM) -f $(BENCH_DIR)/bench.f --top link_sync_tb --seed $(FOURSTATE_SEED) \
	    +test=$$test +period_ns=1 > $(BENCH_DIR)/fourstate-$$test.log 2>&1; \
	  tb/bench_verdict.sh $(BENCH_DIR)/fourstate-$$test.log $$? "four-state $$test" || status=1; \
	done; \
	exit $$status

xcheck: $(BENCH_DIR)/xcheck.f
	$(FOURSTATE_SIM) -f $(BENCH_DIR)/xcheck.f --top xcheck_tb --seed $(FOURSTATE_SEED) > $(BENCH_DIR)/xcheck.log 2>&1; \
	code=$$?; grep -v warning $(BENCH_DIR)/xcheck.log | tail -n 3; \
	test $$code -eq 0 && tail -n 1 $(BENCH_DIR)/xcheck.log | grep -qx "XCHECK PASS"

# The X check must fail on a copy of the RTL whose east flag register has lost its reset.
xcheck-negative:
	rm -rf $(BENCH_DIR)/xcheck-negative
	mkdir -p $(BENCH_DIR)/xcheck-negative/rtl/macros
	cp rtl/*.sv $(BENCH_DIR)/xcheck-negative/rtl/
	cp rtl/macros/*.sv $(BENCH_DIR)/xcheck-negative/rtl/macros/
	sed -i "s/east_flags <= '0;/east_flags <= east_flags;/" $(BENCH_DIR)/xcheck-negative/rtl/steering_crossbar.sv
	! cmp -s rtl/steering_crossbar.sv $(BENCH_DIR)/xcheck-negative/rtl/steering_crossbar.sv
	printf '%s\n' $(BENCH_DIR)/xcheck-negative/rtl/*.sv $(BENCH_DIR)/xcheck-negative/rtl/macros/*.sv \
	  $(BENCH_CELLS) tb/xcheck_tb.sv > $(BENCH_DIR)/xcheck-negative/files.f
	! $(FOURSTATE_SIM) -f $(BENCH_DIR)/xcheck-negative/files.f --top xcheck_tb --seed $(FOURSTATE_SEED) \
	  > $(BENCH_DIR)/xcheck-negative/xcheck.log 2>&1
	grep -q "XCHECK FAIL" $(BENCH_DIR)/xcheck-negative/xcheck.log

bench-cases:
	python3 tests/gen_cases.py
	git diff --exit-code tests/cases
