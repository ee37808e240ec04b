# release 2.0: the sources of release 1.4 synthesized and laid out again by the grade's stages
# in a compact outline (flow/compact.tcl), with the spare fabric put in by release 1.3's stage

COMPACT_DIR ?= build/compact
COMPACT_FLOW_DIR = $(COMPACT_DIR)/flow
COMPACT_LAYOUT_DIR = $(COMPACT_DIR)/layout
COMPACT_DESIGN_JSON := designs/link_sync_compact.json
COMPACT_SETTINGS_FILE := flow/compact.tcl
# the settings file with every file that it sources
COMPACT_SETTINGS_FILES ?= $(COMPACT_SETTINGS_FILE)
COMPACT_SIGNOFF_CONFIG := signoff/link_sync_compact.toml
COMPACT_SIGNOFF_NAME = $(basename $(notdir $(COMPACT_SIGNOFF_CONFIG)))
# sources and partial sign-off folders of the release that these rules lay out
COMPACT_SRC ?= $(METAL_SRC)
COMPACT_SRC_STAMP ?= $(METAL_DIR)/stamps/src
COMPACT_RUN_PREFIX ?= compact
COMPACT_OUTLINE ?= compact
# the layout's thread count, pinned so that the layout repeats
COMPACT_THREADS := 8

COMPACT_VARS = GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) FLOW_DIR=$(COMPACT_FLOW_DIR) LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) \
  DESIGN_JSON=$(COMPACT_DESIGN_JSON) SDC_FILES="$(GRADE_SDC_FILES)" THREADS=$(COMPACT_THREADS) \
  FLOW_COMMON="tools/tools.mk flow/settings.tcl flow/load.tcl $(GRADE_SETTINGS_FILE) $(COMPACT_SETTINGS_FILES)" \
  BACKEND_COMMON="flow/settings.tcl flow/corners.tcl flow/timing.tcl $(GRADE_SETTINGS_FILE) $(COMPACT_SETTINGS_FILES) $(GRADE_SDC_FILES)" \
  KIT_LEF="$(GRADE_KIT_LEF)" KIT_GDS="$(GRADE_KIT_GDS)" EQUIV_FLAVORS="LVT RVT SLVT" \
  VIEW_HOOK=$(GRADE_VIEW_HOOK)
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_VARS)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-flow-checks \
  compact-check-floorplan compact-placed-classes

compact-synth: $(COMPACT_SRC_STAMP)
	$(COMPACT_MAKE) synth
compact-floorplan: $(COMPACT_SRC_STAMP)
	$(COMPACT_MAKE) floorplan
compact-place: $(COMPACT_SRC_STAMP)
	$(COMPACT_MAKE) place
compact-cts: $(COMPACT_SRC_STAMP)
	$(COMPACT_MAKE) cts
compact-route: $(COMPACT_SRC_STAMP)
	$(COMPACT_MAKE) route

compact-flow-checks: compact-place
	$(COMPACT_MAKE) flow-checks

# worst setup into every endpoint of the placed layout by class, before any repair
compact-placed-classes: compact-place
	$(call placed_classes,$(COMPACT_FLOW_DIR),$(GRADE_SDC_DIR)/func.sdc,$(COMPACT_DIR)/checks/placed)

# spare fabric on the placed database, ahead of the clock tree, so legalisation makes room for
# each group at its centre; the compact make runs it between detailed placement and the tree
COMPACT_SPARE_GROUPS = $(COMPACT_FLOW_DIR)/spare_groups.tsv
ifeq ($(FLOW_DIR),$(COMPACT_FLOW_DIR))
export CTS_INPUT_DB = spares_placed.odb
$(FLOW_DIR)/stamps/spares_placed: flow/spares_placed.tcl flow/spare_groups.tcl flow/spare_settings.tcl flow/corners.tcl \
  flow/timing.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_DIR)/placed.odb FORCE
	$(stamp)
$(FLOW_DIR)/spares_placed.odb: $(FLOW_DIR)/stamps/spares_placed
	SPARE_BASE_DB=placed.odb RELEASE_FLOW_DIR=$(FLOW_DIR) SPARE_GROUPS=$(COMPACT_SPARE_GROUPS) $(LAYOUT_RUN) \
	  flow/spare_groups.tcl > $(FLOW_DIR)/spare_groups.log 2>&1 || (tail -20 $(FLOW_DIR)/spare_groups.log; false)
	SPARE_GROUPS=$(COMPACT_SPARE_GROUPS) $(LAYOUT_RUN) flow/spares_placed.tcl > $(FLOW_DIR)/spares_placed.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/spares_placed.log; false)
$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/spares_placed.odb
endif

.PHONY: compact-spares compact-layout compact-views compact-map
compact-spares: $(COMPACT_SRC_STAMP)
	$(COMPACT_MAKE) $(COMPACT_FLOW_DIR)/spares_placed.odb

# the routed database extracted, the last violations repaired by the eco stage on a copy of it,
# and the final database, def, netlist and parasitics from the eco's result
COMPACT_ECO_DIR = $(COMPACT_DIR)/eco
COMPACT_COMMON = flow/settings.tcl flow/corners.tcl flow/timing.tcl $(GRADE_SETTINGS_FILE) $(COMPACT_SETTINGS_FILES) \
  $(GRADE_SDC_FILES)
COMPACT_ROUTED_DIR = $(COMPACT_DIR)/routed
COMPACT_VIEW_FILES = $(subst $(SPARE_LAYOUT_DIR)/,$(COMPACT_LAYOUT_DIR)/,$(SPARE_VIEW_FILES))
COMPACT_MAP = $(COMPACT_LAYOUT_DIR)/link_sync_spares.tsv
.PHONY: compact-routed compact-eco
compact-routed: $(COMPACT_SRC_STAMP)
	$(COMPACT_MAKE) LAYOUT_DIR=$(COMPACT_ROUTED_DIR) $(COMPACT_ROUTED_DIR)/final.def
compact-eco: $(COMPACT_ECO_DIR)/eco.odb
compact-layout: $(COMPACT_LAYOUT_DIR)/final.def
ifndef GRADE_SETTINGS
$(COMPACT_ROUTED_DIR)/final.def: | compact-routed
$(COMPACT_ECO_DIR)/stamps/eco: flow/eco.tcl $(COMPACT_COMMON) $(COMPACT_ROUTED_DIR)/final.def FORCE
	$(stamp)
$(COMPACT_ECO_DIR)/eco.odb: $(COMPACT_ECO_DIR)/stamps/eco
	cp $(COMPACT_FLOW_DIR)/route.odb $(COMPACT_FLOW_DIR)/route_ss.spef $(COMPACT_FLOW_DIR)/route_ff.spef $(COMPACT_ECO_DIR)/
	GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) FLOW_DIR=$(COMPACT_ECO_DIR) $(LAYOUT) -exit -no_init -threads $(COMPACT_THREADS) \
	  flow/eco.tcl > $(COMPACT_ECO_DIR)/eco.log 2>&1 || (tail -20 $(COMPACT_ECO_DIR)/eco.log; false)
$(COMPACT_ECO_DIR)/stamps/finish: flow/finish.tcl $(COMPACT_COMMON) $(COMPACT_ECO_DIR)/eco.odb FORCE
	$(stamp)
$(COMPACT_LAYOUT_DIR)/final.def: $(COMPACT_ECO_DIR)/stamps/finish
	GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) FLOW_DIR=$(COMPACT_ECO_DIR) LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) ROUTED_DB=eco.odb \
	  $(LAYOUT) -exit -no_init -threads $(COMPACT_THREADS) flow/finish.tcl > $(COMPACT_ECO_DIR)/finish.log 2>&1 \
	  || (tail -20 $(COMPACT_ECO_DIR)/finish.log; false)
	rm -f $(COMPACT_VIEW_FILES)
endif

# hand-off views by the spare base's rules, then the spare map
# the views, constraints, physical netlist and offsets read the final database that the eco stage's
# folder holds
compact-views: $(COMPACT_LAYOUT_DIR)/final.def
	$(COMPACT_MAKE) FLOW_DIR=$(COMPACT_ECO_DIR) SHIFT_VIEW_CORNERS="$(SPARE_SHIFT_CORNERS)" -o $(COMPACT_LAYOUT_DIR)/final.def \
	  $(COMPACT_VIEW_FILES)
	$(MAKE) --no-print-directory $(COMPACT_MAP)

COMPACT_CENSUS = python3 scripts/spare_census.py --lef $(CHECK_LEFS) --groups $(COMPACT_SPARE_GROUPS) \
  --settings flow/spare_settings.tcl --scan-chains $(COMPACT_FLOW_DIR)/scan_chains.txt
compact-map: $(COMPACT_MAP)
$(COMPACT_MAP): $(COMPACT_LAYOUT_DIR)/final.def scripts/spare_census.py flow/spare_settings.tcl
	@mkdir -p $(COMPACT_DIR)/checks
	$(COMPACT_CENSUS) --def $(COMPACT_LAYOUT_DIR)/final.def --json $(COMPACT_DIR)/checks/spare_census.json --map $@ \
	  > $(COMPACT_DIR)/checks/spare_census.txt 2>&1 || (tail -20 $(COMPACT_DIR)/checks/spare_census.txt; false)

$(COMPACT_ECO_DIR)/offsets_%.tsv: $(COMPACT_LAYOUT_DIR)/final.def scripts/offset_table.tcl flow/early_groups.tcl flow/corners.tcl \
  $(COMPACT_SETTINGS_FILES)
	GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) FLOW_DIR=$(COMPACT_ECO_DIR) LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) TIMING_CORNER=$* \
	  OFFSET_REPORT=$@ $(LAYOUT_RUN) scripts/offset_table.tcl > $(COMPACT_ECO_DIR)/offsets_$*.log 2>&1 \
	  || (tail -20 $(COMPACT_ECO_DIR)/offsets_$*.log; false)

# small copy of the layout picture
doc/link_sync_compact.png: $(COMPACT_LAYOUT_DIR)/link_sync.png
	convert $< -resize 400x -colors 64 PNG8:$@

.PHONY: compact-signoff-slack compact-own-checks compact-paths compact-readback compact-census compact-slvt-paths
compact-signoff-slack: compact-views
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/$(COMPACT_RUN_PREFIX)_slack -j $(SIGNOFF_JOBS)

# own checks on the compact outline, with its own starting utilization and die
COMPACT_UTILIZATION ?= 58.06
COMPACT_CHECKS = LAYOUT_DEF=$(COMPACT_LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(COMPACT_LAYOUT_DIR)/link_sync.v \
  LAYOUT_SPEF=$(COMPACT_LAYOUT_DIR)/link_sync_ss.spef LAYOUT_SPEF_FF=$(COMPACT_LAYOUT_DIR)/link_sync_ff.spef \
  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc FLOORPLAN_REPORT=$(COMPACT_FLOW_DIR)/floorplan.log \
  SCAN_CHAINS=$(COMPACT_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(COMPACT_DIR)/checks CHECK_SPARES=spare_ \
  FROZEN_OUTLINE="121.716 170.37" FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION)
compact-own-checks: compact-views
	$(MAKE) --no-print-directory -k own-checks $(COMPACT_CHECKS)

compact-census: compact-views
	@mkdir -p $(COMPACT_DIR)/checks
	$(COMPACT_CENSUS) --def $(COMPACT_LAYOUT_DIR)/final.def --json $(COMPACT_DIR)/checks/spare_census.json

compact-readback: compact-views
	$(COMPACT_MAKE) FLOW_DIR=$(COMPACT_ECO_DIR) SHIFT_VIEW_CORNERS="$(SPARE_SHIFT_CORNERS)" -o $(COMPACT_LAYOUT_DIR)/final.def readback \
	  READBACK_REF=build/signoff/$(COMPACT_SIGNOFF_NAME) READBACK_DIR=$(COMPACT_DIR)/readback \
	  READBACK_LIMITS=signoff/link_sync_compact.limits.toml

compact-paths:
	python3 scripts/path_classes.py build/signoff/$(COMPACT_SIGNOFF_NAME)/timing

compact-slvt-paths: compact-views
	python3 scripts/slvt_paths.py --def $(COMPACT_LAYOUT_DIR)/final.def --sdc $(GRADE_SDC_DIR)/func.sdc \
	  --spef $(COMPACT_LAYOUT_DIR)/link_sync_ss.spef --lef $(CHECK_LEFS) --libs $(CHECK_LIBS_SS) \
	  --openroad $(OPENROAD) --threads 4 --work $(COMPACT_DIR)/checks/slvt --json $(COMPACT_DIR)/checks/slvt.json

# checks of the placed layout, for every landing
.PHONY: compact-check-floorplan compact-equiv-placed compact-equiv-routed compact-early-signoff
compact-check-floorplan: compact-place
	GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) python3 scripts/check_floorplan.py $(COMPACT_FLOW_DIR)/placed.json \
	  flow/settings.tcl $(COMPACT_OUTLINE)

compact-equiv-placed: compact-place
	$(COMPACT_MAKE) equiv-placed EQUIV_DIR=$(COMPACT_DIR)/equiv

compact-equiv-routed: compact-views
	$(COMPACT_MAKE) equiv-routed EQUIV_DIR=$(COMPACT_DIR)/equiv EQUIV_ROUTED=$(COMPACT_LAYOUT_DIR)/$(TOP).v

compact-early-signoff: compact-place
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_FLOW_DIR)/placed.def --out build/signoff/$(COMPACT_RUN_PREFIX)_early \
	  -j $(SIGNOFF_JOBS)

# port timing of the views against release 1.4's, for the chip; a report, since the outline moved
.PHONY: compact-lib-compare
compact-lib-compare: compact-views metal-views
	@mkdir -p $(COMPACT_DIR)/checks
	for corner in ss ff; do \
	  python3 scripts/lib_compare.py $(METAL_LAYOUT_DIR)/link_sync_$$corner.lib $(COMPACT_LAYOUT_DIR)/link_sync_$$corner.lib \
	    --json $(COMPACT_DIR)/checks/lib_compare_$$corner.json || exit 1; \
	done
