# Plankton-DIR flow rules, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
RESULT_DIR ?= build/plankton_dir

# Threads for openroad and yosys, and the longest that one stage may run
FLOW_THREADS ?= 8
FLOW_TIMEOUT ?= 3600

# Core clock period in ps and the die (width and height in um): release 1.1's die at 1250 ps, which
# the spare pool must fit, since sizing the core from the netlist and the pool would add a row
CLOCK_PERIOD_PS ?= 1250
DIE_SIZE_UM ?= 207.468 148.500

# Spare-cell pool: on for the 800 MHz base, off for the 900 MHz grade
SPARE_POOL ?= 1

# Settings a grade may change: extra restructuring rounds in synthesis, setup margins (ps) of the
# placement, clock tree and global route repairs, the tree's leaf clusters (sinks and um), the chain
# store's placement region freed from the tree stage on (1), the buffers that the tree may put ahead
# of a clock gate whose enable misses setup, the launching flops that the tree may clock one level
# earlier, and the global route's slew margin (percent) and clock leaf target (ps); empty keeps the
# scripts' own values
SYNTH_EXTRA_ROUNDS ?=
PLACE_SETUP_MARGIN ?=
CTS_SETUP_MARGIN ?=
GRT_SETUP_MARGIN ?=
CTS_CLUSTER_SIZE ?=
CTS_CLUSTER_DIAMETER ?=
CTS_FREE_CHAIN_REGION ?=
CTS_GATE_SKEW ?=
CTS_LAUNCH_ADVANCE ?=
GRT_SLEW_MARGIN ?=
GRT_CLOCK_SLEW_TARGET ?=

export FLOW_HOME FLOW_DIR RESULT_DIR FLOW_THREADS CLOCK_PERIOD_PS DIE_SIZE_UM SPARE_POOL
export SYNTH_EXTRA_ROUNDS PLACE_SETUP_MARGIN CTS_SETUP_MARGIN GRT_SETUP_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export CTS_FREE_CHAIN_REGION CTS_GATE_SKEW CTS_LAUNCH_ADVANCE GRT_SLEW_MARGIN GRT_CLOCK_SLEW_TARGET

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SCRIPTS := flow/setup.tcl
STAGE_SCRIPTS := $(FLOW_SCRIPTS) flow/spares.tcl
SDC_FILES := constraints/plankton_dir_func.sdc constraints/plankton_dir_shift.sdc
OPENROAD := timeout $(FLOW_TIMEOUT) openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan pdn place cts grt route route-eco final gds views images signoff signoff-run ci-flow early-signoff check-floorplan clean-flow

synth: $(RESULT_DIR)/synth.v
floorplan: $(RESULT_DIR)/floorplan.odb
pdn: $(RESULT_DIR)/pdn.odb
place: $(RESULT_DIR)/place.odb
cts: $(RESULT_DIR)/cts.odb
grt: $(RESULT_DIR)/grt.odb
route: $(RESULT_DIR)/route.odb
route-eco: $(RESULT_DIR)/route_eco.odb
final: $(RESULT_DIR)/final.odb
gds: $(RESULT_DIR)/final.gds

$(RESULT_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl $(FLOW_SCRIPTS)
	@mkdir -p $(FLOW_DIR)/logs $(RESULT_DIR)
	@echo "Synthesis: $(words $(RTL_FILES)) RTL files"
	RTL_FILES="$(RTL_FILES)" timeout $(FLOW_TIMEOUT) yosys -q -c flow/synth.tcl -l $(FLOW_DIR)/logs/synth.log > /dev/null
	@echo "Synthesis: $$(cat $(RESULT_DIR)/synth_cells.txt) cells, buffers and ties aside"

$(RESULT_DIR)/floorplan.odb: $(RESULT_DIR)/synth.v flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	@echo "Floorplan"
	$(OPENROAD) -log $(FLOW_DIR)/logs/floorplan.log flow/floorplan.tcl > $(FLOW_DIR)/logs/floorplan.out || { tail -3 $(FLOW_DIR)/logs/floorplan.out; exit 1; }
	@grep "^Floorplan:" $(FLOW_DIR)/logs/floorplan.log

$(RESULT_DIR)/pdn.odb: $(RESULT_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	@echo "Power grid"
	$(OPENROAD) -log $(FLOW_DIR)/logs/pdn.log flow/pdn.tcl > $(FLOW_DIR)/logs/pdn.out || { tail -3 $(FLOW_DIR)/logs/pdn.out; exit 1; }

$(RESULT_DIR)/place.odb: $(RESULT_DIR)/pdn.odb flow/place.tcl flow/scan.tcl flow/units.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	@echo "Placement"
	$(OPENROAD) -log $(FLOW_DIR)/logs/place.log flow/place.tcl > $(FLOW_DIR)/logs/place.out || { tail -3 $(FLOW_DIR)/logs/place.out; exit 1; }
	@cat $(FLOW_DIR)/reports/place_wns.rpt

$(RESULT_DIR)/cts.odb: $(RESULT_DIR)/place.odb flow/cts.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	@echo "Clock tree"
	$(OPENROAD) -log $(FLOW_DIR)/logs/cts.log flow/cts.tcl > $(FLOW_DIR)/logs/cts.out || { tail -3 $(FLOW_DIR)/logs/cts.out; exit 1; }
	@grep "^Clock tree:" $(FLOW_DIR)/logs/cts.log

$(RESULT_DIR)/grt.odb: $(RESULT_DIR)/cts.odb flow/grt.tcl flow/slew_split.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	@echo "Global route"
	$(OPENROAD) -log $(FLOW_DIR)/logs/grt.log flow/grt.tcl > $(FLOW_DIR)/logs/grt.out || { tail -3 $(FLOW_DIR)/logs/grt.out; exit 1; }
	@grep -A12 "Final congestion report" $(FLOW_DIR)/logs/grt.log | tail -13
	@cat $(FLOW_DIR)/reports/grt_wns.rpt

# Detailed routing took 1 h 57 min at 12 threads in run B2, and 3 h in run B3, whose later rounds
# shared the machine with trials and a CI run. The 900 MHz grade's run N2 had 338 markers left after
# nine rounds at 3 h 3 min, its later rounds taking about 19 minutes each, so the stage may take five
# hours.
$(RESULT_DIR)/route.odb: $(RESULT_DIR)/grt.odb flow/route.tcl $(STAGE_SCRIPTS)
	@echo "Detailed route"
	timeout $$(( 5 * $(FLOW_TIMEOUT) )) openroad -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/route.log \
	  flow/route.tcl > $(FLOW_DIR)/logs/route.out || { tail -3 $(FLOW_DIR)/logs/route.out; exit 1; }
	@grep "^Detailed route:" $(FLOW_DIR)/logs/route.log

$(RESULT_DIR)/route_eco.odb: $(RESULT_DIR)/route.odb flow/route_eco.tcl flow/slew_split.tcl flow/route_eco_apply.tcl flow/flavor.tcl flow/flavor_paths.tcl flow/routed_edit.tcl flow/route_edit.tcl flow/route_check.tcl flow/extract.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	@echo "Timing repair on the routed database"
	timeout $$(( 2 * $(FLOW_TIMEOUT) )) openroad -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/route_eco.log \
	  flow/route_eco.tcl > $(FLOW_DIR)/logs/route_eco.out || { tail -3 $(FLOW_DIR)/logs/route_eco.out; exit 1; }
	@cat $(FLOW_DIR)/reports/route_eco_wns.rpt
	$(OPENROAD) -log $(FLOW_DIR)/logs/route_eco_apply.log flow/route_eco_apply.tcl > $(FLOW_DIR)/logs/route_eco_apply.out || { tail -3 $(FLOW_DIR)/logs/route_eco_apply.out; exit 1; }
	@grep "^Route ECO" $(FLOW_DIR)/logs/route_eco_apply.out

$(RESULT_DIR)/final.odb: $(RESULT_DIR)/route_eco.odb flow/final.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	@echo "Fill and final database"
	$(OPENROAD) -log $(FLOW_DIR)/logs/final.log flow/final.tcl > $(FLOW_DIR)/logs/final.out || { tail -3 $(FLOW_DIR)/logs/final.out; exit 1; }
	@cat $(FLOW_DIR)/reports/final_wns.rpt

# Stream the GDS with the platform's layer map
# KLayout finds the LEFs relative to the DEF's folder, so the run-time technology file names them
# from there; streamed with other paths, the GDS would lose its vias with only a warning.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach flavor,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(RESULT_DIR)/final.gds: $(RESULT_DIR)/final.odb
	@echo "GDS"
	@mkdir -p $(FLOW_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(RESULT_DIR)
	GDS_ALLOW_EMPTY='fakeram_.*' timeout $(FLOW_TIMEOUT) klayout -zz -rd design_name=plankton_dir \
	  -rd in_def=$(RESULT_DIR)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$(RESULT_DIR)/final.part.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@if grep "WARNING\|ERROR" $(FLOW_DIR)/logs/gds.log | grep -v "fakeram_" | grep -q .; then \
	  grep "WARNING\|ERROR" $(FLOW_DIR)/logs/gds.log | grep -v "fakeram_" | head -5; exit 1; fi
	mv $(RESULT_DIR)/final.part.gds $@

# Hand-off views: a timing model for each corner, each in a session of its own, then the abstract,
# netlist, constraints, parasitics, GDS and pin order
VIEW_DIR := $(RESULT_DIR)/views
views: $(VIEW_DIR)/plankton_dir_slow.lib $(VIEW_DIR)/plankton_dir_typical.lib $(VIEW_DIR)/plankton_dir_fast.lib \
  $(VIEW_DIR)/plankton_dir_shift.sdc
	python3 scripts/check_view_modes.py $(VIEW_DIR)

$(VIEW_DIR)/plankton_dir_typical.lib: $(RESULT_DIR)/final.odb flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=typical $(OPENROAD) -log $(FLOW_DIR)/logs/views_typical.log flow/views.tcl > $(FLOW_DIR)/logs/views_typical.out || { tail -3 $(FLOW_DIR)/logs/views_typical.out; exit 1; }

$(VIEW_DIR)/plankton_dir_shift.sdc: $(RESULT_DIR)/final.odb flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) -log $(FLOW_DIR)/logs/views_shift.log flow/views.tcl > $(FLOW_DIR)/logs/views_shift.out || { tail -3 $(FLOW_DIR)/logs/views_shift.out; exit 1; }

$(VIEW_DIR)/plankton_dir_fast.lib: $(RESULT_DIR)/final.odb flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=fast $(OPENROAD) -log $(FLOW_DIR)/logs/views_fast.log flow/views.tcl > $(FLOW_DIR)/logs/views_fast.out || { tail -3 $(FLOW_DIR)/logs/views_fast.out; exit 1; }

$(VIEW_DIR)/plankton_dir_slow.lib: $(RESULT_DIR)/final.odb $(RESULT_DIR)/final.gds flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=slow $(OPENROAD) -log $(FLOW_DIR)/logs/views_slow.log flow/views.tcl > $(FLOW_DIR)/logs/views_slow.out || { tail -3 $(FLOW_DIR)/logs/views_slow.out; exit 1; }

# Hold the placed design to the specification's constraints and the floorplan
early-signoff: $(RESULT_DIR)/place.odb
	timeout $(FLOW_TIMEOUT) signoff run signoff/plankton_dir.toml --early $(RESULT_DIR)/place.odb

check-floorplan: $(RESULT_DIR)/place.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

ci-flow: place early-signoff check-floorplan

clean-flow:
	rm -rf $(FLOW_DIR) $(RESULT_DIR)

# Layout pictures: cells by unit after placement and after fill, and routing demand at global route
IMAGE_DIR := $(FLOW_DIR)/images
images: $(IMAGE_DIR)/place.png $(IMAGE_DIR)/final.png $(IMAGE_DIR)/congestion.png

$(IMAGE_DIR)/place.png $(IMAGE_DIR)/final.png: $(IMAGE_DIR)/%.png: $(RESULT_DIR)/%.odb scripts/layout_boxes.tcl scripts/layout_image.py
	@mkdir -p $(IMAGE_DIR)
	IMAGE_DB=$< IMAGE_BOXES=$(IMAGE_DIR)/$*.txt $(OPENROAD) scripts/layout_boxes.tcl > $(IMAGE_DIR)/$*.log || { tail -3 $(IMAGE_DIR)/$*.log; exit 1; }
	klayout -zz -rd boxes=$(IMAGE_DIR)/$*.txt -rd image=$@ -r scripts/layout_image.py >> $(IMAGE_DIR)/$*.log || { tail -3 $(IMAGE_DIR)/$*.log; exit 1; }
	@tail -1 $(IMAGE_DIR)/$*.log

$(IMAGE_DIR)/congestion.png: $(RESULT_DIR)/grt.odb scripts/congestion_boxes.tcl scripts/layout_image.py
	@mkdir -p $(IMAGE_DIR)
	IMAGE_DB=$< IMAGE_BOXES=$(IMAGE_DIR)/congestion.txt $(OPENROAD) scripts/congestion_boxes.tcl > $(IMAGE_DIR)/congestion.log || { tail -3 $(IMAGE_DIR)/congestion.log; exit 1; }
	@grep "^Congestion:" $(IMAGE_DIR)/congestion.log
	klayout -zz -rd boxes=$(IMAGE_DIR)/congestion.txt -rd image=$@ -r scripts/layout_image.py >> $(IMAGE_DIR)/congestion.log || { tail -3 $(IMAGE_DIR)/congestion.log; exit 1; }
	@tail -1 $(IMAGE_DIR)/congestion.log

# Rebuild from a clean checkout to GDS and judge every mode and corner, for both revisions
# The ECO revision's synthesis runs beside the base's flow, and its stage, which starts from the
# base's routed database, beside the base's sign-off run (SIGNOFF_JOBS and ECO_THREADS share the
# cores). A failure in one part does not stop the rest, and the target fails if any part fails.
# signoff-run judges the built base as it stands, and eco-signoff-run the ECO revision; the
# project's own checks run after sign-off whatever its verdict. The ECO revision is built beside the
# base's sign-off with -k, since a failed verdict would otherwise stop its build (run B4).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares with.
SIGNOFF ?= signoff
JOBS ?= 8
SIGNOFF_JOBS ?= 6
ECO_THREADS ?= 8
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) clean-flow
	rm -rf $(ECO_DIR) build/signoff
	@status=0; \
	$(MAKE) -j2 gds eco-synth || status=1; \
	$(MAKE) views images || status=1; \
	$(MAKE) -k -j2 signoff-run eco-views JOBS=$(SIGNOFF_JOBS) FLOW_THREADS=$(ECO_THREADS) || status=1; \
	$(MAKE) eco-signoff-run || status=1; \
	exit $$status

signoff-run:
	@status=0; \
	timeout 21600 $(SIGNOFF) run signoff/plankton_dir.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/plankton_dir || status=1; \
	scripts/own_checks.sh || status=1; \
	exit $$status

# The 900 MHz grade: the same RTL, scripts and constraints with its own period, in release 1.0's die
# 'make grade-STAGE' builds a stage of the grade (grade-place, grade-gds, grade-views and so on) in
# its own folders; its design description gives sign-off the grade's clock.
GRADE_DIR := build/plankton_dir_900
GRADE_FLOW_DIR := build/flow_900
GRADE_PERIOD_PS := 1111
GRADE_DIE_UM := 207.468 148.500
GRADE_CONFIG := signoff/plankton_dir_900.toml
GRADE_VARS = RESULT_DIR=$(GRADE_DIR) FLOW_DIR=$(GRADE_FLOW_DIR) CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) \
  DIE_SIZE_UM="$(GRADE_DIE_UM)" SYNTH_EXTRA_ROUNDS=3 PLACE_SETUP_MARGIN=30 CTS_SETUP_MARGIN=40 GRT_SETUP_MARGIN=70 \
  CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=30 CTS_FREE_CHAIN_REGION=1 CTS_GATE_SKEW=1 CTS_LAUNCH_ADVANCE=32 GRT_SLEW_MARGIN=30 GRT_CLOCK_SLEW_TARGET=45 \
  SPARE_POOL=0 OWN_NAME=plankton_dir_900 OWN_OUT=build/own_900 SCAN_RUN=shift_900

.PHONY: grade grade-signoff grade-signoff-run

ifneq ($(RESULT_DIR),$(GRADE_DIR))
grade-%: $(GRADE_DIR)/design.json
	$(MAKE) --no-print-directory $* $(GRADE_VARS)
endif

grade: grade-gds

# The grade's design description: release 1.0's, with the core clock at the grade's period
$(GRADE_DIR)/design.json: design.json flow/flow.mk
	@mkdir -p $(GRADE_DIR)
	python3 -c 'import json; \
	  design = json.load(open("design.json")); \
	  clocks = [c for c in design["clocks"] if c["port"] == "clk"]; \
	  assert len(clocks) == 1, "design.json must hold one clock on the port clk"; \
	  clocks[0]["period_ns"] = clocks[0]["target_ns"] = $(GRADE_PERIOD_PS) / 1000.0; \
	  json.dump(design, open("$@", "w"), indent=2)'

# Build the grade from a clean folder and judge it
# The views and pictures are made beside sign-off, which reads only the final database and GDS.
grade-signoff:
	rm -rf $(GRADE_DIR) $(GRADE_FLOW_DIR) build/signoff/plankton_dir_900
	@status=0; \
	$(MAKE) grade-gds || status=1; \
	$(MAKE) -k -j3 grade-views grade-images grade-signoff-run FLOW_THREADS=4 || status=1; \
	exit $$status

grade-signoff-run: $(GRADE_DIR)/design.json
	@status=0; \
	timeout 21600 $(SIGNOFF) run $(GRADE_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/plankton_dir_900 || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status
