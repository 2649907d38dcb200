# Release 1.6: edec_rev_c, revision C of the 1 GHz base. It is edec_rev_b
# built from the fixed RTL with revision C's lane patch, timed with the
# memories derated 1.6 at SS by its own constraints.

EDEC_REV_C_DIR ?= build/edec_rev_c
EDEC_REV_C_SETTINGS := flow/edec_rev_c.tcl
EDEC_REV_C_PICTURE := runs/edec_rev_c_layout.png
EDEC_REV_C_SDC_FILES := $(addprefix constraints/,edec_1g_flow.sdc edec_rev_c_flow.sdc edec_rev_c_func.sdc edec_rev_c_shift.sdc \
  edec_rev_c_memories.sdc edec_budgets.sdc edec_clocks.sdc edec_ports.sdc)
EDEC_REV_C_RTL ?= $(REV_C_RTL_FILES)
EDEC_REV_C_MAKE = $(MAKE) BUILD_DIR=$(EDEC_REV_C_DIR) LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS) RTL_FILES="$(EDEC_REV_C_RTL)" \
  SDC_FILES="$(EDEC_REV_C_SDC_FILES)" PICTURE=$(EDEC_REV_C_PICTURE) ROUTED_STAGE=hold_route

.PHONY: edec-rev-c

# make edec-rev-c builds the level to its GDS and views; make edec-rev-c-TARGET
# runs one target of this Makefile for it (edec-rev-c-place).
edec-rev-c: $(REV_C_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_REV_C_MAKE) gds views

edec-rev-c-%: $(REV_C_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_REV_C_MAKE) $*

# The bench files of revision C's sources (its cut run holds the
# cut-and-overflow case of its own bench patch)
REV_C_TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("signoff/edec_rev_c_design.json"))["bench"]["files"]))')

# The level's final netlist against its own RTL by the equivalence checker,
# and pin by pin with ABC against its own synthesis, as for edec_rev_b. The
# spare flops have no twin in the RTL.
REV_C_ABC_CHECK = python3 scripts/eco_patch.py --check --spare-registers spare_ --target $(EDEC_REV_C_DIR)/synth.v \
  --liberty $(ECO2_LIBS) --macro fakeram7_64x256 fakeram_256x64

.PHONY: edec-rev-c-equivalence edec-rev-c-equivalence-abc
edec-rev-c-equivalence:
	LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS) $(call equivalence_level,$(EDEC_REV_C_DIR),$(REV_C_RTL_FILES),$(EDEC_REV_C_DIR)/synth_hints) \
	  $(EDEC_REV_C_DIR)/final_sim.v 2>&1 | tee $(EDEC_REV_C_DIR)/equivalence_final.log

edec-rev-c-equivalence-abc:
	mkdir -p $(EDEC_REV_C_DIR)/equivalence_abc
	$(REV_C_ABC_CHECK) --routed $(EDEC_REV_C_DIR)/final.v --out $(EDEC_REV_C_DIR)/equivalence_abc/check.json \
	  2>&1 | tee $(EDEC_REV_C_DIR)/equivalence_abc.log

# The router's check of the whole layout, which must find nothing
.PHONY: edec-rev-c-drc
edec-rev-c-drc:
	CHECK_DEF=$(EDEC_REV_C_DIR)/final.def CHECK_REPORT=$(EDEC_REV_C_DIR)/final_drc.rpt \
	  $(call layout_level,$(EDEC_REV_C_DIR)) scripts/check_drc.tcl 2>&1 | tee $(EDEC_REV_C_DIR)/final_drc.log
	grep -q ": 0 violations$$" $(EDEC_REV_C_DIR)/final_drc.log

# Each lane's loop legs at SS and the scan links' hold at FF against
# edec_rev_b's (run edec-rev-b-loops first), both at 1.0 ns and the updated RC.
EDEC_REV_C_LOOPS_DIR := $(EDEC_REV_C_DIR)/loops

.PHONY: edec-rev-c-loops
edec-rev-c-loops: edec-rev-c $(KIT_UPDATE_DIR)/setRC.tcl scripts/eco_loops.tcl
	mkdir -p $(EDEC_REV_C_LOOPS_DIR)
	rm -f $(EDEC_REV_C_LOOPS_DIR)/*.txt
	for check in setup hold; do \
	  corner=$$(if [ $$check = setup ]; then echo slow; else echo fast; fi); \
	  LOOP_CHECK=$$check LOOP_RC=new LOOP_OUT=$(EDEC_REV_C_LOOPS_DIR) LOOP_KIT=$(KIT_UPDATE_DIR) \
	    LOOP_DATABASE=$(EDEC_REV_C_DIR)/final.odb LOOP_SPEF=$(EDEC_REV_C_DIR)/views/edec_$$corner.spef \
	    LOOP_BEFORE=$(EDEC_REV_B_LOOPS_DIR)/new_$$check.txt LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS) \
	    $(call layout_level,$(EDEC_REV_C_LOOPS_DIR)) scripts/eco_loops.tcl 2>&1 | tee $(EDEC_REV_C_LOOPS_DIR)/$$check.log; \
	done

# The worst memory paths by leg at SS, at placement (ideal clocks) and at
# global route, and on the final database with the sign-off run's extraction
REV_C_SYMBOL_ENDS := hybrid_count hybrid_token hybrid_direct token_overflow token_length
rev_c_memory_paths = MEMPATH_SYMBOL_ENDS="$(REV_C_SYMBOL_ENDS)" MEMPATH_DATABASE=$(EDEC_REV_C_DIR)/$(1) \
  MEMPATH_PARASITICS=$(2) MEMPATH_OUT=$(EDEC_REV_C_DIR)/memory_paths_$(3).txt LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS) \
  $(call layout_level,$(EDEC_REV_C_DIR)) scripts/memory_paths.tcl > $(EDEC_REV_C_DIR)/memory_paths_$(3).log 2>&1 \
  || { tail -5 $(EDEC_REV_C_DIR)/memory_paths_$(3).log; exit 1; }; cat $(EDEC_REV_C_DIR)/memory_paths_$(3).txt

# The report must stop on a register that the lane no longer has (revision
# B's token_underrun) and on a database that is not there.
.PHONY: edec-rev-c-memory-paths-test
edec-rev-c-memory-paths-test:
	if MEMPATH_SYMBOL_ENDS=token_underrun MEMPATH_DATABASE=$(EDEC_REV_C_DIR)/global_route.odb MEMPATH_PARASITICS=global_route \
	    MEMPATH_OUT=$(EDEC_REV_C_DIR)/memory_paths_test.txt LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS) \
	    $(call layout_level,$(EDEC_REV_C_DIR)) scripts/memory_paths.tcl > $(EDEC_REV_C_DIR)/memory_paths_test.log 2>&1; then \
	  echo "TEST FAILED: the report passed a register that is not there"; exit 1; fi
	grep -m1 "^ERROR: no register" $(EDEC_REV_C_DIR)/memory_paths_test.log
	if MEMPATH_DATABASE=$(EDEC_REV_C_DIR)/none.odb MEMPATH_PARASITICS=placement \
	    MEMPATH_OUT=$(EDEC_REV_C_DIR)/memory_paths_test.txt LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS) \
	    $(call layout_level,$(EDEC_REV_C_DIR)) scripts/memory_paths.tcl > $(EDEC_REV_C_DIR)/memory_paths_test.log 2>&1; then \
	  echo "TEST FAILED: the report passed a missing database"; exit 1; fi
	grep -m1 "^ERROR: .* is missing" $(EDEC_REV_C_DIR)/memory_paths_test.log
	echo "MEMORY PATHS TEST PASSED"

.PHONY: edec-rev-c-memory-paths edec-rev-c-memory-paths-final
edec-rev-c-memory-paths:
	$(call rev_c_memory_paths,place.odb,placement,place)
	$(call rev_c_memory_paths,global_route.odb,global_route,global_route)

edec-rev-c-memory-paths-final:
	$(call rev_c_memory_paths,final.odb,build/signoff/edec_rev_c/parasitics/SS.spef,final)

# The spare groups, checked as edec_rev_b's (flow/edec_rev_b_spares.mk)
EDEC_REV_C_SPARE_CHECK = LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS) SPARE_LIST=$(EDEC_REV_C_DIR)/spare_cells.txt \
  $(call layout_level,$(EDEC_REV_C_DIR)) scripts/spare_reach.tcl

.PHONY: edec-rev-c-spare-reach edec-rev-c-spare-reach-placed edec-rev-c-spare-reach-test
edec-rev-c-spare-reach:
	SPARE_DATABASE=$(EDEC_REV_C_DIR)/final.odb SPARE_CHAINS=$(EDEC_REV_C_DIR)/restitch_chains.txt \
	  SPARE_SPEF=$(EDEC_REV_C_DIR)/final.spef $(EDEC_REV_C_SPARE_CHECK) 2>&1 | tee $(EDEC_REV_C_DIR)/spare_reach.log

edec-rev-c-spare-reach-placed:
	SPARE_DATABASE=$(EDEC_REV_C_DIR)/place.def $(EDEC_REV_C_SPARE_CHECK) 2>&1 | tee $(EDEC_REV_C_DIR)/spare_reach_placed.log

edec-rev-c-spare-reach-test:
	LAYOUT="$(call layout_level,$(EDEC_REV_C_DIR))" LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS) \
	  scripts/test_spare_reach.sh $(EDEC_REV_C_DIR)/final.def $(EDEC_REV_C_DIR)/spare_cells.txt \
	  $(EDEC_REV_C_DIR)/restitch_chains.txt $(EDEC_REV_C_DIR)/spare_reach_test

# The error mask cases on the final netlist, with revision C's bench and the
# cell models of its own build
rev_c_netlist_bench = $(SIMULATE_GATES_TOP) edec_tb $(ECO2_BENCH_MODELS) $(EDEC_REV_C_DIR)/cell_models.v $(1) $(REV_C_TB_FILES)

# The level's own checks after its sign-off run, as edec_rev_b's: the
# floorplan with the keep-out halo and its bad-input test, the clock report
# at three corners, equivalence, hold cells, the views in a two-copy top,
# scan shift through every chain, the reset simulation and the error mask
# cases on its final netlist, no constant-output cell but the spares, the
# spare groups, the router's check of the whole layout, the loop legs, the
# bench's overflow case and assertion tests, the memory paths on the final
# extraction and the picture.
.PHONY: edec-rev-c-checks
edec-rev-c-checks: edec-rev-c
	$(EDEC_REV_C_MAKE) check-floorplan check-floorplan-test check-final clock-report equivalence equivalence-placed \
	  equivalence-placed-test hold-report
	$(MAKE) edec-rev-c-equivalence-abc
	$(MAKE) views-check VIEWS_BUILD=$(EDEC_REV_C_DIR) LEVEL_SETTINGS=$(EDEC_REV_C_SETTINGS)
	$(MAKE) scan-sim BUILD_DIR=$(EDEC_REV_C_DIR)/scan_sim CELL_MODELS=$(EDEC_REV_C_DIR)/cell_models.v \
	  SCAN_NETLIST=$(EDEC_REV_C_DIR)/final_sim.v SCAN_CHAINS=$(EDEC_REV_C_DIR)/restitch_chains.txt
	$(MAKE) reset-sim BUILD_DIR=$(EDEC_REV_C_DIR)/reset_netlist RTL_FILES="$(EDEC_REV_C_DIR)/cell_models.v $(EDEC_REV_C_DIR)/final_sim.v" \
	  SIMULATE_TOP="$(SIMULATE_GATES_TOP)" RESET_SIM_ARGS=+stitched
	BENCH="$(call rev_c_netlist_bench,$(EDEC_REV_C_DIR)/final_sim.v)" CELL_MODELS=$(EDEC_REV_C_DIR)/cell_models.v \
	  eco/metal/run_mask_cases.sh $(EDEC_REV_C_DIR)/mask_netlist $(METAL_MASK_FIXED)
	python3 scripts/constant_cells.py $(EDEC_REV_C_DIR)/final.v --spares spare_ | tee $(EDEC_REV_C_DIR)/constant_cells.txt
	$(MAKE) edec-rev-c-spare-reach-placed edec-rev-c-spare-reach edec-rev-c-spare-reach-test
	$(MAKE) edec-rev-c-drc
	$(MAKE) edec-rev-c-loops
	$(MAKE) rev-c-overflow-data rev-c-cut rev-c-overflow-test rev-c-exact-test rev-c-rule-test rev-c-runs
	$(MAKE) rev-c-resets rev-c-resets-before rev-c-streams rev-c-streams-before rev-c-streams-test eco2-mask-before
	$(MAKE) edec-rev-c-memory-paths edec-rev-c-memory-paths-final edec-rev-c-memory-paths-test
	$(EDEC_REV_C_MAKE) picture PICTURE_ARGS="-rd spares=$(EDEC_REV_C_DIR)/spare_cells.txt"
