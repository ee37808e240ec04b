# clock trees, routing, hand-off views and the ECO; same stamps as flow/flow.mk

ifndef FLOW_COMMON
include flow/flow.mk
endif

LAYOUT_DIR ?= build/layout
CTS_ARGS ?=
export LAYOUT_DIR CTS_ARGS

BACKEND_COMMON = flow/settings.tcl flow/corners.tcl flow/timing.tcl $(SDC_FILES)
KIT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
VIEW_CORNERS = ss tt ff

.PHONY: cts route finish eco offsets

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
finish: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/link_sync.png $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/link_sync_$(corner).lib)
eco: $(FLOW_DIR)/stamps/eco_finish
offsets: doc/offsets.rst

# stage, its script, the database it reads, other inputs, what it writes
define backend_stage
$(FLOW_DIR)/stamps/$(1): flow/$(1).tcl $(2) $(BACKEND_COMMON) $(3) FORCE
	$$(stamp)
$(FLOW_DIR)/$(4): $(FLOW_DIR)/stamps/$(1)
	$(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; false)
endef

$(eval $(call backend_stage,cts,$(FLOW_DIR)/placed.odb,flow/early_groups.tcl,cts.odb))
$(eval $(call backend_stage,route,$(FLOW_DIR)/cts.odb,,route.odb))

# final database, def, netlist and parasitics
$(FLOW_DIR)/stamps/finish: flow/finish.tcl $(FLOW_DIR)/route.odb $(BACKEND_COMMON) FORCE
	$(stamp)
$(LAYOUT_DIR)/final.def: $(FLOW_DIR)/stamps/finish
	ROUTED_DB=route.odb $(LAYOUT_RUN) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; false)

# timing views, one corner a session
$(LAYOUT_DIR)/link_sync_%.lib: $(LAYOUT_DIR)/final.def flow/views.tcl flow/corners.tcl
	TIMING_CORNER=$* $(LAYOUT_RUN) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/views_$*.log; false)

# the memories have no layout of their own, so their cells stay empty
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(LAYOUT_DIR)/final.def --top link_sync \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) \
	  --gds $(KIT_GDS) --allow-empty 'fake.*' --output $@ > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; false)

$(LAYOUT_DIR)/link_sync.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; false)

# eco on the routed database, then the hand-off again from its result
# it reads the parasitics that finish extracted from route.odb
$(FLOW_DIR)/stamps/eco: flow/eco.tcl $(FLOW_DIR)/route.odb $(FLOW_DIR)/stamps/finish $(BACKEND_COMMON) FORCE | $(LAYOUT_DIR)/final.def
	$(stamp)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/stamps/eco
	$(LAYOUT_RUN) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || (tail -20 $(FLOW_DIR)/eco.log; false)
$(FLOW_DIR)/stamps/eco_finish: $(FLOW_DIR)/eco.odb flow/finish.tcl flow/views.tcl scripts/merge_gds.py flow/picture.tcl
	ROUTED_DB=eco.odb $(LAYOUT_RUN) flow/finish.tcl > $(FLOW_DIR)/eco_finish.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_finish.log; false)
	rm -f $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/link_sync.png $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/link_sync_$(corner).lib)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -o $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/link_sync.png \
	  $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/link_sync_$(corner).lib)
	@touch $@

# scheduled offsets, each corner timed alone
$(FLOW_DIR)/offsets_%.tsv: $(LAYOUT_DIR)/final.def scripts/offset_table.tcl flow/early_groups.tcl flow/corners.tcl
	TIMING_CORNER=$* OFFSET_REPORT=$@ $(LAYOUT_RUN) scripts/offset_table.tcl > $(FLOW_DIR)/offsets_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/offsets_$*.log; false)
doc/offsets.rst: $(FLOW_DIR)/offsets_ss.tsv $(FLOW_DIR)/offsets_ff.tsv scripts/offset_table.py
	python3 scripts/offset_table.py --slow $(FLOW_DIR)/offsets_ss.tsv --fast $(FLOW_DIR)/offsets_ff.tsv --output $@
