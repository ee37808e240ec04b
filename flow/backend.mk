# clock trees, routing, hand-off views and the ECO; same stamps as flow/flow.mk

ifndef FLOW_COMMON
include flow/flow.mk
endif

LAYOUT_DIR ?= build/layout
CTS_ARGS ?=
# commands of a configuration's own for its timing views, from tools/: none for releases 1.0
# and 1.1, whose views stay as released
VIEW_HOOK ?=
export LAYOUT_DIR CTS_ARGS VIEW_HOOK

BACKEND_COMMON = flow/settings.tcl flow/corners.tcl flow/timing.tcl $(SDC_FILES)
KIT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
VIEW_CORNERS = ss tt ff
SHIFT_VIEW_CORNERS = ss ff
VIEW_LOGS ?= $(FLOW_DIR)
VIEW_FILES = $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/link_sync.lef $(LAYOUT_DIR)/link_sync_pg.v \
  $(LAYOUT_DIR)/link_sync_func.sdc $(LAYOUT_DIR)/link_sync_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/link_sync_$(corner).lib) \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(LAYOUT_DIR)/link_sync_shift_$(corner).lib)

.PHONY: cts route finish views eco offsets readback readback-negative

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
finish: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/link_sync.png $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/link_sync_$(corner).lib)
views: $(VIEW_FILES)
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
# the eco's sub-makes point FLOW_DIR and LAYOUT_DIR at its folders, whose final.def, eco.odb and
# eco stamp take their recipes from eco/eco.mk, so these rules add only prerequisites there
$(LAYOUT_DIR)/final.def: $(FLOW_DIR)/stamps/finish
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
	ROUTED_DB=route.odb $(LAYOUT_RUN) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; false)
endif

# constraints of each mode as the timer holds them on the routed layout
$(LAYOUT_DIR)/link_sync_%.sdc: $(LAYOUT_DIR)/final.def flow/write_sdc.tcl flow/corners.tcl $(SDC_FILES)
	TIMING_MODE=$* $(LAYOUT_RUN) flow/write_sdc.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(VIEW_LOGS)/sdc_$*.log; false)

# timing views, one mode and corner a session; the abstract comes with func at ss
define timing_view
$(LAYOUT_DIR)/link_sync_$(1).lib $(4) &: $(LAYOUT_DIR)/link_sync_$(2).sdc flow/views.tcl flow/corners.tcl $(VIEW_HOOK)
	TIMING_MODE=$(2) TIMING_CORNER=$(3) $$(LAYOUT_RUN) flow/views.tcl > $(VIEW_LOGS)/views_$(1).log 2>&1 || (tail -20 $(VIEW_LOGS)/views_$(1).log; false)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner),func,$(corner),$(if $(filter ss,$(corner)),$(LAYOUT_DIR)/link_sync.lef))))
$(foreach corner,$(SHIFT_VIEW_CORNERS),$(eval $(call timing_view,shift_$(corner),shift,$(corner))))

# netlist for the chip's LVS
$(LAYOUT_DIR)/link_sync_pg.v: $(LAYOUT_DIR)/final.def flow/physical_netlist.tcl
	$(LAYOUT_RUN) flow/physical_netlist.tcl > $(VIEW_LOGS)/physical_netlist.log 2>&1 || (tail -20 $(VIEW_LOGS)/physical_netlist.log; false)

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
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
	$(stamp)
endif
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/stamps/eco
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
	$(LAYOUT_RUN) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || (tail -20 $(FLOW_DIR)/eco.log; false)
endif
$(FLOW_DIR)/stamps/eco_finish: $(FLOW_DIR)/eco.odb flow/finish.tcl flow/views.tcl flow/write_sdc.tcl flow/physical_netlist.tcl \
  scripts/merge_gds.py flow/picture.tcl
	ROUTED_DB=eco.odb $(LAYOUT_RUN) flow/finish.tcl > $(FLOW_DIR)/eco_finish.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_finish.log; false)
	rm -f $(VIEW_FILES) $(LAYOUT_DIR)/link_sync.png
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -o $(LAYOUT_DIR)/final.def $(VIEW_FILES) $(LAYOUT_DIR)/link_sync.png
	@touch $@

# the eco stage on a copy of the routed database, under a hold uncertainty that
# leaves misses for it to repair (runs/eco-trial.rst)
ECO_TRIAL_DIR ?= build/eco_trial
.PHONY: eco-trial
eco-trial: $(LAYOUT_DIR)/final.def
	mkdir -p $(ECO_TRIAL_DIR)
	cp $(FLOW_DIR)/route.odb $(FLOW_DIR)/route_ss.spef $(FLOW_DIR)/route_ff.spef $(ECO_TRIAL_DIR)/
	FLOW_DIR=$(ECO_TRIAL_DIR) EXTRA_SDC=tests/cases/eco/tight_hold.sdc $(LAYOUT_RUN) flow/eco.tcl \
	  > $(ECO_TRIAL_DIR)/eco.log 2>&1 || (tail -20 $(ECO_TRIAL_DIR)/eco.log; false)
	grep -E "worst slack|nets routed again|Number of violations" $(ECO_TRIAL_DIR)/eco.log | tail -n 6

# scheduled offsets of a layout, each corner timed alone: title, flow folder, layout folder
define offset_layout
$(2)/offsets_%.tsv: $(3)/final.def scripts/offset_table.tcl flow/early_groups.tcl flow/corners.tcl
	FLOW_DIR=$(2) LAYOUT_DIR=$(3) TIMING_CORNER=$$* OFFSET_REPORT=$$@ $$(LAYOUT_RUN) scripts/offset_table.tcl \
	  > $(2)/offsets_$$*.log 2>&1 || (tail -20 $(2)/offsets_$$*.log; false)
OFFSET_REPORTS += $(2)/offsets_ss.tsv $(2)/offsets_ff.tsv
OFFSET_LAYOUTS += --layout "$(1)" $(2)/offsets_ss.tsv $(2)/offsets_ff.tsv
endef

# one section of doc/offsets.rst a layout
$(eval $(call offset_layout,Release 1.0,$(FLOW_DIR),$(LAYOUT_DIR)))

# doc/offsets.rst itself is made in flow/release21.mk, from the layouts that make builds

# the views read back as a parent design reads them, against a whole sign-off run
READBACK_REF ?= build/signoff/link_sync
READBACK_DIR ?= build/readback
READBACK_LIMITS ?= signoff/link_sync.limits.toml
READBACK = python3 scripts/readback.py --views $(LAYOUT_DIR) --signoff $(READBACK_REF) --platform $(PLATFORM_DIR) \
  --limits $(READBACK_LIMITS) --threads $(THREADS)
NEGATIVE_DIR = $(READBACK_DIR)/negative

readback: $(VIEW_FILES)
	$(READBACK) --work $(READBACK_DIR)/views

# the read-back must fail on a pin moved to another edge, a missing arc, a budget that is not the
# specification's and a cell without a supply
readback-negative: $(VIEW_FILES)
	@mkdir -p $(NEGATIVE_DIR)
	python3 scripts/readback_faults.py move-pin --input $(LAYOUT_DIR)/link_sync.lef --pin 'east_valid[0]' --edge west \
	  --output $(NEGATIVE_DIR)/link_sync.lef
	! $(READBACK) --parts pins --lef $(NEGATIVE_DIR)/link_sync.lef --work $(NEGATIVE_DIR)/pin > $(NEGATIVE_DIR)/pin.log 2>&1
	grep -F 'fault: abstract: east_valid[0] on west M4, planned east M4' $(NEGATIVE_DIR)/pin.log
	python3 scripts/readback_faults.py drop-arc --input $(LAYOUT_DIR)/link_sync_ss.lib --pin 'rxa_word[0]' \
	  --timing-type setup_rising --output $(NEGATIVE_DIR)/link_sync_ss.lib
	! $(READBACK) --parts timing --liberty ss=$(NEGATIVE_DIR)/link_sync_ss.lib --work $(NEGATIVE_DIR)/arc > $(NEGATIVE_DIR)/arc.log 2>&1
	grep -F 'fault: func setup at ss: the parent read-back leaves 1 west A lanes inputs untimed that sign-off times, first rxa_word[0]' \
	  $(NEGATIVE_DIR)/arc.log
	python3 scripts/readback_faults.py change-delay --input $(LAYOUT_DIR)/link_sync_func.sdc --pin 'rxa_word[0]' --side max \
	  --value 450.0000 --output $(NEGATIVE_DIR)/link_sync_func.sdc
	! $(READBACK) --parts pins --sdc func=$(NEGATIVE_DIR)/link_sync_func.sdc --work $(NEGATIVE_DIR)/budget > $(NEGATIVE_DIR)/budget.log 2>&1
	grep -F "fault: func: rxa_word[0] max input delay 0.45 ns, the specification's budget 0.4 ns" $(NEGATIVE_DIR)/budget.log
	python3 scripts/readback_faults.py drop-supply --input $(LAYOUT_DIR)/link_sync_pg.v --supply VSS \
	  --output $(NEGATIVE_DIR)/link_sync_pg.v
	! $(READBACK) --parts netlist --physical-netlist $(NEGATIVE_DIR)/link_sync_pg.v --work $(NEGATIVE_DIR)/supply \
	  > $(NEGATIVE_DIR)/supply.log 2>&1
	grep -F 'fault: physical netlist: 1 instances without both supplies' $(NEGATIVE_DIR)/supply.log
