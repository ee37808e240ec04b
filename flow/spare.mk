# spare fabric of the 1.1 GHz grade: spare groups in the free sites of the routed release 1.2
# database, their tie nets routed and the fill put back; nothing of the release moves

SPARE_DIR ?= build/grade_1100_spare
SPARE_FLOW_DIR = $(SPARE_DIR)/flow
SPARE_LAYOUT_DIR = $(SPARE_DIR)/layout
SPARE_SIGNOFF_CONFIG := signoff/link_sync_1100_spare.toml
SPARE_GROUPS = $(SPARE_FLOW_DIR)/spare_groups.tsv
SPARE_RUN = GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) RELEASE_FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_DIR=$(SPARE_FLOW_DIR) \
  SPARE_GROUPS=$(SPARE_GROUPS) $(LAYOUT_RUN)
SPARE_COMMON = flow/spare_settings.tcl flow/settings.tcl flow/corners.tcl flow/timing.tcl $(GRADE_SETTINGS_FILE) $(GRADE_SDC_FILES)

.PHONY: spare-groups spare-layout spare-views spare-own-checks spare-slvt-paths spare-lef-compare spare-xcheck \
  spare-readback spare-paths spare-census spare-census-negative spare-signoff-slack spare-map

ifndef GRADE_SETTINGS
$(GRADE_FLOW_DIR)/route.odb: | grade-layout
endif

# groups along the data flow, and a regular grid behind them
spare-groups: $(SPARE_GROUPS)
$(SPARE_FLOW_DIR)/stamps/groups: flow/spare_groups.tcl $(SPARE_COMMON) $(GRADE_FLOW_DIR)/route.odb FORCE
	$(stamp)
$(SPARE_GROUPS): $(SPARE_FLOW_DIR)/stamps/groups
	$(SPARE_RUN) flow/spare_groups.tcl > $(SPARE_FLOW_DIR)/spare_groups.log 2>&1 || (tail -20 $(SPARE_FLOW_DIR)/spare_groups.log; false)

$(SPARE_FLOW_DIR)/stamps/spares: flow/spares.tcl $(SPARE_COMMON) $(SPARE_GROUPS) $(GRADE_FLOW_DIR)/route.odb FORCE
	$(stamp)
$(SPARE_FLOW_DIR)/spares.odb: $(SPARE_FLOW_DIR)/stamps/spares
	$(SPARE_RUN) flow/spares.tcl > $(SPARE_FLOW_DIR)/spares.log 2>&1 || (tail -20 $(SPARE_FLOW_DIR)/spares.log; false)

# final database, def, netlist and parasitics; the views are made again whenever the layout is
spare-layout: $(SPARE_LAYOUT_DIR)/final.def
ifndef GRADE_SETTINGS
$(SPARE_LAYOUT_DIR)/final.def: $(SPARE_FLOW_DIR)/spares.odb flow/finish.tcl
	GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_DIR=$(SPARE_FLOW_DIR) LAYOUT_DIR=$(SPARE_LAYOUT_DIR) ROUTED_DB=spares.odb \
	  $(LAYOUT_RUN) flow/finish.tcl > $(SPARE_FLOW_DIR)/finish.log 2>&1 || (tail -20 $(SPARE_FLOW_DIR)/finish.log; false)
	rm -f $(SPARE_VIEW_FILES)
endif

# hand-off views by the grade's rules, with the shift mode at TT as well
SPARE_SHIFT_CORNERS = ss tt ff
SPARE_VIEW_FILES = $(subst $(LAYOUT_DIR)/,$(SPARE_LAYOUT_DIR)/,$(VIEW_FILES) $(LAYOUT_DIR)/link_sync_shift_tt.lib \
  $(LAYOUT_DIR)/link_sync.png)
SPARE_MAP = $(SPARE_LAYOUT_DIR)/link_sync_spares.tsv

spare-views: $(SPARE_LAYOUT_DIR)/final.def
	$(GRADE_MAKE) FLOW_DIR=$(SPARE_FLOW_DIR) LAYOUT_DIR=$(SPARE_LAYOUT_DIR) SHIFT_VIEW_CORNERS="$(SPARE_SHIFT_CORNERS)" \
	  -o $(SPARE_LAYOUT_DIR)/final.def $(SPARE_VIEW_FILES)
	$(MAKE) --no-print-directory $(SPARE_MAP)

# spare census and the map of every spare for the chip's ECO work
SPARE_CENSUS = python3 scripts/spare_census.py --lef $(CHECK_LEFS) --groups $(SPARE_GROUPS) \
  --settings flow/spare_settings.tcl --scan-chains $(GRADE_FLOW_DIR)/scan_chains.txt
spare-map: $(SPARE_MAP)
$(SPARE_MAP): $(SPARE_LAYOUT_DIR)/final.def scripts/spare_census.py flow/spare_settings.tcl
	@mkdir -p $(SPARE_DIR)/checks
	$(SPARE_CENSUS) --def $(SPARE_LAYOUT_DIR)/final.def --json $(SPARE_DIR)/checks/spare_census.json --map $@ \
	  > $(SPARE_DIR)/checks/spare_census.txt 2>&1 || (tail -20 $(SPARE_DIR)/checks/spare_census.txt; false)

spare-census: spare-views
	@mkdir -p $(SPARE_DIR)/checks
	$(SPARE_CENSUS) --def $(SPARE_LAYOUT_DIR)/final.def --json $(SPARE_DIR)/checks/spare_census.json

# the census must fail on a spare input tied in another group, a spare output put to use and a missing spare
SPARE_NEGATIVE_DIR = $(SPARE_DIR)/checks/negative
spare-census-negative: spare-views
	@mkdir -p $(SPARE_NEGATIVE_DIR)
	for case in move-input:ties connect-output:outputs drop-cell:groups; do \
	  fault=$${case%%:*}; check=$${case##*:}; \
	  python3 scripts/spare_faults.py $$fault --input $(SPARE_LAYOUT_DIR)/final.def --output $(SPARE_NEGATIVE_DIR)/$$fault.def \
	    --lef $(CHECK_LEFS) || exit 1; \
	  if $(SPARE_CENSUS) --def $(SPARE_NEGATIVE_DIR)/$$fault.def --json $(SPARE_NEGATIVE_DIR)/$$fault.json \
	    > $(SPARE_NEGATIVE_DIR)/$$fault.log 2>&1; then echo "census passed a $$fault fault"; exit 1; fi; \
	  grep -m1 "fault: $$check:" $(SPARE_NEGATIVE_DIR)/$$fault.log || exit 1; \
	done

# own checks of the grade on the spare base
SPARE_CHECKS = LAYOUT_DEF=$(SPARE_LAYOUT_DIR)/final.def LAYOUT_NETLIST=$(SPARE_LAYOUT_DIR)/link_sync.v \
  LAYOUT_SPEF=$(SPARE_LAYOUT_DIR)/link_sync_ss.spef LAYOUT_SPEF_FF=$(SPARE_LAYOUT_DIR)/link_sync_ff.spef \
  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc FLOORPLAN_REPORT=$(GRADE_FLOW_DIR)/floorplan.log \
  SCAN_CHAINS=$(GRADE_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(SPARE_DIR)/checks CHECK_SPARES=spare_
spare-own-checks: spare-views
	$(MAKE) --no-print-directory -k own-checks $(SPARE_CHECKS)

spare-xcheck: eco-xcheck

spare-readback: spare-views
	$(GRADE_MAKE) FLOW_DIR=$(SPARE_FLOW_DIR) LAYOUT_DIR=$(SPARE_LAYOUT_DIR) -o $(SPARE_LAYOUT_DIR)/final.def readback \
	  READBACK_REF=build/signoff/link_sync_1100_spare READBACK_DIR=$(SPARE_DIR)/readback \
	  READBACK_LIMITS=signoff/link_sync_1100.limits.toml

spare-paths:
	python3 scripts/path_classes.py build/signoff/link_sync_1100_spare/timing

spare-slvt-paths: spare-views
	python3 scripts/slvt_paths.py --def $(SPARE_LAYOUT_DIR)/final.def --sdc $(GRADE_SDC_DIR)/func.sdc \
	  --spef $(SPARE_LAYOUT_DIR)/link_sync_ss.spef --lef $(CHECK_LEFS) --libs $(CHECK_LIBS_SS) \
	  --openroad $(OPENROAD) --threads 4 --work $(SPARE_DIR)/checks/slvt --json $(SPARE_DIR)/checks/slvt.json

# the spare base's abstract against release 1.2's, in outline and pins
spare-lef-compare: spare-views grade-views
	python3 scripts/lef_compare.py $(GRADE_LAYOUT_DIR)/link_sync.lef $(SPARE_LAYOUT_DIR)/link_sync.lef

spare-signoff-slack: spare-views
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/spare_slack -j $(SIGNOFF_JOBS)

# own proof of the spare base's routed netlist against the patched RTL, scan held off
.PHONY: spare-equiv-routed
spare-equiv-routed: spare-views
	$(GRADE_MAKE) equiv-routed EQUIV_DIR=$(SPARE_DIR)/equiv EQUIV_ROUTED=$(SPARE_LAYOUT_DIR)/$(TOP).v

# the spares in red over the release 1.2 layout, and its small copy
$(SPARE_LAYOUT_DIR)/link_sync_spare_cells.png: $(SPARE_LAYOUT_DIR)/final.def $(GRADE_LAYOUT_DIR)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(SPARE_LAYOUT_DIR)/final.def --release-def $(GRADE_LAYOUT_DIR)/final.def \
	  --lef $(CHECK_LEFS) --output $@
doc/link_sync_1100_spare.png: $(SPARE_LAYOUT_DIR)/link_sync_spare_cells.png
	convert $< -resize 400x -colors 64 PNG8:$@

# metal-only trial on a copy of the spare base: an inverter pair of the nearest group put into the
# D input of a register port register, routed on the lower layers; it is not released
SPARE_TRIAL_DIR ?= build/spare_trial
SPARE_TRIAL_FLOW_DIR = $(SPARE_TRIAL_DIR)/flow
SPARE_TRIAL_LAYOUT_DIR = $(SPARE_TRIAL_DIR)/layout
SPARE_TRIAL_CONFIG := signoff/link_sync_1100_spare_trial.toml
.PHONY: spare-trial spare-trial-signoff

$(SPARE_TRIAL_FLOW_DIR)/stamps/trial: flow/spare_trial.tcl flow/spare_trial_settings.tcl $(SPARE_COMMON) $(SPARE_FLOW_DIR)/spares.odb FORCE
	$(stamp)
$(SPARE_TRIAL_FLOW_DIR)/trial.odb: $(SPARE_TRIAL_FLOW_DIR)/stamps/trial
	GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) SPARE_FLOW_DIR=$(SPARE_FLOW_DIR) FLOW_DIR=$(SPARE_TRIAL_FLOW_DIR) \
	  $(LAYOUT_RUN) flow/spare_trial.tcl > $(SPARE_TRIAL_FLOW_DIR)/trial.log 2>&1 || (tail -20 $(SPARE_TRIAL_FLOW_DIR)/trial.log; false)
ifndef GRADE_SETTINGS
$(SPARE_TRIAL_LAYOUT_DIR)/final.def: $(SPARE_TRIAL_FLOW_DIR)/trial.odb flow/finish.tcl
	GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_DIR=$(SPARE_TRIAL_FLOW_DIR) LAYOUT_DIR=$(SPARE_TRIAL_LAYOUT_DIR) ROUTED_DB=trial.odb \
	  $(LAYOUT_RUN) flow/finish.tcl > $(SPARE_TRIAL_FLOW_DIR)/finish.log 2>&1 || (tail -20 $(SPARE_TRIAL_FLOW_DIR)/finish.log; false)
	rm -f $(SPARE_TRIAL_LAYOUT_DIR)/final.gds
$(SPARE_TRIAL_LAYOUT_DIR)/final.gds: $(SPARE_TRIAL_LAYOUT_DIR)/final.def scripts/merge_gds.py
	$(GRADE_MAKE) FLOW_DIR=$(SPARE_TRIAL_FLOW_DIR) LAYOUT_DIR=$(SPARE_TRIAL_LAYOUT_DIR) -o $< $@
endif

# the changed path at ss and ff, and the wiring of the two layouts compared layer by layer
spare-trial: $(SPARE_TRIAL_LAYOUT_DIR)/final.gds spare-views
	for layout in $(SPARE_FLOW_DIR):$(SPARE_LAYOUT_DIR):base $(SPARE_TRIAL_FLOW_DIR):$(SPARE_TRIAL_LAYOUT_DIR):trial; do \
	  for corner in ss ff; do \
	    log=$(SPARE_TRIAL_DIR)/path_$${layout##*:}_$$corner.log; \
	    GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_DIR=$${layout%%:*} LAYOUT_DIR=$$(echo $$layout | cut -d: -f2) \
	      TIMING_CORNER=$$corner $(LAYOUT_RUN) flow/spare_trial_paths.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    echo "$${layout##*:} $$corner: $$(grep -m1 -E 'slack' $$log)"; \
	  done; \
	done
	python3 scripts/wire_compare.py --base $(SPARE_LAYOUT_DIR)/final.def --changed $(SPARE_TRIAL_LAYOUT_DIR)/final.def \
	  --json $(SPARE_TRIAL_DIR)/wires.json

# the groups that a metal change can break
spare-trial-signoff: spare-trial
	$(SIGNOFF) run $(SPARE_TRIAL_CONFIG) --only logic,layout,timing,decks --out build/signoff/spare_trial -j $(SIGNOFF_JOBS)
