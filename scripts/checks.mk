# own checks of the targets that sign-off does not measure

PYTHON ?= python3
OPENROAD ?= openroad
VERILATOR ?= verilator
YOSYS ?= yosys
CHECK_THREADS ?= 2
CHECK_DIR ?= build/checks

# layout under check
LAYOUT_DEF ?= build/layout/final.def
LAYOUT_NETLIST ?= build/layout/link_sync.v
LAYOUT_SPEF ?= build/layout/link_sync_ss.spef
LAYOUT_SPEF_FF ?= build/layout/link_sync_ff.spef
FUNC_SDC ?= constraints/func.sdc
FLOORPLAN_REPORT ?= build/flow/floorplan.log
SCAN_CHAINS ?= build/flow/scan_chains.txt
# name prefix of spare flops, whose clocks are tied and which stay off the chains; none in the releases
CHECK_SPARES ?=

# kit views
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_MACROS ?= fakeregfile_128x64 fakeram7_256x32
CHECK_LEFS ?= $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS),$(KIT_DIR)/lef/$(macro).lef)
check_cell_libs = $(filter-out %_250407.lib.gz, \
  $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_2*.lib*))))
CHECK_MACRO_LIBS ?= $(foreach macro,$(CHECK_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
CHECK_LIBS_SS ?= $(call check_cell_libs,SS) $(CHECK_MACRO_LIBS)
CHECK_LIBS_FF ?= $(call check_cell_libs,FF) $(CHECK_MACRO_LIBS)
CHECK_LIBS_TT ?= $(call check_cell_libs,TT)

# scheduled clock groups as NAME=MASTER/PIN, left empty where a design has none
CLOCK_GROUPS ?= lane_read=fakeregfile_128x64/rclk lane_write=fakeregfile_128x64/wclk \
  schedule=fakeram7_256x32/clk

# shift clock on every clock port, resets released
SHIFT_CLOCKS ?= clk_core clk_rxa clk_rxb clk_cfg
SHIFT_DRIVES ?= scan_en=1 scan_mode=1 rst_core_n=1 rst_rxa_n=1 rst_rxb_n=1 rst_cfg_n=1

CHECK_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: own-checks clock-check clock-wires cell-mix-check floorplan-check scan-shift-check

own-checks: clock-check clock-wires cell-mix-check floorplan-check scan-shift-check

# trunk nets on M5 to M7, leaf nets left to the router
clock-wires:
	$(PYTHON) $(CHECK_SCRIPTS)clock_wires.py --def $(LAYOUT_DEF) --json $(CHECK_DIR)/clock_wires.json

clock-check:
	$(PYTHON) $(CHECK_SCRIPTS)clock_check.py --def $(LAYOUT_DEF) --sdc $(FUNC_SDC) \
	  --spef $(LAYOUT_SPEF) --spef-ff $(LAYOUT_SPEF_FF) --lef $(CHECK_LEFS) --libs-ss $(CHECK_LIBS_SS) \
	  --libs-ff $(CHECK_LIBS_FF) \
	  $(if $(strip $(CLOCK_GROUPS)),$(addprefix --group ,$(CLOCK_GROUPS)),--no-groups) \
	  --openroad $(OPENROAD) --threads $(CHECK_THREADS) $(if $(CHECK_SPARES),--spares $(CHECK_SPARES)) \
	  --work $(CHECK_DIR)/clock --json $(CHECK_DIR)/clock.json

cell-mix-check:
	$(PYTHON) $(CHECK_SCRIPTS)cell_mix_check.py --def $(LAYOUT_DEF) --lef $(CHECK_LEFS) \
	  --json $(CHECK_DIR)/cell_mix.json

# die size frozen with the RTL
FROZEN_OUTLINE := 136.08 190.62
FLOORPLAN_UTILIZATION := 46.0

floorplan-check:
	$(PYTHON) $(CHECK_SCRIPTS)floorplan_targets.py --floorplan-report $(FLOORPLAN_REPORT) \
	  --def $(LAYOUT_DEF) --lef $(CHECK_LEFS) --outline $(FROZEN_OUTLINE) \
	  --utilization $(FLOORPLAN_UTILIZATION) --json $(CHECK_DIR)/floorplan.json

scan-shift-check:
	$(PYTHON) $(CHECK_SCRIPTS)scan_shift_sim.py --netlist $(LAYOUT_NETLIST) --chains $(SCAN_CHAINS) \
	  --lef $(CHECK_LEFS) --liberty $(CHECK_LIBS_TT) --clock $(SHIFT_CLOCKS) \
	  --drive $(SHIFT_DRIVES) --verilator $(VERILATOR) --yosys $(YOSYS) \
	  --threads $(CHECK_THREADS) $(if $(CHECK_SPARES),--spares $(CHECK_SPARES)) \
	  --work $(CHECK_DIR)/scan --json $(CHECK_DIR)/scan.json
