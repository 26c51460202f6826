# Plankton-DIR functional ECO rules, included by the top Makefile after flow/flow.mk

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_CONFIG := signoff/plankton_dir_eco.toml

# The ECO starts from the routed and repaired base, ahead of fill, which is the database that
# flow/final.tcl reads. ECO_SKIP_ROUTE = 1 leaves routing out, for a trial on an unrouted base.
ECO_BASE_DIR ?= build/plankton_dir
ECO_BASE_FLOW_DIR ?= build/flow
ECO_BASE_ODB ?= $(ECO_BASE_DIR)/route_eco.odb
ECO_BASE_CHAINS ?= $(ECO_BASE_FLOW_DIR)/reports/scan_chains.txt
ECO_SKIP_ROUTE ?= 0

.PHONY: eco-src eco-synth eco eco-final eco-gds eco-views eco-check eco-signoff-run

# A make below with RESULT_DIR at the ECO's folder reuses the base's GDS rule, and must not see
# these rules a second time
ifneq ($(RESULT_DIR),$(ECO_DIR))

eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_DIR)/synth.v
eco: $(ECO_DIR)/route_eco.odb
eco-final: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

# Copy the tracked files and apply the RTL patch, and the testbench patch if there is one
$(ECO_SRC)/.patched: eco/rtl.patch $(RTL_FILES) $(wildcard eco/tb.patch)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(ECO_SRC)
	patch -p0 -d $(ECO_SRC) --forward --batch < eco/rtl.patch
	@if [ -f eco/tb.patch ]; then patch -p0 -d $(ECO_SRC) --forward --batch < eco/tb.patch; \
	  else echo "ECO: no eco/tb.patch, the testbench is copied unchanged"; fi
	python3 -c 'import json, sys; \
	  design = json.load(open("$(ECO_SRC)/design.json")); \
	  root = "$(ECO_SRC)/"; \
	  design["files"] = [root + name for name in design["files"]]; \
	  design["inc"] = [root + name for name in design["inc"]]; \
	  design["bench"]["files"] = [root + name for name in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [root + name for name in design["bench"]["inc"]]; \
	  design["spec"] = root + design["spec"]; \
	  design["model"] = root + design["model"]; \
	  json.dump(design, open("$(ECO_DIR)/design.json", "w"), indent=2)'
	touch $@

# Synthesize the patched RTL with the base's own script
$(ECO_DIR)/synth.v: $(ECO_SRC)/.patched flow/synth.tcl $(FLOW_SCRIPTS)
	@mkdir -p $(ECO_FLOW_DIR)/logs
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')" \
	  RESULT_DIR=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW_DIR) \
	  timeout $(FLOW_TIMEOUT) yosys -q -c flow/synth.tcl -l $(ECO_FLOW_DIR)/logs/synth.log > /dev/null
	@echo "ECO synthesis: $$(cat $(ECO_DIR)/synth_cells.txt) cells, buffers and ties aside"

# Rectify the routed base against the ECO netlist
# The stage may route the whole database again (flow/route_whole.tcl), which took 1 h 18 min at 11
# threads on run B10's ECO database (trial T27), after the routed edit's passes: it may run four
# times a stage's limit.
$(ECO_DIR)/route_eco.odb: $(ECO_BASE_ODB) $(ECO_DIR)/synth.v flow/eco.tcl flow/macro_reach.tcl flow/patch_lookup.tcl flow/slew_split.tcl flow/flavor_paths.tcl flow/flavor.tcl flow/eco_netlist.py flow/routed_edit.tcl flow/route_edit.tcl flow/route_check.tcl flow/route_whole.tcl flow/extract.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@echo "ECO on $(ECO_BASE_ODB)"
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_NETLIST=$(ECO_DIR)/synth.v ECO_SKIP_ROUTE=$(ECO_SKIP_ROUTE) \
	  ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) RESULT_DIR=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW_DIR) \
	  timeout $$(( 4 * $(FLOW_TIMEOUT) )) openroad -no_init -exit -threads $(FLOW_THREADS) -log $(ECO_FLOW_DIR)/logs/eco.log \
	  flow/eco.tcl > $(ECO_FLOW_DIR)/logs/eco.out || { tail -3 $(ECO_FLOW_DIR)/logs/eco.out; exit 1; }
	@grep "^ECO:" $(ECO_FLOW_DIR)/logs/eco.log | grep -v "placed" | tail -15

# Fill and final database with the base's script
$(ECO_DIR)/final.odb: $(ECO_DIR)/route_eco.odb flow/final.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	@echo "ECO fill and final database"
	RESULT_DIR=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW_DIR) $(OPENROAD) -log $(ECO_FLOW_DIR)/logs/final.log flow/final.tcl \
	  > $(ECO_FLOW_DIR)/logs/final.out || { tail -3 $(ECO_FLOW_DIR)/logs/final.out; exit 1; }
	@cat $(ECO_FLOW_DIR)/reports/final_wns.rpt

# Stream with the base's GDS rule
# -o keeps the make below from following final.odb back to a synthesis of the base RTL.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	rm -f $@
	$(MAKE) --no-print-directory RESULT_DIR=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW_DIR) -o $(ECO_DIR)/final.odb $@

# Hand-off views of the ECO revision with the base's rules
eco-views: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory RESULT_DIR=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW_DIR) -o $(ECO_DIR)/final.odb \
	  -o $(ECO_DIR)/final.gds views

# Hold the ECO to its cell count, its reach around the directory macros and the frozen tree
ECO_CHECK_ODB ?= $(ECO_DIR)/final.odb
eco-check:
	@mkdir -p $(ECO_FLOW_DIR)/logs
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_CHECK_ODB=$(ECO_CHECK_ODB) \
	  timeout $(FLOW_TIMEOUT) openroad -no_init -exit -threads $(FLOW_THREADS) -log $(ECO_FLOW_DIR)/logs/eco_check.log \
	  scripts/eco_check.tcl > $(ECO_FLOW_DIR)/logs/eco_check.out || { grep "^ECO check" $(ECO_FLOW_DIR)/logs/eco_check.out | tail -8; exit 1; }
	@grep "^ECO check" $(ECO_FLOW_DIR)/logs/eco_check.out | grep -v "^ECO check: cell" | tail -8

# Judge the ECO revision, then run its own checks whatever the verdict: the extent check, the scan
# shift through every chain of the ECO database and the spare pool, which the ECO leaves whole
eco-signoff-run:
	@status=0; \
	timeout 21600 $(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/plankton_dir_eco || status=1; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	SCAN_RUN=eco scripts/scan_shift_sim.sh $(ECO_DIR)/final.odb $(ECO_FLOW_DIR)/reports/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory spares SPARES_DB=$(ECO_DIR)/final.odb || status=1; \
	exit $$status

endif

# Map the ECO patch onto the spare pool of a placed trial base, with the cells of the pool alone
# The mapped database goes to its own folder. A run with SPARE_MAP_WITHOUT, which takes the named
# kinds out of the pool, needs a folder of its own too, since make does not see a changed setting.
SPARE_BASE_ODB ?= $(RESULT_DIR)/place.odb
SPARE_BASE_FLOW_DIR ?= $(FLOW_DIR)
SPARE_POOL_LIST ?= $(SPARE_BASE_FLOW_DIR)/reports/spare_pool.txt
SPARE_BASE_CHAINS ?= $(SPARE_BASE_FLOW_DIR)/reports/scan_chains.txt
SPARE_TRIAL_DIR ?= build/spare_trial
SPARE_MAP_WITHOUT ?=

.PHONY: spare-trial
spare-trial: $(SPARE_TRIAL_DIR)/spare_map.odb

$(SPARE_TRIAL_DIR)/spare_map.odb: $(SPARE_BASE_ODB) $(SPARE_POOL_LIST) $(SPARE_BASE_CHAINS) $(ECO_DIR)/synth.v flow/spare_map.tcl flow/spare_map.py flow/eco_netlist.py flow/macro_reach.tcl flow/patch_lookup.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(SPARE_TRIAL_DIR)/logs
	@echo "Spare map on $(SPARE_BASE_ODB)"
	SPARE_MAP_BASE_ODB=$(SPARE_BASE_ODB) SPARE_MAP_POOL=$(SPARE_POOL_LIST) SPARE_MAP_CHAINS=$(SPARE_BASE_CHAINS) \
	  SPARE_MAP_NETLIST=$(ECO_DIR)/synth.v SPARE_MAP_WITHOUT="$(SPARE_MAP_WITHOUT)" \
	  RESULT_DIR=$(SPARE_TRIAL_DIR) FLOW_DIR=$(SPARE_TRIAL_DIR) \
	  $(OPENROAD) -log $(SPARE_TRIAL_DIR)/logs/spare_map.log flow/spare_map.tcl > $(SPARE_TRIAL_DIR)/logs/spare_map.out \
	  || { grep -E "^(Spare map:|Error)" $(SPARE_TRIAL_DIR)/logs/spare_map.out | tail -40; exit 1; }
	@grep "^Spare map:" $(SPARE_TRIAL_DIR)/logs/spare_map.out | tail -40
