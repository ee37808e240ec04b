# synthesis, floorplan and placement; each stage reruns when the content of its inputs changes

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR PLATFORM_DIR

TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])" 2>/dev/null)
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
NETLIST = $(FLOW_DIR)/synth/$(TOP).v
SDC_FILES = $(wildcard constraints/*.sdc)
FLOW_COMMON = tools/tools.mk flow/settings.tcl flow/load.tcl

# a stamp holds the hash of its inputs and is rewritten only when that changes
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place check_floorplan FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/placed.json

# eco-equiv-routed points FLOW_DIR at the eco's folder, whose synthesis takes its recipes from
# eco/eco.mk, so these rules add only prerequisites there
$(FLOW_DIR)/stamps/synth: tools/tools.mk tools/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) FORCE
ifneq ($(FLOW_DIR),$(ECO_DIR))
	$(stamp)
endif
$(NETLIST): $(FLOW_DIR)/stamps/synth
ifneq ($(FLOW_DIR),$(ECO_DIR))
	@mkdir -p $(FLOW_DIR)/synth
	$(SYNTH_RUN) $(FLOW_DIR)/synth $(TOP) $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth/synth.log; false)
endif

# stage, its script, the database it reads, other inputs
define layout_stage
$(FLOW_DIR)/stamps/$(1): flow/$(1).tcl $(2) $(FLOW_COMMON) $(3) FORCE
	$$(stamp)
$(FLOW_DIR)/$(4): $(FLOW_DIR)/stamps/$(1)
	NETLIST=$(NETLIST) $(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; false)
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),,floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/floorplan.odb,,scan_swap.odb))
$(eval $(call layout_stage,macros,$(FLOW_DIR)/scan_swap.odb,,macros.odb))
$(eval $(call layout_stage,pins,$(FLOW_DIR)/macros.odb,,pins.odb))
$(eval $(call layout_stage,grid,$(FLOW_DIR)/pins.odb,,grid.odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/grid.odb,flow/timing.tcl $(SDC_FILES),place.odb))
$(eval $(call layout_stage,scan_chains,$(FLOW_DIR)/place.odb,flow/timing.tcl $(SDC_FILES),scan_chains.odb))
$(eval $(call layout_stage,detail,$(FLOW_DIR)/scan_chains.odb,flow/timing.tcl $(SDC_FILES),placed.odb))
$(eval $(call layout_stage,report,$(FLOW_DIR)/placed.odb,flow/timing.tcl $(SDC_FILES),placed.json))

check_floorplan: $(FLOW_DIR)/placed.json
	python3 scripts/check_floorplan.py $(FLOW_DIR)/placed.json flow/settings.tcl

# unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
.PHONY: flow-checks
flow-checks: $(FLOW_DIR)/placed.odb
	$(if $(EXTRA_SDC),EXTRA_SDC=$(EXTRA_SDC)) $(LAYOUT_RUN) flow/flow_checks.tcl > $(FLOW_DIR)/flow_checks.log 2>&1; status=$$?; \
	grep -E "STA-[0-9]+" $(FLOW_DIR)/flow_checks.log | grep -Ei "not found|matched no|no .* matched" && status=1; \
	tail -n 5 $(FLOW_DIR)/flow_checks.log; exit $$status

# the check must fail on a constraint that matches nothing and on unclocked registers
.PHONY: flow-checks-fault
flow-checks-fault: $(FLOW_DIR)/placed.odb
	! $(MAKE) --no-print-directory flow-checks EXTRA_SDC=tests/cases/flow_checks/unmatched.sdc
	! $(MAKE) --no-print-directory flow-checks EXTRA_SDC=tests/cases/flow_checks/unclocked.sdc
