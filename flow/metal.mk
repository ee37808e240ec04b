# metal-only fix of release 1.3: FIFO_STATUS bit 9 built from spare cells of the routed spare base,
# rewired and routed on the lower layers with every cell and the fill in place

METAL_DIR ?= build/grade_1100_metal
METAL_SRC = $(METAL_DIR)/src
METAL_FLOW_DIR = $(METAL_DIR)/flow
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_DESIGN_JSON := designs/link_sync_1100_metal.json
METAL_SIGNOFF_CONFIG := signoff/link_sync_1100_metal.toml
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN_JSON)'))['files']))" 2>/dev/null)

.PHONY: metal-src metal-synth

# release 1.1 patches first, then the fix's own; a patch that needs fuzz fails
metal-src: $(METAL_DIR)/stamps/src
$(METAL_DIR)/stamps/src: $(ECO_PATCHES) $(METAL_PATCHES) $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/cells/*.sv model/*.py))
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC) $(dir $@)
	cp -r rtl tb model $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	find $(METAL_SRC) -type f | sort | xargs cat | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

$(METAL_RTL_FILES): $(METAL_DIR)/stamps/src

# the patched sources synthesized again by the grade's rules, for sign-off's equivalence
METAL_SYNTH_DIR = $(METAL_DIR)/resynth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/synth/$(TOP).v
metal-synth: $(METAL_DIR)/stamps/src
	$(GRADE_MAKE) FLOW_DIR=$(METAL_SYNTH_DIR) DESIGN_JSON=$(METAL_DESIGN_JSON) $(METAL_SYNTH_NETLIST)

# the fix on the routed spare base
# the router's options that hold the changed nets to their guides' layers
METAL_ROUTE_HOOK := tools/route_first.tcl
METAL_RUN = GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) SPARE_FLOW_DIR=$(SPARE_FLOW_DIR) FLOW_DIR=$(METAL_FLOW_DIR) \
  ROUTE_HOOK=$(METAL_ROUTE_HOOK) $(LAYOUT_RUN)
.PHONY: metal-stage metal-layout metal-views metal-map
metal-stage: $(METAL_FLOW_DIR)/metal.odb
$(METAL_FLOW_DIR)/stamps/metal: flow/metal.tcl flow/metal_settings.tcl $(METAL_ROUTE_HOOK) $(SPARE_COMMON) $(SPARE_FLOW_DIR)/spares.odb FORCE
	$(stamp)
$(METAL_FLOW_DIR)/metal.odb: $(METAL_FLOW_DIR)/stamps/metal
	$(METAL_RUN) flow/metal.tcl > $(METAL_FLOW_DIR)/metal.log 2>&1 || (tail -20 $(METAL_FLOW_DIR)/metal.log; false)

metal-layout: $(METAL_LAYOUT_DIR)/final.def
ifndef GRADE_SETTINGS
$(METAL_LAYOUT_DIR)/final.def: $(METAL_FLOW_DIR)/metal.odb flow/finish.tcl
	GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_DIR=$(METAL_FLOW_DIR) LAYOUT_DIR=$(METAL_LAYOUT_DIR) ROUTED_DB=metal.odb \
	  $(LAYOUT_RUN) flow/finish.tcl > $(METAL_FLOW_DIR)/finish.log 2>&1 || (tail -20 $(METAL_FLOW_DIR)/finish.log; false)
	rm -f $(METAL_VIEW_FILES)
endif

# hand-off views by the spare base's rules, and the spare map with the spares in use marked
METAL_VIEW_FILES = $(subst $(SPARE_LAYOUT_DIR)/,$(METAL_LAYOUT_DIR)/,$(SPARE_VIEW_FILES))
METAL_MAP = $(METAL_LAYOUT_DIR)/link_sync_spares.tsv
metal-views: $(METAL_LAYOUT_DIR)/final.def
	$(GRADE_MAKE) FLOW_DIR=$(METAL_FLOW_DIR) LAYOUT_DIR=$(METAL_LAYOUT_DIR) SHIFT_VIEW_CORNERS="$(SPARE_SHIFT_CORNERS)" \
	  -o $(METAL_LAYOUT_DIR)/final.def $(METAL_VIEW_FILES)
	$(MAKE) --no-print-directory $(METAL_MAP)

# the fix's wiring against release 1.3, layer by layer: only M1 to M4 and V1 to V3 may change
METAL_LAYERS_ALLOWED := M1 M2 M3 M4 V1 V2 V3
.PHONY: metal-wires metal-gds-compare metal-gds-compare-negative
metal-wires: $(METAL_LAYOUT_DIR)/final.def
	@mkdir -p $(METAL_DIR)/checks
	python3 scripts/wire_compare.py --base $(SPARE_LAYOUT_DIR)/final.def --changed $< \
	  --allow $(METAL_LAYERS_ALLOWED) --json $(METAL_DIR)/checks/wires.json

# the same by the shapes of the two GDS files
METAL_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyp
metal-gds-compare: metal-views spare-views
	@mkdir -p $(METAL_DIR)/checks
	python3 scripts/gds_compare.py --base $(SPARE_LAYOUT_DIR)/final.gds --changed $(METAL_LAYOUT_DIR)/final.gds \
	  --layer-map $(METAL_LAYER_MAP) --allow $(METAL_LAYERS_ALLOWED) --threads $(THREADS) \
	  --json $(METAL_DIR)/checks/gds_compare.json

# it must fail on release 1.3 against release 1.2, where spares were placed on the base layers
metal-gds-compare-negative: spare-views grade-views
	@mkdir -p $(METAL_DIR)/checks
	! python3 scripts/gds_compare.py --base $(GRADE_LAYOUT_DIR)/final.gds --changed $(SPARE_LAYOUT_DIR)/final.gds \
	  --layer-map $(METAL_LAYER_MAP) --allow $(METAL_LAYERS_ALLOWED) --threads $(THREADS) \
	  > $(METAL_DIR)/checks/gds_compare_negative.txt 2>&1
	grep "GDS COMPARE FAIL" $(METAL_DIR)/checks/gds_compare_negative.txt

# spare map with the spares in use marked, and the census of what the fabric has left
METAL_CENSUS = $(SPARE_CENSUS) --used $(METAL_FLOW_DIR)/metal_used.tsv
$(METAL_MAP): $(METAL_LAYOUT_DIR)/final.def $(METAL_FLOW_DIR)/metal.odb scripts/spare_census.py flow/spare_settings.tcl
	@mkdir -p $(METAL_DIR)/checks
	$(METAL_CENSUS) --def $(METAL_LAYOUT_DIR)/final.def --json $(METAL_DIR)/checks/spare_census.json --map $@ \
	  > $(METAL_DIR)/checks/spare_census.txt 2>&1 || (tail -20 $(METAL_DIR)/checks/spare_census.txt; false)
.PHONY: metal-census
metal-census: metal-views
	@mkdir -p $(METAL_DIR)/checks
	$(METAL_CENSUS) --def $(METAL_LAYOUT_DIR)/final.def --json $(METAL_DIR)/checks/spare_census.json

# own checks of the grade on the fixed layout; the fix's flop is a spare, clocked and off the chains
METAL_CHECKS = LAYOUT_DEF=$(METAL_LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(METAL_LAYOUT_DIR)/link_sync.v \
  LAYOUT_SPEF=$(METAL_LAYOUT_DIR)/link_sync_ss.spef LAYOUT_SPEF_FF=$(METAL_LAYOUT_DIR)/link_sync_ff.spef \
  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc FLOORPLAN_REPORT=$(GRADE_FLOW_DIR)/floorplan.log \
  SCAN_CHAINS=$(GRADE_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(METAL_DIR)/checks CHECK_SPARES=spare_
.PHONY: metal-own-checks metal-xcheck metal-xcheck-negative metal-readback metal-paths metal-slvt-paths \
  metal-lef-compare metal-signoff-slack metal-equiv-routed metal-changed-paths
metal-own-checks: metal-views
	$(MAKE) --no-print-directory -k own-checks $(METAL_CHECKS)

# four-state X check of the patched sources
METAL_XCHECK_SOURCES = $(sort $(wildcard $(METAL_SRC)/rtl/*.sv)) $(sort $(wildcard $(METAL_SRC)/rtl/macros/*.sv)) \
  $(BENCH_CELLS) $(METAL_SRC)/tb/xcheck_tb.sv
metal-xcheck: $(METAL_DIR)/stamps/src
	printf '%s\n' $(METAL_XCHECK_SOURCES) > $(METAL_DIR)/xcheck.f
	$(FOURSTATE_SIM) -f $(METAL_DIR)/xcheck.f --top xcheck_tb --seed $(FOURSTATE_SEED) > $(METAL_DIR)/xcheck.log 2>&1; \
	code=$$?; grep -v warning $(METAL_DIR)/xcheck.log | tail -n 3; \
	test $$code -eq 0 && tail -n 1 $(METAL_DIR)/xcheck.log | grep -qx "XCHECK PASS"

# the X check must fail on a copy whose FIFO full seen register has lost its reset
metal-xcheck-negative: $(METAL_DIR)/stamps/src
	rm -rf $(METAL_DIR)/xcheck-negative
	cp -r $(METAL_SRC) $(METAL_DIR)/xcheck-negative
	sed -i "0,/full_seen <= 1'b0;/s//full_seen <= full_seen;/" $(METAL_DIR)/xcheck-negative/rtl/latency_queue.sv
	! cmp -s $(METAL_SRC)/rtl/latency_queue.sv $(METAL_DIR)/xcheck-negative/rtl/latency_queue.sv
	printf '%s\n' $(subst $(METAL_SRC),$(METAL_DIR)/xcheck-negative,$(METAL_XCHECK_SOURCES)) > $(METAL_DIR)/xcheck-negative/files.f
	! $(FOURSTATE_SIM) -f $(METAL_DIR)/xcheck-negative/files.f --top xcheck_tb --seed $(FOURSTATE_SEED) \
	  > $(METAL_DIR)/xcheck-negative/xcheck.log 2>&1
	grep -q "XCHECK FAIL" $(METAL_DIR)/xcheck-negative/xcheck.log

metal-readback: metal-views
	$(GRADE_MAKE) FLOW_DIR=$(METAL_FLOW_DIR) LAYOUT_DIR=$(METAL_LAYOUT_DIR) -o $(METAL_LAYOUT_DIR)/final.def readback \
	  READBACK_REF=build/signoff/link_sync_1100_metal READBACK_DIR=$(METAL_DIR)/readback \
	  READBACK_LIMITS=signoff/link_sync_1100.limits.toml

metal-paths:
	python3 scripts/path_classes.py build/signoff/link_sync_1100_metal/timing

metal-slvt-paths: metal-views
	python3 scripts/slvt_paths.py --def $(METAL_LAYOUT_DIR)/final.def --sdc $(GRADE_SDC_DIR)/func.sdc \
	  --spef $(METAL_LAYOUT_DIR)/link_sync_ss.spef --lef $(CHECK_LEFS) --libs $(CHECK_LIBS_SS) \
	  --openroad $(OPENROAD) --threads 4 --work $(METAL_DIR)/checks/slvt --json $(METAL_DIR)/checks/slvt.json

# the fixed layout's abstract against release 1.3's, in outline and pins
metal-lef-compare: metal-views spare-views
	python3 scripts/lef_compare.py $(SPARE_LAYOUT_DIR)/link_sync.lef $(METAL_LAYOUT_DIR)/link_sync.lef

metal-signoff-slack: metal-views
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/metal_slack -j $(SIGNOFF_JOBS)

# own proof of the fixed layout's routed netlist against the patched sources, scan held off
metal-equiv-routed: metal-views metal-synth
	$(GRADE_MAKE) equiv-routed DESIGN_JSON=$(METAL_DESIGN_JSON) FLOW_DIR=$(METAL_SYNTH_DIR) \
	  EQUIV_DIR=$(METAL_DIR)/equiv EQUIV_ROUTED=$(METAL_LAYOUT_DIR)/$(TOP).v

# the changed paths, the paths through each tapped register and the clk_cfg sinks, before and after
metal-changed-paths: metal-views spare-views
	@mkdir -p $(METAL_DIR)/checks
	for layout in $(SPARE_FLOW_DIR):$(SPARE_LAYOUT_DIR):base $(METAL_FLOW_DIR):$(METAL_LAYOUT_DIR):fixed; do \
	  for corner in ss ff; do \
	    log=$(METAL_DIR)/checks/paths_$${layout##*:}_$$corner.log; \
	    GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_DIR=$${layout%%:*} LAYOUT_DIR=$$(echo $$layout | cut -d: -f2) \
	      TIMING_CORNER=$$corner $(LAYOUT_RUN) flow/metal_paths.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E "^$$corner " $$log | sed "s/^/$${layout##*:} /"; \
	  done; \
	done

# the fix's cells in red over the release 1.3 layout, and its small copy
$(METAL_LAYOUT_DIR)/link_sync_metal_cells.png: $(METAL_LAYOUT_DIR)/final.def $(METAL_FLOW_DIR)/metal_used.tsv scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(METAL_LAYOUT_DIR)/final.def --release-def $(SPARE_LAYOUT_DIR)/final.def \
	  --used $(METAL_FLOW_DIR)/metal_used.tsv --lef $(CHECK_LEFS) --output $@
doc/link_sync_1100_metal.png: $(METAL_LAYOUT_DIR)/link_sync_metal_cells.png
	convert $< -resize 400x -colors 64 PNG8:$@
