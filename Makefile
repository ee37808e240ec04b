# folders of the release 1.1 eco, set ahead of the includes because the release's rules
# leave out their recipes for the eco's own targets in its sub-makes
ECO_DIR ?= build/eco
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_LAYOUT_DIR = $(ECO_DIR)/layout

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include tb/bench.mk
-include model/murphi/model.mk
include eco/eco.mk
include flow/grade.mk
include flow/spare.mk
include flow/metal.mk
include flow/compact.mk
include flow/release21.mk
include tb/gate_bench.mk
include tb/compact_bench.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/link_sync.toml
ECO_SIGNOFF_CONFIG := signoff/link_sync_eco.toml
# jobs of a sign-off run; its verdict and figures do not depend on them, unlike
# the layout's thread count (THREADS), which stays pinned so that layouts repeat
SIGNOFF_JOBS ?= $(THREADS)
PYTEST ?= python3 -m pytest

.DEFAULT_GOAL := all
.PHONY: all lint test signoff signoff-slack ci layout views

# release 1.0, the eco of release 1.1 on it, the 1.1 GHz grade, the grade's spare base, the
# metal-only fix on that base, and release 2.0 in the compact outline
all: finish views eco-views grade-views offsets spare-views metal-views metal-synth compact-views

lint:
	$(VERILATOR) --lint-only -Wall --top-module $(TOP) $(RTL_FILES) rtl/macros/*.sv $(BENCH_CELLS)

# the reference model's tests of releases 1.4 and 2.1 read the patched models
test: $(METAL_DIR)/stamps/src $(RELEASE21_DIR)/stamps/src
	$(PYTEST) -q tests

layout: finish

# whole sign-off of the six layouts from the committed sources, each followed by the checks that
# it leaves to the project; every step runs, and the target fails if any failed
signoff: all
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k own-checks xcheck readback READBACK_REF=build/signoff/link_sync || status=1; \
	$(MAKE) -k eco-own-checks eco-xcheck eco-readback || status=1; \
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k grade-own-checks grade-slvt-paths grade-lef-compare grade-xcheck grade-readback grade-paths || status=1; \
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k spare-own-checks spare-slvt-paths spare-lef-compare spare-xcheck spare-readback spare-paths spare-census \
	  spare-census-negative || status=1; \
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k metal-own-checks metal-slvt-paths metal-lef-compare metal-xcheck metal-xcheck-negative metal-readback \
	  metal-paths metal-census metal-wires metal-gds-compare metal-gds-compare-negative metal-changed-paths \
	  metal-bench-gates metal-bench-old || status=1; \
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k compact-own-checks compact-check-floorplan compact-slvt-paths metal-xcheck compact-readback compact-paths \
	  compact-census compact-bench-gates bench-compact || status=1; \
	exit $$status

# between layouts
signoff-slack: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/slack -j $(SIGNOFF_JOBS)

ci:
	tests/ci.sh

# small copy of the layout picture for the README
doc/link_sync.png: build/layout/link_sync.png
	convert $< -resize 400x -colors 64 PNG8:$@

picture: doc/link_sync.png doc/link_sync_eco.png doc/link_sync_1100.png doc/link_sync_1100_spare.png doc/link_sync_1100_metal.png doc/link_sync_compact.png
.PHONY: picture
