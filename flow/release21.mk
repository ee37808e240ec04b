# release 2.1: the release 2.0 sources with the patches of eco/release21/, laid out again by the
# compact flow in the same outline

RELEASE21_DIR ?= build/release21
RELEASE21_SRC = $(RELEASE21_DIR)/src
RELEASE21_DESIGN_JSON := designs/link_sync_release21.json
RELEASE21_SIGNOFF_CONFIG := signoff/link_sync_release21.toml
RELEASE21_PATCHES := $(sort $(wildcard eco/release21/*.patch))
RELEASE21_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(RELEASE21_DESIGN_JSON)'))['files']))" 2>/dev/null)

# patches of releases 1.1 and 1.4 first, then release 2.1's; a patch that needs fuzz fails
.PHONY: release21-src
release21-src: $(RELEASE21_DIR)/stamps/src
$(RELEASE21_DIR)/stamps/src: $(ECO_PATCHES) $(METAL_PATCHES) $(RELEASE21_PATCHES) \
  $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/cells/*.sv model/*.py))
	rm -rf $(RELEASE21_SRC)
	mkdir -p $(RELEASE21_SRC) $(dir $@)
	cp -r rtl tb model $(RELEASE21_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(RELEASE21_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(RELEASE21_SRC) < $$patch || exit 1; \
	done
	find $(RELEASE21_SRC) -type f | sort | xargs cat | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

$(RELEASE21_RTL_FILES): $(RELEASE21_DIR)/stamps/src

# every bench run of the design file in the simulator, through the top that clocks it in 100 fs
RELEASE21_BENCH_DIR := $(BENCH_DIR)/release21
RELEASE21_BENCH_SOURCES = $(RELEASE21_RTL_FILES) $(sort $(wildcard $(RELEASE21_SRC)/rtl/macros/*.sv)) $(BENCH_CELLS) \
  $(RELEASE21_SRC)/tb/link_sync_tb.sv tb/link_sync_compact_tb.sv
.PHONY: bench-release21
bench-release21: $(RELEASE21_DIR)/stamps/src
	mkdir -p $(RELEASE21_BENCH_DIR)
	printf '%s\n' $(RELEASE21_BENCH_SOURCES) > $(RELEASE21_BENCH_DIR)/bench.f
	python3 -c "import json; print('\n'.join(json.load(open('$(RELEASE21_DESIGN_JSON)'))['bench']['plusargs']))" \
	  > $(RELEASE21_BENCH_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/+//g; s/[ =]/_/g'); \
	  $(FOURSTATE_SIM) -f $(RELEASE21_BENCH_DIR)/bench.f --top link_sync_compact_tb --seed $(FOURSTATE_SEED) \
	    $$args +period_ns=$(COMPACT_BENCH_PERIOD) > $(RELEASE21_BENCH_DIR)/$$name.log 2>&1; \
	  tb/bench_verdict.sh $(RELEASE21_BENCH_DIR)/$$name.log $$? "release 2.1 $$args" || status=1; \
	done < $(RELEASE21_BENCH_DIR)/runs.txt; \
	exit $$status

# four-state X check of the patched sources
RELEASE21_XCHECK_SOURCES = $(sort $(wildcard $(RELEASE21_SRC)/rtl/*.sv)) $(sort $(wildcard $(RELEASE21_SRC)/rtl/macros/*.sv)) \
  $(BENCH_CELLS) $(RELEASE21_SRC)/tb/xcheck_tb.sv
.PHONY: release21-xcheck
release21-xcheck: $(RELEASE21_DIR)/stamps/src
	printf '%s\n' $(RELEASE21_XCHECK_SOURCES) > $(RELEASE21_DIR)/xcheck.f
	$(FOURSTATE_SIM) -f $(RELEASE21_DIR)/xcheck.f --top xcheck_tb --seed $(FOURSTATE_SEED) > $(RELEASE21_DIR)/xcheck.log 2>&1; \
	code=$$?; grep -v warning $(RELEASE21_DIR)/xcheck.log | tail -n 3; \
	test $$code -eq 0 && tail -n 1 $(RELEASE21_DIR)/xcheck.log | grep -qx "XCHECK PASS"

# the layout by the compact rules, in a make of its own with release 2.1's folders, sources and
# configuration; the utilization is that of the release 2.1 netlist in the compact core
RELEASE21_LAYOUT_DIR = $(RELEASE21_DIR)/layout
RELEASE21_VARS = COMPACT_SETTINGS_FILE=flow/release21.tcl COMPACT_SETTINGS_FILES="flow/compact.tcl flow/release21.tcl" \
  COMPACT_DIR=$(RELEASE21_DIR) COMPACT_DESIGN_JSON=$(RELEASE21_DESIGN_JSON) \
  COMPACT_SIGNOFF_CONFIG=$(RELEASE21_SIGNOFF_CONFIG) COMPACT_SRC=$(RELEASE21_SRC) \
  COMPACT_SRC_STAMP=$(RELEASE21_DIR)/stamps/src COMPACT_RUN_PREFIX=release21 COMPACT_OUTLINE=release21 \
  COMPACT_UTILIZATION=$(RELEASE21_UTILIZATION)
RELEASE21_UTILIZATION := 58.81
RELEASE21_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RELEASE21_VARS)
RELEASE21_STAGES := synth floorplan place spares cts route routed eco layout views map flow-checks check-floorplan \
  placed-classes own-checks census readback paths slvt-paths equiv-placed equiv-routed early-signoff signoff-slack \
  bench-gates
RELEASE21_TARGETS := $(addprefix release21-,$(RELEASE21_STAGES))

.PHONY: $(RELEASE21_TARGETS)
$(RELEASE21_TARGETS): release21-%: $(RELEASE21_DIR)/stamps/src
	$(RELEASE21_MAKE) compact-$*

ifneq ($(COMPACT_DIR),$(RELEASE21_DIR))
$(RELEASE21_DIR)/eco/offsets_%.tsv: release21-views
	$(RELEASE21_MAKE) $@
$(RELEASE21_LAYOUT_DIR)/link_sync.png: | release21-views
endif

# small copy of the layout picture
doc/link_sync_release21.png: $(RELEASE21_LAYOUT_DIR)/link_sync.png
	convert $< -resize 400x -colors 64 PNG8:$@

# port timing of the views against release 2.0's, for the chip
.PHONY: release21-lib-compare
release21-lib-compare: compact-views release21-views
	@mkdir -p $(RELEASE21_DIR)/checks
	for corner in ss ff; do \
	  python3 scripts/lib_compare.py $(COMPACT_LAYOUT_DIR)/link_sync_$$corner.lib $(RELEASE21_LAYOUT_DIR)/link_sync_$$corner.lib \
	    --json $(RELEASE21_DIR)/checks/lib_compare_$$corner.json || exit 1; \
	done

# offsets of the layouts that make builds: release 1.0 and release 2.1
OFFSET_REPORTS := $(FLOW_DIR)/offsets_ss.tsv $(FLOW_DIR)/offsets_ff.tsv \
  $(RELEASE21_DIR)/eco/offsets_ss.tsv $(RELEASE21_DIR)/eco/offsets_ff.tsv
OFFSET_LAYOUTS := --layout "Release 1.0" $(FLOW_DIR)/offsets_ss.tsv $(FLOW_DIR)/offsets_ff.tsv \
  --layout "Release 2.1, compact outline" $(RELEASE21_DIR)/eco/offsets_ss.tsv $(RELEASE21_DIR)/eco/offsets_ff.tsv
doc/offsets.rst: $(OFFSET_REPORTS) scripts/offset_table.py
	python3 scripts/offset_table.py $(OFFSET_LAYOUTS) --output $@

# the read-back must fail on a view whose setup arcs of dma_clr are taken out; sign-off reports no
# setup path from that port, so only the block and parent read-backs are held to each other there
RELEASE21_NEGATIVE_DIR = $(RELEASE21_DIR)/readback/negative
.PHONY: release21-readback-negative
release21-readback-negative: release21-views
	@mkdir -p $(RELEASE21_NEGATIVE_DIR)
	python3 scripts/readback_faults.py drop-arc --input $(RELEASE21_LAYOUT_DIR)/link_sync_ss.lib --pin dma_clr \
	  --timing-type setup_rising --output $(RELEASE21_NEGATIVE_DIR)/link_sync_ss.lib
	! python3 scripts/readback.py --views $(RELEASE21_LAYOUT_DIR) --signoff build/signoff/link_sync_release21 \
	  --platform $(PLATFORM_DIR) --limits signoff/link_sync_compact.limits.toml --threads $(THREADS) --parts timing \
	  --liberty ss=$(RELEASE21_NEGATIVE_DIR)/link_sync_ss.lib --work $(RELEASE21_NEGATIVE_DIR)/arc \
	  > $(RELEASE21_NEGATIVE_DIR)/arc.log 2>&1
	grep -F 'fault: func setup at ss: the parent read-back leaves the DMA inputs untimed' $(RELEASE21_NEGATIVE_DIR)/arc.log
