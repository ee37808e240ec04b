# 1.1 GHz grade: the patched sources of release 1.1, synthesized and laid out again by the
# release's stages on its outline, macros, grid and pins, with the grade's clocks and cells

GRADE_DIR ?= build/grade_1100
GRADE_FLOW_DIR = $(GRADE_DIR)/flow
GRADE_LAYOUT_DIR = $(GRADE_DIR)/layout
GRADE_DESIGN_JSON := designs/link_sync_1100.json
GRADE_SETTINGS_FILE := flow/grade_1100.tcl
GRADE_SDC_DIR := constraints/grade_1100
GRADE_SDC_FILES := constraints/common.sdc constraints/scan_ports.sdc $(sort $(wildcard $(GRADE_SDC_DIR)/*.sdc))
GRADE_SIGNOFF_CONFIG := signoff/link_sync_1100.toml
GRADE_KIT_LEF = $(KIT_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_KIT_GDS = $(KIT_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# the grade's views time the inputs of a gate one by one, as sign-off and a parent's timer do
GRADE_VIEW_HOOK := tools/view_timing.tcl

# inside the grade's own make, every stage also hashes the grade's settings
ifdef GRADE_SETTINGS
export GRADE_SETTINGS
$(FLOW_DIR)/stamps/synth: $(GRADE_SETTINGS)
endif

GRADE_VARS = GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_DIR=$(GRADE_FLOW_DIR) LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
  DESIGN_JSON=$(GRADE_DESIGN_JSON) SDC_FILES="$(GRADE_SDC_FILES)" \
  FLOW_COMMON="tools/tools.mk flow/settings.tcl flow/load.tcl $(GRADE_SETTINGS_FILE)" \
  BACKEND_COMMON="flow/settings.tcl flow/corners.tcl flow/timing.tcl $(GRADE_SETTINGS_FILE) $(GRADE_SDC_FILES)" \
  KIT_LEF="$(GRADE_KIT_LEF)" KIT_GDS="$(GRADE_KIT_GDS)" EQUIV_FLAVORS="LVT RVT SLVT" \
  VIEW_HOOK=$(GRADE_VIEW_HOOK)
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_VARS)

GRADE_VIEW_FILES = $(subst $(LAYOUT_DIR)/,$(GRADE_LAYOUT_DIR)/,$(VIEW_FILES) $(LAYOUT_DIR)/link_sync.png)

.PHONY: grade grade-synth grade-place grade-cts grade-route grade-layout grade-views grade-flow-checks \
  grade-check-floorplan grade-equiv-placed grade-equiv-routed grade-own-checks grade-xcheck grade-readback \
  grade-paths grade-signoff-slack grade-slvt-paths grade-lef-compare

grade: grade-views

grade-synth: $(ECO_DIR)/stamps/src
	$(GRADE_MAKE) synth
grade-place: $(ECO_DIR)/stamps/src
	$(GRADE_MAKE) place
grade-cts: $(ECO_DIR)/stamps/src
	$(GRADE_MAKE) cts
grade-route: $(ECO_DIR)/stamps/src
	$(GRADE_MAKE) route
grade-layout: $(ECO_DIR)/stamps/src
	$(GRADE_MAKE) finish
grade-views: grade-layout
	$(GRADE_MAKE) $(GRADE_VIEW_FILES)

grade-flow-checks: grade-place
	$(GRADE_MAKE) flow-checks
grade-check-floorplan: grade-place
	$(GRADE_MAKE) check_floorplan

# proofs against the patched RTL, scan held off
grade-equiv-placed: grade-place
	$(GRADE_MAKE) equiv-placed EQUIV_DIR=$(GRADE_DIR)/equiv
grade-equiv-routed: grade-views
	$(GRADE_MAKE) equiv-routed EQUIV_DIR=$(GRADE_DIR)/equiv EQUIV_ROUTED=$(GRADE_LAYOUT_DIR)/$(TOP).v

# own checks of the grade layout, with the starting utilization of its own netlist on the frozen outline
GRADE_CHECKS = LAYOUT_DEF=$(GRADE_LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(GRADE_LAYOUT_DIR)/link_sync.v \
  LAYOUT_SPEF=$(GRADE_LAYOUT_DIR)/link_sync_ss.spef LAYOUT_SPEF_FF=$(GRADE_LAYOUT_DIR)/link_sync_ff.spef \
  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc FLOORPLAN_REPORT=$(GRADE_FLOW_DIR)/floorplan.log \
  SCAN_CHAINS=$(GRADE_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(GRADE_DIR)/checks
grade-own-checks: grade-views
	$(MAKE) --no-print-directory -k own-checks $(GRADE_CHECKS)

# the grade runs the patched RTL of release 1.1 unchanged, so its X check is that of the eco sources
grade-xcheck: eco-xcheck

grade-readback: grade-views
	$(GRADE_MAKE) -o $(GRADE_LAYOUT_DIR)/final.def readback READBACK_REF=build/signoff/link_sync_1100 \
	  READBACK_DIR=$(GRADE_DIR)/readback READBACK_LIMITS=signoff/link_sync_1100.limits.toml

# path classes of the grade's whole sign-off run
grade-paths:
	python3 scripts/path_classes.py build/signoff/link_sync_1100/timing

grade-signoff-slack: grade-views
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/grade_slack -j $(SIGNOFF_JOBS)

# scheduled offsets of the grade, each corner timed alone with the grade's constraints
$(GRADE_FLOW_DIR)/offsets_%.tsv: $(GRADE_LAYOUT_DIR)/final.def scripts/offset_table.tcl flow/early_groups.tcl flow/corners.tcl \
  $(GRADE_SETTINGS_FILE)
	GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_DIR=$(GRADE_FLOW_DIR) LAYOUT_DIR=$(GRADE_LAYOUT_DIR) TIMING_CORNER=$* \
	  OFFSET_REPORT=$@ $(LAYOUT_RUN) scripts/offset_table.tcl > $(GRADE_FLOW_DIR)/offsets_$*.log 2>&1 \
	  || (tail -20 $(GRADE_FLOW_DIR)/offsets_$*.log; false)
OFFSET_REPORTS += $(GRADE_FLOW_DIR)/offsets_ss.tsv $(GRADE_FLOW_DIR)/offsets_ff.tsv
OFFSET_LAYOUTS += --layout "Release 1.2, 1.1 GHz grade" $(GRADE_FLOW_DIR)/offsets_ss.tsv $(GRADE_FLOW_DIR)/offsets_ff.tsv


# the grade's layout is made by its own make, ahead of its offsets
ifndef GRADE_SETTINGS
$(GRADE_LAYOUT_DIR)/final.def: | grade-layout
$(GRADE_LAYOUT_DIR)/link_sync.png: | grade-views
endif

# small copy of the grade's layout picture
doc/link_sync_1100.png: $(GRADE_LAYOUT_DIR)/link_sync.png
	convert $< -resize 400x -colors 64 PNG8:$@

# the worst setup path through every slvt cell, by class
grade-slvt-paths: grade-views
	python3 scripts/slvt_paths.py --def $(GRADE_LAYOUT_DIR)/final.def --sdc $(GRADE_SDC_DIR)/func.sdc \
	  --spef $(GRADE_LAYOUT_DIR)/link_sync_ss.spef --lef $(CHECK_LEFS) --libs $(CHECK_LIBS_SS) \
	  --openroad $(OPENROAD) --threads 4 --work $(GRADE_DIR)/checks/slvt --json $(GRADE_DIR)/checks/slvt.json

# the grade's abstract against release 1.1's, in outline and pins
grade-lef-compare: grade-views eco-views
	python3 scripts/lef_compare.py $(ECO_LAYOUT_DIR)/link_sync.lef $(GRADE_LAYOUT_DIR)/link_sync.lef

# worst setup into every endpoint of a placed layout by class, ideal clocks and placement
# parasitics at SS: flow folder, constraints, output folder
PLACED_LIBS = $(filter-out %SLVT_SS_nldm_211120.lib.gz %SLVT_SS_nldm_220122.lib.gz %SLVT_SS_nldm_220123.lib,$(CHECK_LIBS_SS))
define placed_classes
	@mkdir -p $(3)
	SLACK_LEFS="$(CHECK_LEFS)" SLACK_LIBS="$(PLACED_LIBS)" SLACK_DEF=$(1)/placed.def SLACK_SDC=$(2) \
	  SLACK_RC=$(PLATFORM_DIR)/setRC.tcl SLACK_REPORT=$(3)/endpoints.tsv $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/endpoint_slacks.tcl > $(3)/endpoints.log 2>&1 || (tail -20 $(3)/endpoints.log; false)
	python3 scripts/slvt_paths.py --report $(3)/endpoints.tsv --rows endpoints
endef

.PHONY: placed-classes grade-placed-classes
placed-classes: place
	$(call placed_classes,$(FLOW_DIR),constraints/func.sdc,build/checks/placed)
grade-placed-classes: grade-place
	$(call placed_classes,$(GRADE_FLOW_DIR),$(GRADE_SDC_DIR)/func.sdc,$(GRADE_DIR)/checks/placed)
