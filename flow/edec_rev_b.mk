# Release 1.5: edec_rev_b, revision B of the 1 GHz base. It is edec_spare
# built again from the fixed RTL (release 1.2's patches and the error mask
# fix), with hold timed at TT and repaired on the routed extraction.

EDEC_REV_B_DIR ?= build/edec_rev_b
EDEC_REV_B_SETTINGS := flow/edec_rev_b.tcl
EDEC_REV_B_PICTURE := runs/edec_rev_b_layout.png
EDEC_REV_B_MAKE = $(MAKE) BUILD_DIR=$(EDEC_REV_B_DIR) LEVEL_SETTINGS=$(EDEC_REV_B_SETTINGS) RTL_FILES="$(METAL_RTL_FILES)" \
  SDC_FILES="$(EDEC_1G_SDC_FILES)" PICTURE=$(EDEC_REV_B_PICTURE) ROUTED_STAGE=hold_route

.PHONY: edec-rev-b

# make edec-rev-b builds the level to its GDS and views; make edec-rev-b-TARGET
# runs one target of this Makefile for it (edec-rev-b-place).
edec-rev-b: $(METAL_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_REV_B_MAKE) gds views

edec-rev-b-%: $(METAL_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_REV_B_MAKE) $*

# The routed hold pass must stop the flow on a layout that it leaves under
# the goal. edec_spare's routed database (+1.1 ps at TT on the flow's own
# extraction) is given to it with no round left.
EDEC_REV_B_STOP_DIR := $(EDEC_REV_B_DIR)/hold_route_stop_test

.PHONY: hold-route-stop-test
hold-route-stop-test:
	rm -rf $(EDEC_REV_B_STOP_DIR)
	mkdir -p $(EDEC_REV_B_STOP_DIR)
	if HOLD_ROUTE_INPUT=$(EDEC_SPARE_DIR)/route.odb HOLD_ROUTE_ROUND=1 HOLD_ROUTE_ROUNDS=0 \
	    HOLD_ROUTE_DIR=$(EDEC_REV_B_STOP_DIR)/round1 LEVEL_SETTINGS=$(EDEC_REV_B_SETTINGS) \
	    $(call layout_level,$(EDEC_REV_B_STOP_DIR)) flow/hold_route.tcl > $(EDEC_REV_B_STOP_DIR)/hold_route.log 2>&1; then \
	  echo "TEST FAILED: the pass let edec_spare's routed hold through"; exit 1; fi
	grep "under the .* bar" $(EDEC_REV_B_STOP_DIR)/hold_route.log || \
	  { echo "TEST FAILED: the pass stopped for another reason"; tail -5 $(EDEC_REV_B_STOP_DIR)/hold_route.log; exit 1; }
	test ! -e $(EDEC_REV_B_STOP_DIR)/hold_route.odb
	echo "HOLD ROUTE STOP TEST PASSED"

# The level's final netlist against the fixed RTL by the equivalence
# checker, which gave no answer on it (runs/release_1_5.rst), so it is not a
# step of the checks; and pin by pin with ABC against the fixed RTL's
# synthesis, which stands in and is. The spare flops have no twin in the RTL.
REV_B_ABC_CHECK = python3 scripts/eco_patch.py --check --spare-registers spare_ --target $(EDEC_REV_B_DIR)/synth.v \
  --liberty $(ECO2_LIBS) --macro fakeram7_64x256 fakeram_256x64

.PHONY: edec-rev-b-equivalence edec-rev-b-equivalence-abc
edec-rev-b-equivalence:
	LEVEL_SETTINGS=$(EDEC_REV_B_SETTINGS) $(call equivalence_level,$(EDEC_REV_B_DIR),$(METAL_RTL_FILES),$(EDEC_REV_B_DIR)/synth_hints) \
	  $(EDEC_REV_B_DIR)/final_sim.v 2>&1 | tee $(EDEC_REV_B_DIR)/equivalence_final.log

edec-rev-b-equivalence-abc:
	mkdir -p $(EDEC_REV_B_DIR)/equivalence_abc
	$(REV_B_ABC_CHECK) --routed $(EDEC_REV_B_DIR)/final.v --out $(EDEC_REV_B_DIR)/equivalence_abc/check.json \
	  2>&1 | tee $(EDEC_REV_B_DIR)/equivalence_abc.log

# The router's check of the whole layout, which must find nothing
.PHONY: edec-rev-b-drc
edec-rev-b-drc:
	CHECK_DEF=$(EDEC_REV_B_DIR)/final.def CHECK_REPORT=$(EDEC_REV_B_DIR)/final_drc.rpt \
	  $(call layout_level,$(EDEC_REV_B_DIR)) scripts/check_drc.tcl 2>&1 | tee $(EDEC_REV_B_DIR)/final_drc.log
	grep -q ": 0 violations$$" $(EDEC_REV_B_DIR)/final_drc.log

# Each lane's loop legs at SS and the scan links' hold at FF against
# edec_spare's (run edec-spare-loops first), both at 1.0 ns and the updated RC.
EDEC_REV_B_LOOPS_DIR := $(EDEC_REV_B_DIR)/loops

.PHONY: edec-rev-b-loops
edec-rev-b-loops: edec-rev-b $(KIT_UPDATE_DIR)/setRC.tcl scripts/eco_loops.tcl
	mkdir -p $(EDEC_REV_B_LOOPS_DIR)
	rm -f $(EDEC_REV_B_LOOPS_DIR)/*.txt
	for check in setup hold; do \
	  corner=$$(if [ $$check = setup ]; then echo slow; else echo fast; fi); \
	  LOOP_CHECK=$$check LOOP_RC=new LOOP_OUT=$(EDEC_REV_B_LOOPS_DIR) LOOP_KIT=$(KIT_UPDATE_DIR) \
	    LOOP_DATABASE=$(EDEC_REV_B_DIR)/final.odb LOOP_SPEF=$(EDEC_REV_B_DIR)/views/edec_$$corner.spef \
	    LOOP_BEFORE=$(EDEC_SPARE_LOOPS_DIR)/new_$$check.txt LEVEL_SETTINGS=$(EDEC_REV_B_SETTINGS) \
	    $(call layout_level,$(EDEC_REV_B_LOOPS_DIR)) scripts/eco_loops.tcl 2>&1 | tee $(EDEC_REV_B_LOOPS_DIR)/$$check.log; \
	done

# The error mask cases on the final netlist, with the fixed RTL's bench and
# the cell models of the level's own build
rev_b_netlist_bench = $(SIMULATE_GATES_TOP) edec_tb $(ECO2_BENCH_MODELS) $(EDEC_REV_B_DIR)/cell_models.v $(1) $(METAL_TB_FILES)

.PHONY: edec-rev-b-mask-netlist
edec-rev-b-mask-netlist:
	$(MAKE) $(EDEC_REV_B_DIR)/cell_models.v BUILD_DIR=$(EDEC_REV_B_DIR)/scan_sim CELL_MODELS=$(EDEC_REV_B_DIR)/cell_models.v
	BENCH="$(call rev_b_netlist_bench,$(EDEC_REV_B_DIR)/final_sim.v)" CELL_MODELS=$(EDEC_REV_B_DIR)/cell_models.v \
	  eco/metal/run_mask_cases.sh $(EDEC_REV_B_DIR)/mask_netlist $(METAL_MASK_FIXED)

# The level's own checks after its sign-off run: the floorplan on the placed
# and final layout with the keep-out halo, and its test on rows that reach
# the keep-out's edge, the clock report at three
# corners, equivalence, hold cells, the views in a two-copy top, scan shift
# through every chain, the reset simulation and the error mask cases on its
# final netlist, no constant-output cell but the spares, the spare groups,
# the router's check of the whole layout, the loop legs and the picture.
.PHONY: edec-rev-b-checks
edec-rev-b-checks: edec-rev-b
	$(EDEC_REV_B_MAKE) check-floorplan check-floorplan-test check-final clock-report equivalence equivalence-placed \
	  equivalence-placed-test hold-report
	$(MAKE) edec-rev-b-equivalence-abc
	$(MAKE) views-check VIEWS_BUILD=$(EDEC_REV_B_DIR) LEVEL_SETTINGS=$(EDEC_REV_B_SETTINGS)
	$(MAKE) scan-sim BUILD_DIR=$(EDEC_REV_B_DIR)/scan_sim CELL_MODELS=$(EDEC_REV_B_DIR)/cell_models.v \
	  SCAN_NETLIST=$(EDEC_REV_B_DIR)/final_sim.v SCAN_CHAINS=$(EDEC_REV_B_DIR)/restitch_chains.txt
	$(MAKE) reset-sim BUILD_DIR=$(EDEC_REV_B_DIR)/reset_netlist RTL_FILES="$(EDEC_REV_B_DIR)/cell_models.v $(EDEC_REV_B_DIR)/final_sim.v" \
	  SIMULATE_TOP="$(SIMULATE_GATES_TOP)" RESET_SIM_ARGS=+stitched
	$(MAKE) edec-rev-b-mask-netlist
	python3 scripts/constant_cells.py $(EDEC_REV_B_DIR)/final.v --spares spare_ | tee $(EDEC_REV_B_DIR)/constant_cells.txt
	$(MAKE) edec-rev-b-spare-reach-placed edec-rev-b-spare-reach edec-rev-b-spare-reach-test
	$(MAKE) edec-rev-b-drc hold-route-stop-test
	$(MAKE) edec-rev-b-loops
	$(EDEC_REV_B_MAKE) picture PICTURE_ARGS="-rd spares=$(EDEC_REV_B_DIR)/spare_cells.txt"
