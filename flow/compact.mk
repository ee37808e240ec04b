# release 2.0: the sources of release 1.4 synthesized and laid out again by the grade's stages
# in a compact outline (flow/compact.tcl), with the spare fabric put in by release 1.3's stage

COMPACT_DIR ?= build/compact
COMPACT_FLOW_DIR = $(COMPACT_DIR)/flow
COMPACT_LAYOUT_DIR = $(COMPACT_DIR)/layout
COMPACT_DESIGN_JSON := designs/link_sync_compact.json
COMPACT_SETTINGS_FILE := flow/compact.tcl
COMPACT_SIGNOFF_CONFIG := signoff/link_sync_compact.toml
# the layout's thread count, pinned so that the layout repeats
COMPACT_THREADS := 8

COMPACT_VARS = GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) FLOW_DIR=$(COMPACT_FLOW_DIR) LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) \
  DESIGN_JSON=$(COMPACT_DESIGN_JSON) SDC_FILES="$(GRADE_SDC_FILES)" THREADS=$(COMPACT_THREADS) \
  FLOW_COMMON="tools/tools.mk flow/settings.tcl flow/load.tcl $(GRADE_SETTINGS_FILE) $(COMPACT_SETTINGS_FILE)" \
  BACKEND_COMMON="flow/settings.tcl flow/corners.tcl flow/timing.tcl $(GRADE_SETTINGS_FILE) $(COMPACT_SETTINGS_FILE) $(GRADE_SDC_FILES)" \
  KIT_LEF="$(GRADE_KIT_LEF)" KIT_GDS="$(GRADE_KIT_GDS)" EQUIV_FLAVORS="LVT RVT SLVT" \
  VIEW_HOOK=$(GRADE_VIEW_HOOK)
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_VARS)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-flow-checks \
  compact-check-floorplan compact-placed-classes

compact-synth: $(METAL_DIR)/stamps/src
	$(COMPACT_MAKE) synth
compact-floorplan: $(METAL_DIR)/stamps/src
	$(COMPACT_MAKE) floorplan
compact-place: $(METAL_DIR)/stamps/src
	$(COMPACT_MAKE) place
compact-cts: $(METAL_DIR)/stamps/src
	$(COMPACT_MAKE) cts
compact-route: $(METAL_DIR)/stamps/src
	$(COMPACT_MAKE) route

compact-flow-checks: compact-place
	$(COMPACT_MAKE) flow-checks

# worst setup into every endpoint of the placed layout by class, before any repair
compact-placed-classes: compact-place
	$(call placed_classes,$(COMPACT_FLOW_DIR),$(GRADE_SDC_DIR)/func.sdc,$(COMPACT_DIR)/checks/placed)
