# edec implementation: synthesis to the GDS and hand-off views, with the checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR := build/edec
VIEW_DIR := $(BUILD_DIR)/views
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(EXTRA_RTL)
# A level's settings file and constraints, empty and the released ones by
# default; the stages read the file that LEVEL_SETTINGS names.
LEVEL_SETTINGS ?=
export LEVEL_SETTINGS
FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl $(LEVEL_SETTINGS)
SDC_FILES := $(addprefix constraints/,edec_flow.sdc edec_func.sdc edec_shift.sdc edec_budgets.sdc edec_clocks.sdc edec_ports.sdc)
CORNERS := slow typical fast
PICTURE := runs/edec_layout.png
ECO_DIR := build/edec_eco
KIT_UPDATE_DIR := build/kit_update

include tools/tools.mk

.PHONY: all synth floorplan grid scan stitch place clock-tree restitch repair global-route route final gds views \
  picture picture-routed signoff checks check-floorplan check-floorplan-test check-final clock-report equivalence equivalence-placed equivalence-placed-test clean \
  kit-update eco check-eco check-eco-test check-eco-test-final eco-signoff hold-report decap-report pin-table eco-loops

all: gds views checks

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
grid: $(BUILD_DIR)/grid.odb
scan: $(BUILD_DIR)/scan.odb
stitch: $(BUILD_DIR)/stitch.odb
place: $(BUILD_DIR)/place.odb
clock-tree: $(BUILD_DIR)/clock_tree.odb
restitch: $(BUILD_DIR)/restitch.odb
repair: $(BUILD_DIR)/repair.odb
global-route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(foreach corner,$(CORNERS),$(VIEW_DIR)/edec_$(corner).lib) $(VIEW_DIR)/edec.lef
picture: $(PICTURE)
picture-routed: $(dir $(PICTURE))edec_routed.png

# synthesis and floorplan

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SDC_FILES) flow/settings.tcl $(LEVEL_SETTINGS) tools/synth.tcl
	mkdir -p $(BUILD_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(BUILD_DIR)/synth.log

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/grid.odb: $(BUILD_DIR)/floorplan.odb flow/grid.tcl $(FLOW_SCRIPTS)
	$(LAYOUT) flow/grid.tcl 2>&1 | tee $(BUILD_DIR)/grid.log

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/grid.odb flow/scan_swap.tcl $(FLOW_SCRIPTS)
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(BUILD_DIR)/scan.log

# placement

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/scan.odb flow/global_place.tcl flow/pin_positions.tcl flow/scan_enable_tree.tcl \
  flow/spare_cells.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(BUILD_DIR)/global_place.log

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/global_place.odb flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_SCRIPTS)
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(BUILD_DIR)/stitch.log

$(BUILD_DIR)/stitch.v $(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/stitch.odb

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/stitch.odb flow/detail_place.tcl flow/scan_enable_tree.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(BUILD_DIR)/detail_place.log

# clock trees, repair and routing

$(BUILD_DIR)/clock_tree.odb: $(BUILD_DIR)/place.odb flow/clock_tree.tcl flow/memory_clock_gates.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/clock_tree.tcl 2>&1 | tee $(BUILD_DIR)/clock_tree.log

$(BUILD_DIR)/restitch.odb: $(BUILD_DIR)/clock_tree.odb flow/scan_restitch.tcl flow/scan_common.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/scan_restitch.tcl 2>&1 | tee $(BUILD_DIR)/restitch.log

$(BUILD_DIR)/restitch_chains.txt: $(BUILD_DIR)/restitch.odb

$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/restitch.odb flow/repair.tcl flow/port_nets.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/repair.tcl 2>&1 | tee $(BUILD_DIR)/repair.log

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/repair.odb flow/global_route.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(BUILD_DIR)/global_route.log

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/global_route.odb flow/detail_route.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(BUILD_DIR)/detail_route.log

# The stage that fill starts from: route, or hold_route where the level's
# settings turn on the routed hold pass (flow/edec_rev_b.mk).
ROUTED_STAGE ?= route

# Routed hold pass. Each round times hold on a fresh extraction and, below
# the goal, repairs it, legalizes the new cells alone, routes only the new and
# split nets with every other net held, and splices their wires into the
# round's DEF, which the next round reads. The rounds' limit is a setting; a
# round past it stops the flow.
HOLD_ROUTE_DIR = $(BUILD_DIR)/hold_route
HOLD_ROUTE_MAX_ROUNDS := 9
HOLD_ROUTE_TECH_LEF := $(shell echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh)
HOLD_ROUTE_TOP_LAYER := M7

$(BUILD_DIR)/hold_route.odb: $(BUILD_DIR)/route.odb flow/hold_route.tcl flow/metal_route.tcl scripts/def_splice.py \
  $(FLOW_SCRIPTS) $(SDC_FILES)
	rm -rf $(HOLD_ROUTE_DIR) $@
	mkdir -p $(HOLD_ROUTE_DIR)
	input=$(BUILD_DIR)/route.odb; \
	for round in $$(seq 1 $(HOLD_ROUTE_MAX_ROUNDS)); do \
	  dir=$(HOLD_ROUTE_DIR)/round$$round; mkdir -p $$dir; \
	  HOLD_ROUTE_INPUT=$$input HOLD_ROUTE_ROUND=$$round HOLD_ROUTE_DIR=$$dir \
	    $(LAYOUT) flow/hold_route.tcl 2>&1 | tee $$dir/hold_route.log; \
	  if [ -e $@ ]; then break; fi; \
	  METAL_ROUTE_DEF=$$dir/patched.def METAL_ROUTE_NETS=$$dir/changed_nets.txt METAL_ROUTE_KEPT=$$dir/kept_nets.txt \
	    METAL_ROUTE_TOP=$(HOLD_ROUTE_TOP_LAYER) METAL_ROUTE_OPTIONS="$(METAL_ROUTE_OPTIONS)" \
	    $(call layout_level,$$dir) flow/metal_route.tcl 2>&1 | tee $$dir/route.log; \
	  python3 scripts/def_splice.py --base $$dir/patched.def --patched $$dir/patched.def \
	    --routed $$dir/metal_routed.def --nets $$dir/changed_nets.txt --kept $$dir/kept_nets.txt \
	    --lef $(HOLD_ROUTE_TECH_LEF) --top-layer $(HOLD_ROUTE_TOP_LAYER) --out $$dir/spliced.def 2>&1 | tee $$dir/splice.log; \
	  input=$$dir/spliced.def; \
	done
	test -e $@

# fill, final files, GDS and views

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(ROUTED_STAGE).odb flow/final.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/final.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(BUILD_DIR)/final.def -rd inputs_file=$(BUILD_DIR)/gds_inputs.txt -rd gds_file=$@ \
	  -r flow/merge_gds.py 2>&1 | tee $(BUILD_DIR)/gds.log

$(VIEW_DIR)/edec_%.lib: $(BUILD_DIR)/final.odb flow/views.tcl $(FLOW_SCRIPTS)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/views_$*.log

$(VIEW_DIR)/edec.lef: $(BUILD_DIR)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS)
	mkdir -p $(VIEW_DIR)
	$(LAYOUT) flow/abstract.tcl 2>&1 | tee $(BUILD_DIR)/abstract.log

# The README's picture: placed cells coloured by unit, their regions, the
# SRAMs, keep-out and pins, drawn from the final DEF. The routed view is
# picture-routed's.
# PICTURE_ARGS gives the script more (-rd spares=LIST frames spare groups).
PICTURE_ARGS ?=

$(PICTURE): $(BUILD_DIR)/final.odb scripts/layout_picture.py scripts/region_shares.py flow/settings.tcl
	klayout -zz -rd def_file=$(BUILD_DIR)/final.def -rd picture=$@ $(PICTURE_ARGS) \
	  -r scripts/layout_picture.py 2>&1 | tee $(BUILD_DIR)/picture.log
	test -s $@

$(dir $(PICTURE))edec_routed.png: $(BUILD_DIR)/final.odb scripts/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD_DIR) PICTURE=$@ \
	  openroad -no_init -no_splash -exit scripts/routed_picture.tcl 2>&1 | tee $(BUILD_DIR)/picture_routed.log
	test -s $@

# ECO for the late kit update, on the signed-off layout

ECO_VIEW_DIR := $(ECO_DIR)/views

kit-update: $(KIT_UPDATE_DIR)/setRC.tcl
eco: $(ECO_DIR)/final.gds $(foreach corner,$(CORNERS),$(ECO_VIEW_DIR)/edec_$(corner).lib) $(ECO_VIEW_DIR)/edec.lef

$(KIT_UPDATE_DIR)/setRC.tcl: scripts/kit_update.py
	mkdir -p $(KIT_UPDATE_DIR)
	python3 scripts/kit_update.py --out $(KIT_UPDATE_DIR) 2>&1 | tee $(KIT_UPDATE_DIR).log

# The ECO reads the signed-off database and writes its own folder.
$(ECO_DIR)/final.odb: $(BUILD_DIR)/final.odb $(KIT_UPDATE_DIR)/setRC.tcl flow/eco.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	mkdir -p $(ECO_DIR)
	$(ECO_LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(ECO_DIR)/final.def -rd inputs_file=$(ECO_DIR)/gds_inputs.txt -rd gds_file=$@ \
	  -r flow/merge_gds.py 2>&1 | tee $(ECO_DIR)/gds.log

$(ECO_VIEW_DIR)/edec_%.lib: $(ECO_DIR)/final.odb flow/views.tcl $(FLOW_SCRIPTS)
	VIEW_CORNER=$* KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) $(ECO_LAYOUT) flow/views.tcl 2>&1 | tee $(ECO_DIR)/views_$*.log

$(ECO_VIEW_DIR)/edec.lef: $(ECO_DIR)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS)
	$(ECO_LAYOUT) flow/abstract.tcl 2>&1 | tee $(ECO_DIR)/abstract.log

check-eco: $(ECO_DIR)/final.odb
	python3 scripts/check_eco.py --baseline $(BUILD_DIR)/final.def --eco $(ECO_DIR)/final.def

# The check compares any two DEFs, so its bad-input test runs on the placed
# design too. On the final design, whose decoupling cells outnumber the
# functional cells, it also shows that they stay out of the count.
check-eco-test: $(BUILD_DIR)/place.odb
	scripts/test_check_eco.sh $(BUILD_DIR)/place.def $(BUILD_DIR)/check_eco_test

check-eco-test-final: $(BUILD_DIR)/final.odb
	scripts/test_check_eco.sh $(BUILD_DIR)/final.def $(BUILD_DIR)/check_eco_test_final

eco-signoff: eco
	signoff run signoff/edec_eco.toml
	$(MAKE) check-eco

# The token loops at SS and the scan links' hold at FF, on the baseline at the
# old RC and on the ECO at the new, and the withdrawn cells in every stage.
# The folders can point at a copy of both levels.
ECO_LOOPS_BASELINE := $(BUILD_DIR)
ECO_LOOPS_ECO := $(ECO_DIR)
ECO_LOOPS_KIT := $(KIT_UPDATE_DIR)
ECO_LOOPS_DIR := $(ECO_DIR)/eco_loops
ECO_LOOPS_STAGES := scan place clock_tree restitch repair global_route route final

eco-loops: $(ECO_LOOPS_BASELINE)/synth.v $(foreach stage,$(ECO_LOOPS_STAGES),$(ECO_LOOPS_BASELINE)/$(stage).odb) \
  $(ECO_LOOPS_BASELINE)/views/edec_slow.lib $(ECO_LOOPS_BASELINE)/views/edec_fast.lib \
  $(ECO_LOOPS_ECO)/final.odb $(ECO_LOOPS_ECO)/views/edec_slow.lib $(ECO_LOOPS_ECO)/views/edec_fast.lib \
  $(ECO_LOOPS_KIT)/setRC.tcl scripts/eco_loops.tcl scripts/withdrawn_cells.py
	mkdir -p $(ECO_LOOPS_DIR)
	rm -f $(ECO_LOOPS_DIR)/*.txt
	for check in setup hold; do \
	  corner=$$(if [ $$check = setup ]; then echo slow; else echo fast; fi); \
	  LOOP_CHECK=$$check LOOP_RC=old LOOP_OUT=$(ECO_LOOPS_DIR) LOOP_KIT= LOOP_BEFORE= \
	    LOOP_DATABASE=$(ECO_LOOPS_BASELINE)/final.odb LOOP_SPEF=$(ECO_LOOPS_BASELINE)/views/edec_$$corner.spef \
	    $(LAYOUT) scripts/eco_loops.tcl 2>&1 | tee $(ECO_LOOPS_DIR)/old_$$check.log; \
	  LOOP_CHECK=$$check LOOP_RC=new LOOP_OUT=$(ECO_LOOPS_DIR) LOOP_KIT=$(ECO_LOOPS_KIT) \
	    LOOP_DATABASE=$(ECO_LOOPS_ECO)/final.odb LOOP_SPEF=$(ECO_LOOPS_ECO)/views/edec_$$corner.spef \
	    LOOP_BEFORE=$(ECO_LOOPS_DIR)/old_$$check.txt \
	    $(LAYOUT) scripts/eco_loops.tcl 2>&1 | tee $(ECO_LOOPS_DIR)/new_$$check.log; \
	done
	python3 scripts/withdrawn_cells.py --baseline $(ECO_LOOPS_BASELINE) --eco $(ECO_LOOPS_ECO) \
	  --out $(ECO_LOOPS_DIR)/withdrawn_cells.txt 2>&1 | tee $(ECO_LOOPS_DIR)/withdrawn_cells.log

# The same legs on a placed database before routing (place, clock_tree or
# repair), with placement parasitics at the level's own RC. Before the trees
# the clocks are ideal and the memories carry the planned advance. The target
# has no prerequisites so that it never starts the flow, and the script stops
# on a missing database. make edec-1g-loops-placed runs it for edec_1g.
LOOPS_STAGE := place
LOOPS_PLACED_DIR = $(BUILD_DIR)/loops_$(LOOPS_STAGE)

.PHONY: loops-placed
loops-placed:
	mkdir -p $(LOOPS_PLACED_DIR)
	rm -f $(LOOPS_PLACED_DIR)/*.txt
	for check in setup hold; do \
	  LOOP_CHECK=$$check LOOP_RC=$(LOOPS_STAGE) LOOP_OUT=$(LOOPS_PLACED_DIR) LOOP_KIT= LOOP_BEFORE= \
	    LOOP_DATABASE=$(BUILD_DIR)/$(LOOPS_STAGE).odb LOOP_SPEF=placement \
	    $(LAYOUT) scripts/eco_loops.tcl 2>&1 | tee $(LOOPS_PLACED_DIR)/$$check.log; \
	done

# checks

include flow/test.mk
include eco/sources.mk
include eco/bench.mk
include eco/eco2.mk
include flow/edec_1g.mk
include eco/metal/sources.mk
include flow/edec_spare.mk
include eco/metal/bench.mk
include flow/metal_route.mk
include flow/edec_metal.mk
include flow/edec_rev_b.mk
include flow/edec_rev_b_spares.mk
include eco/rev_c/sources.mk
include eco/rev_c/bench.mk
include eco/rev_c/resets.mk
include eco/rev_c/streams.mk
include flow/edec_rev_c.mk
include flow/edec_rev_c_900.mk
include flow/handoff.mk

checks: check-floorplan check-floorplan-test equivalence equivalence-placed equivalence-placed-test

check-floorplan: $(BUILD_DIR)/scan.odb $(BUILD_DIR)/place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD_DIR)/scan.def $(LAYOUT) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(BUILD_DIR)/place.def $(LAYOUT) scripts/check_floorplan.tcl

check-final: $(BUILD_DIR)/final.odb
	CHECK_STAGE=placed CHECK_DEF=$(BUILD_DIR)/final.def $(LAYOUT) scripts/check_floorplan.tcl

check-floorplan-test: $(BUILD_DIR)/place.odb
	LAYOUT="$(LAYOUT)" BUILD_DIR=$(BUILD_DIR) scripts/test_check_floorplan.sh

clock-report: $(BUILD_DIR)/final.odb views
	{ status=0; for corner in $(CORNERS); do \
	    CLOCK_CORNER=$$corner $(LAYOUT) scripts/clock_report.tcl || status=1; done; exit $$status; } \
	  2>&1 | tee $(BUILD_DIR)/clock_report.log

# Tables of the integration notes from the built layout. The target has no
# prerequisites so that it never starts the flow, and the script stops on a
# missing input. The final netlist's chains are the restitched ones where the
# flow wrote them.
PIN_TABLE_CHAINS = $(firstword $(wildcard $(BUILD_DIR)/restitch_chains.txt) $(BUILD_DIR)/scan_chains.txt)

pin-table:
	python3 scripts/pin_table.py --def $(BUILD_DIR)/final.def --chains $(PIN_TABLE_CHAINS) \
	  --clock-report $(BUILD_DIR)/clock_report.log --out doc/integration_pins.rst

# The hand-off views read in a two-copy top and held against the block's own
# timing, a corner at a time. VIEWS_BUILD names the folder of final.odb and
# views/, and an ECO's own timing takes the updated kit's Liberty.
VIEWS_BUILD := $(BUILD_DIR)
VIEWS_KIT := $(if $(filter $(ECO_DIR) $(ECO2_DIR),$(VIEWS_BUILD)),$(KIT_UPDATE_DIR))
VIEWS_OUT = build/views_check/$(notdir $(VIEWS_BUILD))

.PHONY: views-check
views-check: LAYOUT_THREADS := 4
views-check:
	mkdir -p $(VIEWS_OUT)
	{ status=0; for corner in $(CORNERS); do \
	    export VIEWS_CORNER=$$corner VIEW_DIR=$(VIEWS_BUILD)/views VIEWS_BUILD=$(VIEWS_BUILD) \
	      VIEWS_KIT=$(VIEWS_KIT) VIEWS_OUT=$(VIEWS_OUT); \
	    { VIEWS_STEP=block $(LAYOUT) scripts/views_check.tcl && \
	      VIEWS_STEP=top $(LAYOUT) scripts/views_check.tcl; } || status=1; done; exit $$status; } \
	  2>&1 | tee $(VIEWS_OUT)/views_check.log

# hold slack before repair and what the repair's delay cells drive
hold-report: $(BUILD_DIR)/final.odb
	$(LAYOUT) scripts/hold_histogram.tcl 2>&1 | tee $(BUILD_DIR)/hold_histogram.log
	python3 scripts/hold_cells.py $(BUILD_DIR)/final.v | tee $(BUILD_DIR)/hold_cells.txt

# decoupling capacitance of the fill, from the kit's cell netlist
DECAP_NETLIST := $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_L.cdl
DECAP_LIBERTY := $(shell echo 'source flow/settings.tcl; puts [lindex [kit_libs LVT TT] 1]' | tclsh)

decap-report: $(BUILD_DIR)/final.odb scripts/decap_capacitance.py
	python3 scripts/decap_capacitance.py $(BUILD_DIR)/final.def $(DECAP_NETLIST) $(DECAP_LIBERTY) \
	  | tee $(BUILD_DIR)/decap_report.txt

equivalence: $(BUILD_DIR)/synth.v
	$(EQUIVALENCE) 2>&1 | tee $(BUILD_DIR)/equivalence.log

# The placed netlist, with the chains stitched and placement repair's cells,
# against the RTL. Its bad-input test moves one functional input to another
# flop's output, as the old restitch did, and must be refuted.
$(BUILD_DIR)/place.v: $(BUILD_DIR)/place.odb scripts/placed_netlist.tcl $(FLOW_SCRIPTS)
	$(LAYOUT) scripts/placed_netlist.tcl 2>&1 | tee $(BUILD_DIR)/place_netlist.log

$(BUILD_DIR)/place_fault.v: $(BUILD_DIR)/place.odb scripts/placed_netlist.tcl $(FLOW_SCRIPTS)
	NETLIST_FAULT=1 $(LAYOUT) scripts/placed_netlist.tcl 2>&1 | tee $(BUILD_DIR)/place_fault_netlist.log

equivalence-placed: $(BUILD_DIR)/place.v $(BUILD_DIR)/synth.v
	$(EQUIVALENCE_PLACED) $(BUILD_DIR)/place.v 2>&1 | tee $(BUILD_DIR)/equivalence_placed.log

equivalence-placed-test: $(BUILD_DIR)/place_fault.v $(BUILD_DIR)/synth.v
	$(EQUIVALENCE_PLACED_TEST) $(BUILD_DIR)/place_fault.v 2>&1 | tee $(BUILD_DIR)/equivalence_placed_test.log

# Everything from a clean checkout: the eight built levels (the baseline,
# both ECOs, the 1 GHz grade, its base with spare cells, the metal-only ECO on
# it and revisions B and C of that base), their sign-off runs with that of
# edec_rev_c_900, which judges revision C's database at 900 MHz, then the
# project's own checks. The metal-only ECO's GDS comparison with its base is
# part of its build, ahead of sign-off. The scan and reset simulations are
# required targets, and the committed pin tables must match the layout.
# SIGNOFF_FLAGS=--release holds every run to the release bars.
SIGNOFF_FLAGS ?=

# The levels build in two chains side by side, each layout run on its pinned
# eight threads: the baseline and its ECOs, and the 1 GHz levels. Within a
# chain each level reads the one before it, whose files some rules name only
# through a phony target, so a chain runs one target at a time. The kit
# update and the patched sources, which both chains read, come first. Sign-off
# and the checks read databases of other levels that no rule here names (the
# [frozen] starts, the loop checks' chain, the baseline's cell models,
# revision C's database for edec_rev_c_900), so they start only once every
# build has ended.
SIGNOFF_SHARED := kit-update eco2-sources metal-sources rev-c-sources
SIGNOFF_CHAIN_BASELINE := gds views eco eco2
SIGNOFF_CHAIN_1G := edec-1g edec-spare edec-metal edec-rev-b edec-rev-c

# The sign-off runs go two at a time on seven cores each, which took 21
# minutes a pair for edec_spare and edec_metal against about 20 for one run
# on every core. Each run's report is printed whole when it ends.
SIGNOFF_LEVELS := edec edec_eco edec_eco2 edec_1g edec_spare edec_metal edec_rev_b edec_rev_c edec_rev_c_900

# The handed databases whose clock and memory tables are committed and must
# come out the same.
SIGNOFF_HANDED := edec_eco2 edec_metal edec_rev_b edec_rev_c edec_rev_c_900
SIGNOFF_JOBS ?= 7

# the start of each phase, for the run's record
signoff_phase = echo "SIGNOFF PHASE $(1) $$(date -u +%H:%M:%S)"

.PHONY: signoff-builds signoff-chain-baseline signoff-chain-1g signoff-runs $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
signoff-builds:
	$(MAKE) $(SIGNOFF_SHARED)
	$(MAKE) -j2 --output-sync=target signoff-chain-baseline signoff-chain-1g

signoff-chain-baseline:
	$(MAKE) -j1 $(SIGNOFF_CHAIN_BASELINE)

signoff-chain-1g:
	$(MAKE) -j1 $(SIGNOFF_CHAIN_1G)

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_LEVELS))

$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff:
	@$(call signoff_phase,builds)
	$(MAKE) signoff-builds
	@$(call signoff_phase,sign-off)
	$(MAKE) -j2 --output-sync=target signoff-runs
	@$(call signoff_phase,checks)
	$(MAKE) checks check-final clock-report reset-sim check-eco check-eco-test check-eco-test-final decap-report eco-loops
	$(MAKE) views-check
	$(MAKE) views-check VIEWS_BUILD=$(ECO_DIR)
	$(MAKE) views-check VIEWS_BUILD=$(ECO2_DIR)
	$(MAKE) pin-table
	git diff --exit-code doc/integration_pins.rst
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD_DIR)/final_sim.v SCAN_CHAINS=$(BUILD_DIR)/restitch_chains.txt
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_DIR)/final_sim.v SCAN_CHAINS=$(BUILD_DIR)/restitch_chains.txt
	$(MAKE) eco2-checks
	$(MAKE) edec-1g-checks
	$(MAKE) edec-spare-checks
	$(MAKE) metal-mask-cases metal-mask-released metal-mask-packet metal-mask-test
	$(MAKE) edec-metal-checks
	$(MAKE) edec-rev-b-checks
	$(MAKE) edec-rev-c-checks
	$(MAKE) edec-rev-c-900-checks
	$(MAKE) handoff-all HANDOFF_LEVELS="$(SIGNOFF_HANDED)"
	@$(call signoff_phase,end)

clean:
	rm -rf $(BUILD_DIR)
