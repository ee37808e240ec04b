include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include tb/bench.mk
-include model/murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/link_sync.toml
# jobs of a sign-off run; its verdict and figures do not depend on them, unlike
# the layout's thread count (THREADS), which stays pinned so that layouts repeat
SIGNOFF_JOBS ?= $(THREADS)
PYTEST ?= python3 -m pytest

.DEFAULT_GOAL := all
.PHONY: all lint test signoff signoff-slack ci layout views

all: finish views offsets

lint:
	$(VERILATOR) --lint-only -Wall --top-module $(TOP) $(RTL_FILES) rtl/macros/*.sv $(BENCH_CELLS)

test:
	$(PYTEST) -q tests

layout: finish

# whole sign-off from the committed sources, then the checks that it leaves to the project
signoff: finish views offsets
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) -k own-checks xcheck scan-shift-check readback READBACK_REF=build/signoff/link_sync

# between layouts
signoff-slack: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/slack -j $(SIGNOFF_JOBS)

ci:
	tests/ci.sh

# small copy of the layout picture for the README
doc/link_sync.png: build/layout/link_sync.png
	convert $< -resize 400x -colors 64 PNG8:$@

picture: doc/link_sync.png
.PHONY: picture
