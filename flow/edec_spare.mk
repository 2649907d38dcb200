# Release 1.4: edec_spare, the base of the metal-only ECO. It is the 1 GHz
# grade built again with groups of spare cells over its logic, from the same
# RTL, constraints and kit, with the released levels' rules.

EDEC_SPARE_DIR ?= build/edec_spare
EDEC_SPARE_SETTINGS := flow/edec_spare.tcl
EDEC_SPARE_PICTURE := runs/edec_spare_layout.png
EDEC_SPARE_MAKE = $(MAKE) BUILD_DIR=$(EDEC_SPARE_DIR) LEVEL_SETTINGS=$(EDEC_SPARE_SETTINGS) RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_FILES="$(EDEC_1G_SDC_FILES)" PICTURE=$(EDEC_SPARE_PICTURE)

.PHONY: edec-spare

# make edec-spare builds the level to its GDS and views; make edec-spare-TARGET
# runs one target of this Makefile for it (edec-spare-place).
edec-spare: $(ECO2_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_SPARE_MAKE) gds views

edec-spare-%: $(ECO2_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_SPARE_MAKE) $*

# The spare groups against the flow's list: every spare in place, whole,
# tied and clocked, each spare flop beside a scan flop of its own clock leaf,
# every logic cell within reach of a whole group and one group at the header
# decode, with the header decision's slack at SS on the final parasitics. The
# targets have no prerequisites so that they never start the flow, and the
# script stops on a missing input.
EDEC_SPARE_CHECK = LEVEL_SETTINGS=$(EDEC_SPARE_SETTINGS) SPARE_LIST=$(EDEC_SPARE_DIR)/spare_cells.txt \
  $(call layout_level,$(EDEC_SPARE_DIR)) scripts/spare_reach.tcl

.PHONY: edec-spare-reach edec-spare-reach-placed edec-spare-reach-test
edec-spare-reach:
	SPARE_DATABASE=$(EDEC_SPARE_DIR)/final.odb SPARE_CHAINS=$(EDEC_SPARE_DIR)/restitch_chains.txt \
	  SPARE_SPEF=$(EDEC_SPARE_DIR)/final.spef $(EDEC_SPARE_CHECK) 2>&1 | tee $(EDEC_SPARE_DIR)/spare_reach.log

edec-spare-reach-placed:
	SPARE_DATABASE=$(EDEC_SPARE_DIR)/place.def $(EDEC_SPARE_CHECK) 2>&1 | tee $(EDEC_SPARE_DIR)/spare_reach_placed.log

edec-spare-reach-test:
	LAYOUT="$(call layout_level,$(EDEC_SPARE_DIR))" LEVEL_SETTINGS=$(EDEC_SPARE_SETTINGS) \
	  scripts/test_spare_reach.sh $(EDEC_SPARE_DIR)/final.def $(EDEC_SPARE_DIR)/spare_cells.txt \
	  $(EDEC_SPARE_DIR)/restitch_chains.txt $(EDEC_SPARE_DIR)/spare_reach_test

# Each lane's loop legs at SS and the scan links' hold at FF against edec_1g's
# (run edec-1g-loops first), both at 1.0 ns and the updated RC.
EDEC_SPARE_LOOPS_DIR := $(EDEC_SPARE_DIR)/loops

.PHONY: edec-spare-loops
edec-spare-loops: edec-spare $(KIT_UPDATE_DIR)/setRC.tcl scripts/eco_loops.tcl
	mkdir -p $(EDEC_SPARE_LOOPS_DIR)
	rm -f $(EDEC_SPARE_LOOPS_DIR)/*.txt
	for check in setup hold; do \
	  corner=$$(if [ $$check = setup ]; then echo slow; else echo fast; fi); \
	  LOOP_CHECK=$$check LOOP_RC=new LOOP_OUT=$(EDEC_SPARE_LOOPS_DIR) LOOP_KIT=$(KIT_UPDATE_DIR) \
	    LOOP_DATABASE=$(EDEC_SPARE_DIR)/final.odb LOOP_SPEF=$(EDEC_SPARE_DIR)/views/edec_$$corner.spef \
	    LOOP_BEFORE=$(EDEC_1G_LOOPS_DIR)/new_$$check.txt LEVEL_SETTINGS=$(EDEC_SPARE_SETTINGS) \
	    $(call layout_level,$(EDEC_SPARE_LOOPS_DIR)) scripts/eco_loops.tcl 2>&1 | tee $(EDEC_SPARE_LOOPS_DIR)/$$check.log; \
	done

# The level's own checks: those of edec_1g (floorplan on the placed and final
# layout, clock report at three corners, both equivalence proofs, hold cells,
# views in a two-copy top, scan shift through every chain and the reset
# simulation of its final netlist, loop legs and picture), no constant-output
# cell but the spares, and the spare groups on the placed and final layout
# with the check's bad-input test. The picture frames each group.
.PHONY: edec-spare-checks
edec-spare-checks: edec-spare
	$(EDEC_SPARE_MAKE) check-floorplan check-final clock-report equivalence equivalence-placed equivalence-placed-test hold-report
	$(MAKE) views-check VIEWS_BUILD=$(EDEC_SPARE_DIR) LEVEL_SETTINGS=$(EDEC_SPARE_SETTINGS)
	$(MAKE) scan-sim BUILD_DIR=$(EDEC_SPARE_DIR)/scan_sim CELL_MODELS=$(EDEC_SPARE_DIR)/cell_models.v \
	  SCAN_NETLIST=$(EDEC_SPARE_DIR)/final_sim.v SCAN_CHAINS=$(EDEC_SPARE_DIR)/restitch_chains.txt
	$(MAKE) reset-sim BUILD_DIR=$(EDEC_SPARE_DIR)/reset_netlist RTL_FILES="$(EDEC_SPARE_DIR)/cell_models.v $(EDEC_SPARE_DIR)/final_sim.v" \
	  SIMULATE_TOP="$(SIMULATE_GATES_TOP)" RESET_SIM_ARGS=+stitched
	python3 scripts/constant_cells.py $(EDEC_SPARE_DIR)/final.v --spares spare_ | tee $(EDEC_SPARE_DIR)/constant_cells.txt
	$(MAKE) edec-spare-reach-placed edec-spare-reach edec-spare-reach-test
	$(MAKE) edec-spare-loops
	$(EDEC_SPARE_MAKE) picture PICTURE_ARGS="-rd spares=$(EDEC_SPARE_DIR)/spare_cells.txt"

# The base's worst hold path, the chain head behind scan_in[13], at FF after
# repair on the placement estimate and on the final extraction. It is not a
# step of the checks: it reads an open item (runs/spare_cells.rst).
EDEC_SPARE_HOLD_DIR := $(EDEC_SPARE_DIR)/hold_path
EDEC_SPARE_HOLD_PORT := scan_in[13]

.PHONY: edec-spare-hold-path
edec-spare-hold-path:
	mkdir -p $(EDEC_SPARE_HOLD_DIR)
	HOLD_PORT='$(EDEC_SPARE_HOLD_PORT)' HOLD_STAGE=repair HOLD_DATABASE=$(EDEC_SPARE_DIR)/repair.odb HOLD_SPEF=estimate \
	  HOLD_OUT=$(EDEC_SPARE_HOLD_DIR) LEVEL_SETTINGS=$(EDEC_SPARE_SETTINGS) \
	  $(call layout_level,$(EDEC_SPARE_HOLD_DIR)) scripts/hold_path_stages.tcl > $(EDEC_SPARE_HOLD_DIR)/repair.log 2>&1
	HOLD_PORT='$(EDEC_SPARE_HOLD_PORT)' HOLD_STAGE=final HOLD_DATABASE=$(EDEC_SPARE_DIR)/final.odb HOLD_SPEF=$(EDEC_SPARE_DIR)/final.spef \
	  HOLD_OUT=$(EDEC_SPARE_HOLD_DIR) LEVEL_SETTINGS=$(EDEC_SPARE_SETTINGS) \
	  $(call layout_level,$(EDEC_SPARE_HOLD_DIR)) scripts/hold_path_stages.tcl > $(EDEC_SPARE_HOLD_DIR)/final.log 2>&1
	cat $(EDEC_SPARE_HOLD_DIR)/repair.txt $(EDEC_SPARE_HOLD_DIR)/final.txt
