# Release 1.3: edec_1g, the 1 GHz grade, from the patched RTL on the updated
# kit. Its stages are the released levels' rules, run with its own build
# folder, settings, RTL and constraints.

EDEC_1G_DIR ?= build/edec_1g
EDEC_1G_SETTINGS := flow/edec_1g.tcl
EDEC_1G_SDC_FILES := $(addprefix constraints/,edec_1g_flow.sdc edec_1g_func.sdc edec_shift.sdc edec_budgets.sdc \
  edec_clocks.sdc edec_ports.sdc)
EDEC_1G_PICTURE := runs/edec_1g_layout.png
EDEC_1G_MAKE = $(MAKE) BUILD_DIR=$(EDEC_1G_DIR) LEVEL_SETTINGS=$(EDEC_1G_SETTINGS) RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_FILES="$(EDEC_1G_SDC_FILES)" PICTURE=$(EDEC_1G_PICTURE)

.PHONY: edec-1g

# make edec-1g builds the level to its GDS and views; make edec-1g-TARGET runs
# one target of this Makefile for it (edec-1g-place, edec-1g-check-final).
edec-1g: $(ECO2_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_1G_MAKE) gds views

edec-1g-%: $(ECO2_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_1G_MAKE) $*

# Each lane's loop legs with the peek path at SS and the scan links' hold at
# FF, on edec_1g at 1.0 ns against edec_eco2 at 1.111 ns (run eco2-loops
# first), both at the updated RC.
EDEC_1G_LOOPS_DIR := $(EDEC_1G_DIR)/loops

.PHONY: edec-1g-loops
edec-1g-loops: edec-1g $(KIT_UPDATE_DIR)/setRC.tcl scripts/eco_loops.tcl
	mkdir -p $(EDEC_1G_LOOPS_DIR)
	rm -f $(EDEC_1G_LOOPS_DIR)/*.txt
	for check in setup hold; do \
	  corner=$$(if [ $$check = setup ]; then echo slow; else echo fast; fi); \
	  LOOP_CHECK=$$check LOOP_RC=new LOOP_OUT=$(EDEC_1G_LOOPS_DIR) LOOP_KIT=$(KIT_UPDATE_DIR) \
	    LOOP_DATABASE=$(EDEC_1G_DIR)/final.odb LOOP_SPEF=$(EDEC_1G_DIR)/views/edec_$$corner.spef \
	    LOOP_BEFORE=$(ECO2_DIR)/eco2_loops/after/new_$$check.txt LEVEL_SETTINGS=$(EDEC_1G_SETTINGS) \
	    $(call layout_level,$(EDEC_1G_LOOPS_DIR)) scripts/eco_loops.tcl 2>&1 | tee $(EDEC_1G_LOOPS_DIR)/$$check.log; \
	done

# The level's own checks after its sign-off run: the floorplan on the placed
# and final layout, the clock report at three corners, both equivalence
# proofs, the hold cells, the views in a two-copy top, the scan shift through
# every chain and the reset simulation of its final netlist, no cell with a
# constant output, the loop legs and the picture.
.PHONY: edec-1g-checks
edec-1g-checks: edec-1g
	$(EDEC_1G_MAKE) check-floorplan check-final clock-report equivalence equivalence-placed equivalence-placed-test hold-report
	$(MAKE) views-check VIEWS_BUILD=$(EDEC_1G_DIR) LEVEL_SETTINGS=$(EDEC_1G_SETTINGS)
	$(MAKE) scan-sim BUILD_DIR=$(EDEC_1G_DIR)/scan_sim CELL_MODELS=$(BUILD_DIR)/cell_models.v \
	  SCAN_NETLIST=$(EDEC_1G_DIR)/final_sim.v SCAN_CHAINS=$(EDEC_1G_DIR)/restitch_chains.txt
	$(MAKE) reset-sim BUILD_DIR=$(EDEC_1G_DIR)/reset_netlist RTL_FILES="$(BUILD_DIR)/cell_models.v $(EDEC_1G_DIR)/final_sim.v" \
	  SIMULATE_TOP="$(SIMULATE_GATES_TOP)" RESET_SIM_ARGS=+stitched
	python3 scripts/constant_cells.py $(EDEC_1G_DIR)/final.v | tee $(EDEC_1G_DIR)/constant_cells.txt
	$(MAKE) edec-1g-loops
	$(EDEC_1G_MAKE) picture
