# testbench runs on routed netlists, with cell models from the kit's Liberty

GATE_BENCH_DIR ?= build/gate_bench
GATE_BENCH_RUNS ?= dma resets
GATE_BENCH_SEED ?= 1
GATE_BENCH_THREADS ?= $(BENCH_THREADS)
GATE_BENCH_TIMEOUT ?= 600

# Registers start at 0, not X (SIM_GATE_RUN). Chain-end flops without a reset drive scan_out,
# which the bench requires to be known in functional use from its first monitored cycle.
GATE_BENCH_SIM ?= $(SIM_GATE_RUN) --threads $(GATE_BENCH_THREADS) --cache $(GATE_BENCH_DIR)/cache

GATE_BENCH = $(PYTHON) scripts/gate_bench.py --lef $(CHECK_LEFS) --liberty $(CHECK_LIBS_TT) --yosys $(YOSYS) \
  --sim "$(GATE_BENCH_SIM)" --seed $(GATE_BENCH_SEED) --timeout $(GATE_BENCH_TIMEOUT) --runs $(GATE_BENCH_RUNS)

# macro models of each source tree, with the bench's clock gate and schedule SRAM
SPARE_BENCH_MODELS = $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.sv)) $(BENCH_CELLS)
METAL_BENCH_MODELS = $(sort $(wildcard $(METAL_SRC)/rtl/macros/*.sv)) $(BENCH_CELLS)
GRADE_DESIGN_JSON := designs/link_sync_1100.json

.PHONY: spare-bench-gates spare-bench-negative metal-bench-gates metal-bench-old

# release 1.1 bench on the routed spare base
spare-bench-gates: $(ECO_DIR)/stamps/src
	$(GATE_BENCH) --netlist $(SPARE_LAYOUT_DIR)/$(TOP).v --design $(GRADE_DESIGN_JSON) \
	  --models $(SPARE_BENCH_MODELS) --work $(GATE_BENCH_DIR)/spare

# The same runs must fail on a copy of the spare base whose gate into register_port.cfg_rdata[3]
# is inverted (AO32 to AOI32).
GATE_BENCH_FAULT_CELL := _39614_
spare-bench-negative: $(ECO_DIR)/stamps/src
	mkdir -p $(GATE_BENCH_DIR)/spare_negative
	sed 's/^ AO32x1_ASAP7_75t_R $(GATE_BENCH_FAULT_CELL) (/ AOI32xp33_ASAP7_75t_R $(GATE_BENCH_FAULT_CELL) (/' \
	  $(SPARE_LAYOUT_DIR)/$(TOP).v > $(GATE_BENCH_DIR)/spare_negative/$(TOP).v
	! cmp -s $(SPARE_LAYOUT_DIR)/$(TOP).v $(GATE_BENCH_DIR)/spare_negative/$(TOP).v
	$(GATE_BENCH) --netlist $(GATE_BENCH_DIR)/spare_negative/$(TOP).v --design $(GRADE_DESIGN_JSON) \
	  --models $(SPARE_BENCH_MODELS) --work $(GATE_BENCH_DIR)/spare_negative --expect-failure

# release 1.4 bench on the metal fix
metal-bench-gates: $(METAL_DIR)/stamps/src
	$(GATE_BENCH) --netlist $(METAL_LAYOUT_DIR)/$(TOP).v --design $(METAL_DESIGN_JSON) \
	  --models $(METAL_BENCH_MODELS) --work $(GATE_BENCH_DIR)/metal

# release 1.4 bench on the spare base, which lacks the fix, so a run must fail in the bench
metal-bench-old: $(METAL_DIR)/stamps/src
	$(GATE_BENCH) --netlist $(SPARE_LAYOUT_DIR)/$(TOP).v --design $(METAL_DESIGN_JSON) \
	  --models $(METAL_BENCH_MODELS) --work $(GATE_BENCH_DIR)/metal_old --expect-failure \
	  --report $(METAL_DIR)/checks/bench_old.txt

# every run of the compact configuration's bench on the routed release 2.0 netlist, through the bench
# top that keeps the core at 909 ps in the simulator
.PHONY: compact-bench-gates
compact-bench-gates: GATE_BENCH_RUNS = all
COMPACT_BENCH_MODELS = $(sort $(wildcard $(COMPACT_SRC)/rtl/macros/*.sv)) $(BENCH_CELLS)
compact-bench-gates: $(COMPACT_SRC_STAMP)
	$(GATE_BENCH) --netlist $(COMPACT_LAYOUT_DIR)/$(TOP).v --design $(COMPACT_DESIGN_JSON) \
	  --models $(COMPACT_BENCH_MODELS) --work $(GATE_BENCH_DIR)/compact --report $(COMPACT_DIR)/checks/bench_gates.txt
