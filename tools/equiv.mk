EQUIV_DIR ?= build/equiv
EQUIV_WALL ?= 900
LAYOUT_DIR ?= build/layout
EQUIV_PLACED_DB ?= $(FLOW_DIR)/placed.odb
EQUIV_ROUTED ?= $(LAYOUT_DIR)/$(TOP).v

# scan is stitched after synthesis
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_SCAN_HOLD ?= scan_en=0

# a gate swapped for its dual in the broken copy
EQUIV_FAULT_CELL ?= AND2x2_ASAP7_75t_R
EQUIV_FAULT_INTO ?= OR2x2_ASAP7_75t_R

equiv_macros = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['macros']))")
EQUIV_FLAVORS ?= LVT RVT
equiv_libs = $(foreach flavor,$(EQUIV_FLAVORS),$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) \
  $(foreach macro,$(equiv_macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# keep the default goal of the makefile that includes this one
equiv_default_goal := $(.DEFAULT_GOAL)

.PHONY: equiv-synth equiv-placed equiv-routed equiv-fault

# proof folder, netlist it needs, reference options
define equiv_inputs
	@test -f $(2) || (echo "equiv: $(2) is missing"; false)
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(equiv_libs)) $(addprefix --blackbox ,$(equiv_macros)) $(3) \
	  --threads $(THREADS) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || (tail -20 $(1)/ref.log; false)
	cp -r $(FLOW_DIR)/synth/stages $(1)/in/stages
endef

# proof folder, job options
define equiv_job
	python3 tools/equiv_job.py --design $(DESIGN_JSON) --work $(1) --reference in/ref.v --netlist in/$(TOP).v \
	  $(addprefix --lib ,$(equiv_libs)) --hints in/stages --threads $(THREADS) --wall $(EQUIV_WALL) $(2)
endef

# the checker refuses a path through a symbolic link, and build/ is one
define equiv_check
	cd "$$(realpath $(1))" && $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; false)
	@grep Verdict $(1)/eqcheck.out
endef

equiv-synth:
	$(call equiv_inputs,$(EQUIV_DIR)/synth,$(NETLIST))
	cp $(NETLIST) $(EQUIV_DIR)/synth/in/$(TOP).v
	$(call equiv_job,$(EQUIV_DIR)/synth)
	$(call equiv_check,$(EQUIV_DIR)/synth)

equiv-placed:
	$(call equiv_inputs,$(EQUIV_DIR)/placed,$(EQUIV_PLACED_DB),$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)))
	EQUIV_DB=$(EQUIV_PLACED_DB) EQUIV_NETLIST=$(EQUIV_DIR)/placed/placed.v $(LAYOUT_RUN) tools/netlist_from_db.tcl \
	  > $(EQUIV_DIR)/placed/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/placed/netlist.log; false)
	python3 tools/drop_ports.py $(EQUIV_DIR)/placed/placed.v $(EQUIV_DIR)/placed/in/$(TOP).v --top $(TOP) \
	  $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS))
	$(call equiv_job,$(EQUIV_DIR)/placed,$(addprefix --hold ,$(EQUIV_SCAN_HOLD)))
	$(call equiv_check,$(EQUIV_DIR)/placed)

equiv-routed:
	$(call equiv_inputs,$(EQUIV_DIR)/routed,$(EQUIV_ROUTED),$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)))
	python3 tools/drop_ports.py $(EQUIV_ROUTED) $(EQUIV_DIR)/routed/in/$(TOP).v --top $(TOP) \
	  $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS))
	$(call equiv_job,$(EQUIV_DIR)/routed,$(addprefix --hold ,$(EQUIV_SCAN_HOLD)))
	$(call equiv_check,$(EQUIV_DIR)/routed)

# passes only where the checker finds the broken copy unequal (exit 1)
equiv-fault:
	$(call equiv_inputs,$(EQUIV_DIR)/fault,$(NETLIST))
	python3 tools/flip_cell.py $(NETLIST) $(EQUIV_DIR)/fault/in/$(TOP).v --from $(EQUIV_FAULT_CELL) --to $(EQUIV_FAULT_INTO)
	$(call equiv_job,$(EQUIV_DIR)/fault)
	cd "$$(realpath $(EQUIV_DIR)/fault)" && { $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; test $$? -eq 1 \
	  || { tail -20 eqcheck.out; echo "equiv-fault: the broken netlist was not found unequal"; false; }; }
	@grep Verdict $(EQUIV_DIR)/fault/eqcheck.out

.DEFAULT_GOAL := $(equiv_default_goal)
