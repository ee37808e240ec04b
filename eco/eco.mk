# functional eco on the release 1.0 layout: patched sources, their synthesis and
# the eco stages on the routed database

ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN_JSON := designs/link_sync_eco.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/xcheck.patch eco/model.patch
ECO_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN_JSON)'))['files']))" 2>/dev/null)
ECO_NETLIST = $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-src eco-synth

# released sources copied, then patched; a patch that needs fuzz fails
eco-src: $(ECO_DIR)/stamps/src
$(ECO_DIR)/stamps/src: $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/cells/*.sv model/*.py))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(dir $@)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	find $(ECO_SRC) -type f | sort | xargs cat | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

$(ECO_RTL_FILES): $(ECO_DIR)/stamps/src

eco-synth: $(ECO_NETLIST)
$(ECO_DIR)/stamps/synth: tools/tools.mk tools/synth.tcl flow/settings.tcl $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) $(SDC_FILES) FORCE
	$(stamp)
$(ECO_NETLIST): $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_DIR)/synth
	$(SYNTH_RUN) $(ECO_DIR)/synth $(TOP) $(ECO_RTL_FILES) > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; false)

# the eco stage reads the release's routed database and parasitics
ECO_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
ECO_LIBERTY = $(foreach flavor,LVT RVT,$(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib.gz)))

.PHONY: eco-cones eco-layout eco-views
eco-cones: $(ECO_FLOW_DIR)/eco_edits.tcl
# the release side is the netlist written from the routed database, whose repair
# may have changed a gate's function while its cone's endpoints stayed equal
$(ECO_FLOW_DIR)/stamps/cones: flow/eco_cones.py $(LAYOUT_DIR)/$(TOP).v $(ECO_NETLIST) $(LAYOUT_DIR)/final.def FORCE
	$(stamp)
$(ECO_FLOW_DIR)/eco_edits.tcl: $(ECO_FLOW_DIR)/stamps/cones
	python3 flow/eco_cones.py --old $(LAYOUT_DIR)/$(TOP).v --new $(ECO_NETLIST) --layout-port 'scan_out*' \
	  --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) \
	  --routed-def $(LAYOUT_DIR)/final.def --work $(ECO_FLOW_DIR)/cones --tcl $@ --report $(ECO_FLOW_DIR)/cones.txt

$(ECO_FLOW_DIR)/stamps/eco: flow/eco_functional.tcl $(ECO_FLOW_DIR)/eco_edits.tcl $(FLOW_DIR)/route.odb $(FLOW_DIR)/stamps/finish \
  $(BACKEND_COMMON) FORCE | $(LAYOUT_DIR)/final.def
	$(stamp)
$(ECO_FLOW_DIR)/eco.odb: $(ECO_FLOW_DIR)/stamps/eco
	RELEASE_FLOW_DIR=$(FLOW_DIR) FLOW_DIR=$(ECO_FLOW_DIR) ECO_EDITS=$(ECO_FLOW_DIR)/eco_edits.tcl \
	  $(LAYOUT_RUN) flow/eco_functional.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/eco.log; false)

eco-layout: $(ECO_LAYOUT_DIR)/final.def
$(ECO_LAYOUT_DIR)/final.def: $(ECO_FLOW_DIR)/eco.odb flow/finish.tcl
	FLOW_DIR=$(ECO_FLOW_DIR) LAYOUT_DIR=$(ECO_LAYOUT_DIR) ROUTED_DB=eco.odb \
	  $(LAYOUT_RUN) flow/finish.tcl > $(ECO_FLOW_DIR)/finish.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/finish.log; false)
	rm -f $(ECO_VIEW_FILES)

# the views are made again below whenever the eco layout is
ECO_VIEW_FILES = $(subst $(LAYOUT_DIR)/,$(ECO_LAYOUT_DIR)/,$(VIEW_FILES) $(LAYOUT_DIR)/link_sync.png)

# hand-off views of the eco layout, by the release's rules
eco-views: $(ECO_LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) LAYOUT_DIR=$(ECO_LAYOUT_DIR) -o $(ECO_LAYOUT_DIR)/final.def \
	  $(ECO_VIEW_FILES)

# offsets of the eco layout, by the release's rules
$(eval $(call offset_layout,Release 1.1,$(ECO_FLOW_DIR),$(ECO_LAYOUT_DIR)))

# own checks of the eco layout; the starting utilization is the release's
ECO_CHECKS = LAYOUT_DEF=$(ECO_LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(ECO_LAYOUT_DIR)/link_sync.v \
  LAYOUT_SPEF=$(ECO_LAYOUT_DIR)/link_sync_ss.spef LAYOUT_SPEF_FF=$(ECO_LAYOUT_DIR)/link_sync_ff.spef \
  SCAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(ECO_DIR)/checks
.PHONY: eco-own-checks eco-readback eco-xcheck eco-xcheck-negative
eco-own-checks: eco-views
	$(MAKE) --no-print-directory -k own-checks $(ECO_CHECKS)

eco-readback: eco-views
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) LAYOUT_DIR=$(ECO_LAYOUT_DIR) -o $(ECO_LAYOUT_DIR)/final.def \
	  readback READBACK_REF=build/signoff/link_sync_eco READBACK_DIR=$(ECO_DIR)/readback

# four-state X check of the patched RTL
ECO_XCHECK_SOURCES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.sv)) \
  $(BENCH_CELLS) $(ECO_SRC)/tb/xcheck_tb.sv
eco-xcheck: $(ECO_DIR)/stamps/src
	printf '%s\n' $(ECO_XCHECK_SOURCES) > $(ECO_DIR)/xcheck.f
	$(FOURSTATE_SIM) -f $(ECO_DIR)/xcheck.f --top xcheck_tb --seed $(FOURSTATE_SEED) > $(ECO_DIR)/xcheck.log 2>&1; \
	code=$$?; grep -v warning $(ECO_DIR)/xcheck.log | tail -n 3; \
	test $$code -eq 0 && tail -n 1 $(ECO_DIR)/xcheck.log | grep -qx "XCHECK PASS"

# the X check must fail on a copy whose slot status output register has lost its reset
eco-xcheck-negative: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_DIR)/xcheck-negative
	cp -r $(ECO_SRC) $(ECO_DIR)/xcheck-negative
	sed -i "s/east_status <= '0;/east_status <= east_status;/" $(ECO_DIR)/xcheck-negative/rtl/steering_crossbar.sv
	! cmp -s $(ECO_SRC)/rtl/steering_crossbar.sv $(ECO_DIR)/xcheck-negative/rtl/steering_crossbar.sv
	printf '%s\n' $(subst $(ECO_SRC),$(ECO_DIR)/xcheck-negative,$(ECO_XCHECK_SOURCES)) > $(ECO_DIR)/xcheck-negative/files.f
	! $(FOURSTATE_SIM) -f $(ECO_DIR)/xcheck-negative/files.f --top xcheck_tb --seed $(FOURSTATE_SEED) \
	  > $(ECO_DIR)/xcheck-negative/xcheck.log 2>&1
	grep -q "XCHECK FAIL" $(ECO_DIR)/xcheck-negative/xcheck.log

# own proof of the eco's routed netlist against the patched RTL, scan held off
.PHONY: eco-equiv-routed
eco-equiv-routed: eco-views
	$(MAKE) --no-print-directory equiv-routed DESIGN_JSON=$(ECO_DESIGN_JSON) FLOW_DIR=$(ECO_DIR) \
	  EQUIV_ROUTED=$(ECO_LAYOUT_DIR)/$(TOP).v EQUIV_DIR=$(ECO_DIR)/equiv

# the eco's cells in red over the release layout
$(ECO_LAYOUT_DIR)/link_sync_eco_cells.png: $(ECO_LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO_LAYOUT_DIR)/final.def --release-def $(LAYOUT_DIR)/final.def \
	  --lef $(ECO_LEF) --output $@
doc/link_sync_eco.png: $(ECO_LAYOUT_DIR)/link_sync_eco_cells.png
	convert $< -resize 400x -colors 64 PNG8:$@
