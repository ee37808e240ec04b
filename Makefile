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

# release 1.0, release 2.0 in the compact outline, which release 2.1's frozen ports, pins and
# outline are compared with, and release 2.1
all: finish views compact-views release21-views offsets

lint:
	$(VERILATOR) --lint-only -Wall --top-module $(TOP) $(RTL_FILES) rtl/macros/*.sv $(BENCH_CELLS)

# the reference model's tests read the patched models of releases 1.1, 1.4 and 2.1
test: $(ECO_DIR)/stamps/src $(METAL_DIR)/stamps/src $(RELEASE21_DIR)/stamps/src
	$(PYTEST) -q tests

layout: finish

# whole sign-off of releases 1.0 and 2.1 from the committed sources, each followed by the checks
# that it leaves to the project; every step runs, and the target fails if any failed
signoff: all
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k own-checks xcheck readback READBACK_REF=build/signoff/link_sync || status=1; \
	$(SIGNOFF) run $(RELEASE21_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k release21-own-checks release21-check-floorplan release21-slvt-paths release21-xcheck release21-readback \
	  release21-readback-negative release21-paths release21-census release21-bench-gates bench-release21 || status=1; \
	exit $$status

# between layouts
signoff-slack: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/slack -j $(SIGNOFF_JOBS)

ci:
	tests/ci.sh

# small copy of the layout picture for the README
doc/link_sync.png: build/layout/link_sync.png
	convert $< -resize 400x -colors 64 PNG8:$@

picture: doc/link_sync.png doc/link_sync_release21.png
.PHONY: picture
