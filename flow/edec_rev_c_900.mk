# Release 1.7: edec_rev_c_900, revision C's database signed off at the
# 900 MHz grade. Nothing is built for it; its checks read edec_rev_c's
# build with the level's own settings and write to the level's folder.

EDEC_REV_C_900_DIR := build/edec_rev_c_900
EDEC_REV_C_900_SETTINGS := flow/edec_rev_c_900.tcl

.PHONY: edec-rev-c-900 edec-rev-c-900-checks

edec-rev-c-900: edec-rev-c

# Worst setup at SS by class of path on a level's sign-off extraction:
# $(1) build folder, $(2) settings, $(3) sign-off folder, $(4) output file
setup_classes = mkdir -p $(dir $(4)); CLASS_DATABASE=$(1)/final.odb CLASS_SPEF=$(3)/parasitics/SS.spef \
  CLASS_KIT=$(KIT_UPDATE_DIR) CLASS_OUT=$(4) LEVEL_SETTINGS=$(2) $(call layout_level,$(dir $(4))) \
  scripts/setup_classes.tcl > $(basename $(4)).log 2>&1 || { tail -5 $(basename $(4)).log; exit 1; }; \
  grep -v '^period' $(4)

# The 900 MHz grade's databases beside revision C at 1 GHz. The targets have
# no prerequisites so that they never start the flow.
.PHONY: setup-classes setup-classes-test
setup-classes: LAYOUT_THREADS := 4
setup-classes:
	$(call setup_classes,$(ECO2_DIR),,build/signoff/edec_eco2,$(EDEC_REV_C_900_DIR)/classes/edec_eco2.txt)
	$(call setup_classes,$(EDEC_REV_C_DIR),$(EDEC_REV_C_900_SETTINGS),build/signoff/edec_rev_c_900,$(EDEC_REV_C_900_DIR)/classes/edec_rev_c_900.txt)
	$(call setup_classes,$(EDEC_REV_C_DIR),$(EDEC_REV_C_SETTINGS),build/signoff/edec_rev_c,$(EDEC_REV_C_900_DIR)/classes/edec_rev_c.txt)

# The report must stop on a missing extraction and on one cut short, which
# leaves drivers without parasitics.
CLASSES_TEST := $(EDEC_REV_C_900_DIR)/classes_test

setup-classes-test: LAYOUT_THREADS := 4
setup-classes-test:
	mkdir -p $(CLASSES_TEST)/cut/parasitics
	head -c 20000000 build/signoff/edec_rev_c_900/parasitics/SS.spef > $(CLASSES_TEST)/cut/parasitics/SS.spef
	for case in missing cut; do \
	  if ( $(call setup_classes,$(EDEC_REV_C_DIR),$(EDEC_REV_C_900_SETTINGS),$(CLASSES_TEST)/$$case,$(CLASSES_TEST)/$$case.txt) ); then \
	    echo "TEST FAILED: the class report passed with the $$case extraction"; exit 1; fi; \
	  grep -m1 "^ERROR" $(CLASSES_TEST)/$$case.log || { echo "TEST FAILED: $$case stopped without an error line"; exit 1; }; \
	done
	rm -f $(CLASSES_TEST)/cut/parasitics/SS.spef
	echo "SETUP CLASSES TEST PASSED"

# Both sign-off runs of revision C's database must have judged the same
# netlist, DEF and GDS and give the same layout and hold figures, and the
# comparison must fail once on a changed cell count.
LEVEL_FIGURES := placed_cells logic_cells registers synth_cells cell_area_um2 core_area_um2 utilisation_pct \
  wire_length_um vias drc_violations router_violations hold_slack_func_SS_ns hold_slack_func_TT_ns hold_slack_func_FF_ns \
  hold_slack_shift_SS_ns hold_slack_shift_TT_ns hold_slack_shift_FF_ns clock_skew_ns port_skew_ns
LEVEL_INPUTS := build/edec_rev_c/synth.v build/edec_rev_c/final.def build/edec_rev_c/final.gds
.PHONY: edec-rev-c-900-compare
edec-rev-c-900-compare:
	mkdir -p $(EDEC_REV_C_900_DIR)
	python3 scripts/compare_levels.py build/signoff/edec_rev_c/report.json build/signoff/edec_rev_c_900/report.json \
	  --figures $(LEVEL_FIGURES) --inputs $(LEVEL_INPUTS) | tee $(EDEC_REV_C_900_DIR)/compare.txt
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["placed_cells"] += 1; \
	  json.dump(report, open(sys.argv[2], "w"))' build/signoff/edec_rev_c_900/report.json $(EDEC_REV_C_900_DIR)/changed.json
	! python3 scripts/compare_levels.py build/signoff/edec_rev_c/report.json $(EDEC_REV_C_900_DIR)/changed.json \
	  --figures $(LEVEL_FIGURES) --inputs $(LEVEL_INPUTS) > $(EDEC_REV_C_900_DIR)/compare_changed.log 2>&1
	echo "the comparison fails on a changed figure: $$(tail -1 $(EDEC_REV_C_900_DIR)/compare_changed.log)"

# The level's own checks after its sign-off run: the bench at 900 MHz, the
# clock and memory tables at 900 MHz, setup by class, the memory paths by
# leg and the layout's figures against revision C's.
edec-rev-c-900-checks: edec-rev-c-900
	$(MAKE) rev-c-900-cut rev-c-900-runs
	$(MAKE) setup-classes setup-classes-test
	$(MAKE) edec-rev-c-900-compare
	$(MAKE) edec-rev-c-900-memory-paths

# The memory paths by leg on the final database at 900 MHz, with the sign-off
# run's extraction
.PHONY: edec-rev-c-900-memory-paths
edec-rev-c-900-memory-paths:
	mkdir -p $(EDEC_REV_C_900_DIR)
	MEMPATH_SYMBOL_ENDS="$(REV_C_SYMBOL_ENDS)" MEMPATH_DATABASE=$(EDEC_REV_C_DIR)/final.odb \
	  MEMPATH_PARASITICS=build/signoff/edec_rev_c_900/parasitics/SS.spef MEMPATH_OUT=$(EDEC_REV_C_900_DIR)/memory_paths_final.txt \
	  LEVEL_SETTINGS=$(EDEC_REV_C_900_SETTINGS) $(call layout_level,$(EDEC_REV_C_900_DIR)) scripts/memory_paths.tcl \
	  > $(EDEC_REV_C_900_DIR)/memory_paths_final.log 2>&1 || { tail -5 $(EDEC_REV_C_900_DIR)/memory_paths_final.log; exit 1; }
	cat $(EDEC_REV_C_900_DIR)/memory_paths_final.txt
