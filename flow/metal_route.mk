# Release 1.4: routing and masks of the metal-only ECO

# The ECO stage names the base's final DEF, its patched copy with the
# connection changes made, the changed nets, the nets whose wire above M5
# stays (an empty file if none), and the output folder. The base's folder
# gives the GDS and the GDS merge's inputs.
METAL_ROUTE_BASE ?= $(EDEC_1G_DIR)/final.def
METAL_ROUTE_PATCHED ?= $(METAL_ROUTE_DIR)/changed.def
METAL_ROUTE_NETS ?= $(METAL_ROUTE_DIR)/changed_nets.txt
METAL_ROUTE_KEPT ?= $(METAL_ROUTE_DIR)/kept_nets.txt
METAL_ROUTE_DIR ?= build/metal_route
METAL_ROUTE_SETTINGS ?= $(EDEC_1G_SETTINGS)
METAL_ROUTE_BASE_DIR = $(patsubst %/,%,$(dir $(METAL_ROUTE_BASE)))
METAL_ROUTE_LAYERS := M1 M2 M3 M4 M5 V1 V2 V3 V4
METAL_ROUTE_TOP_LAYER := M5
METAL_ROUTE_TECH_LEF := $(shell echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh)
METAL_ROUTE_KLAYOUT_TECH := $(shell echo 'source flow/settings.tcl; puts $$klayout_tech' | tclsh)
METAL_ROUTE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: metal-route metal-route-test metal-route-check-test

metal-route: $(METAL_ROUTE_DIR)/final.odb $(METAL_ROUTE_DIR)/gds_layers.txt $(METAL_ROUTE_DIR)/drc_check.txt \
  $(METAL_ROUTE_DIR)/wiring_check.txt

$(METAL_ROUTE_DIR)/metal_routed.def: LAYOUT_THREADS := 4
$(METAL_ROUTE_DIR)/metal_routed.def: $(METAL_ROUTE_PATCHED) $(METAL_ROUTE_NETS) $(METAL_ROUTE_KEPT) flow/metal_route.tcl \
  flow/settings.tcl flow/common.tcl
	mkdir -p $(METAL_ROUTE_DIR)
	METAL_ROUTE_DEF=$(METAL_ROUTE_PATCHED) METAL_ROUTE_NETS=$(METAL_ROUTE_NETS) METAL_ROUTE_KEPT=$(METAL_ROUTE_KEPT) \
	  METAL_ROUTE_OPTIONS="$(METAL_ROUTE_OPTIONS)" $(call layout_level,$(METAL_ROUTE_DIR)) flow/metal_route.tcl 2>&1 | tee $(METAL_ROUTE_DIR)/metal_route.log

$(METAL_ROUTE_DIR)/final.def: $(METAL_ROUTE_DIR)/metal_routed.def $(METAL_ROUTE_BASE) scripts/def_splice.py
	python3 scripts/def_splice.py --base $(METAL_ROUTE_BASE) --patched $(METAL_ROUTE_PATCHED) \
	  --routed $(METAL_ROUTE_DIR)/metal_routed.def --nets $(METAL_ROUTE_NETS) --kept $(METAL_ROUTE_KEPT) \
	  --lef $(METAL_ROUTE_TECH_LEF) --top-layer $(METAL_ROUTE_TOP_LAYER) --out $@ 2>&1 | tee $(METAL_ROUTE_DIR)/splice.log

$(METAL_ROUTE_DIR)/final.gds: $(METAL_ROUTE_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def_file=$< -rd inputs_file=$(METAL_ROUTE_BASE_DIR)/gds_inputs.txt -rd gds_file=$@ \
	  -r flow/merge_gds.py 2>&1 | tee $(METAL_ROUTE_DIR)/gds.log

# Only the masks of the allowed layers may differ from the base's GDS.
$(METAL_ROUTE_DIR)/gds_layers.txt: $(METAL_ROUTE_DIR)/final.gds scripts/gds_layers.py
	$(METAL_ROUTE_PYTHON) scripts/gds_layers.py --tech $(METAL_ROUTE_KLAYOUT_TECH) $(METAL_ROUTE_BASE_DIR)/final.gds $< \
	  --allowed $(METAL_ROUTE_LAYERS) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# The router's check of the whole spliced layout must list exactly the
# base's violations, and the wiring check may find rings on kept nets only.
$(METAL_ROUTE_DIR)/drc_check.txt: LAYOUT_THREADS := 4
$(METAL_ROUTE_DIR)/drc_check.txt: $(METAL_ROUTE_DIR)/final.def $(METAL_ROUTE_BASE) scripts/check_drc.tcl
	CHECK_DEF=$(METAL_ROUTE_BASE) CHECK_REPORT=$(METAL_ROUTE_DIR)/base_drc.rpt \
	  $(call layout_level,$(METAL_ROUTE_DIR)) scripts/check_drc.tcl 2>&1 | tee $(METAL_ROUTE_DIR)/drc_check.log
	CHECK_DEF=$< CHECK_REPORT=$(METAL_ROUTE_DIR)/final_drc.rpt \
	  $(call layout_level,$(METAL_ROUTE_DIR)) scripts/check_drc.tcl 2>&1 | tee -a $(METAL_ROUTE_DIR)/drc_check.log
	diff $(METAL_ROUTE_DIR)/base_drc.rpt $(METAL_ROUTE_DIR)/final_drc.rpt
	grep ' violations$$' $(METAL_ROUTE_DIR)/drc_check.log | tee $@

$(METAL_ROUTE_DIR)/wiring_check.txt: LAYOUT_THREADS := 4
$(METAL_ROUTE_DIR)/wiring_check.txt: $(METAL_ROUTE_DIR)/final.def $(METAL_ROUTE_KEPT) tools/wiring_check.tcl
	WIRING_DEF=$< WIRING_KEPT=$(METAL_ROUTE_KEPT) $(call wiring_check,$(METAL_ROUTE_DIR)) 2>&1 | tee $@

# the spliced layout read back, extracted and timed at SS on the level's kit
$(METAL_ROUTE_DIR)/final.odb: LAYOUT_THREADS := 4
$(METAL_ROUTE_DIR)/final.odb: $(METAL_ROUTE_DIR)/final.def flow/metal_final.tcl flow/settings.tcl flow/common.tcl \
  $(METAL_ROUTE_SETTINGS)
	LEVEL_SETTINGS=$(METAL_ROUTE_SETTINGS) METAL_FINAL_DEF=$< METAL_ROUTE_NETS=$(METAL_ROUTE_NETS) \
	  $(call layout_level,$(METAL_ROUTE_DIR)) flow/metal_final.tcl 2>&1 | tee $(METAL_ROUTE_DIR)/final.log

# A trial on edec_1g's routed layout with a change that keeps every cell in
# place (flow/metal_route_test.txt), from the change to the timed database,
# followed by the bad-input test of the splice and the GDS comparison.
METAL_ROUTE_TEST_DIR ?= build/metal_route_test
METAL_ROUTE_TEST_CHANGE := flow/metal_route_test.txt
METAL_ROUTE_TEST_MAKE = $(MAKE) METAL_ROUTE_BASE=$(EDEC_1G_DIR)/final.def METAL_ROUTE_DIR=$(METAL_ROUTE_TEST_DIR)/route \
  METAL_ROUTE_PATCHED=$(METAL_ROUTE_TEST_DIR)/changed.def METAL_ROUTE_NETS=$(METAL_ROUTE_TEST_DIR)/changed_nets.txt \
  METAL_ROUTE_KEPT=$(METAL_ROUTE_TEST_DIR)/kept_nets.txt METAL_ROUTE_SETTINGS=$(EDEC_1G_SETTINGS)

$(METAL_ROUTE_TEST_DIR)/changed.def: LAYOUT_THREADS := 4
$(METAL_ROUTE_TEST_DIR)/changed.def: $(EDEC_1G_DIR)/final.def $(METAL_ROUTE_TEST_CHANGE) scripts/connection_change.tcl \
  flow/settings.tcl flow/common.tcl
	mkdir -p $(METAL_ROUTE_TEST_DIR)
	CHANGE_DEF=$(EDEC_1G_DIR)/final.def CHANGE_LIST=$(METAL_ROUTE_TEST_CHANGE) \
	  $(call layout_level,$(METAL_ROUTE_TEST_DIR)) scripts/connection_change.tcl 2>&1 | tee $(METAL_ROUTE_TEST_DIR)/change.log

$(METAL_ROUTE_TEST_DIR)/changed_nets.txt $(METAL_ROUTE_TEST_DIR)/kept_nets.txt: $(METAL_ROUTE_TEST_DIR)/changed.def

metal-route-test: $(METAL_ROUTE_TEST_DIR)/changed.def
	$(METAL_ROUTE_TEST_MAKE) metal-route
	$(MAKE) metal-route-check-test

metal-route-check-test:
	scripts/test_metal_route.sh $(METAL_ROUTE_TEST_DIR)/check_test $(METAL_ROUTE_TEST_DIR)/route $(EDEC_1G_DIR)/final.def \
	  $(METAL_ROUTE_TEST_DIR)/changed.def $(METAL_ROUTE_TEST_DIR)/changed_nets.txt $(METAL_ROUTE_TEST_DIR)/kept_nets.txt \
	  $(METAL_ROUTE_TECH_LEF) $(EDEC_1G_DIR)/gds_inputs.txt $(METAL_ROUTE_KLAYOUT_TECH) 2>&1 | \
	  tee $(METAL_ROUTE_TEST_DIR)/check_test.log
