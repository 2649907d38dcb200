# Release 1.2: the functional ECO on the kit update's routed database

ECO2_DIR := build/edec_eco2
ECO2_VIEW_DIR := $(ECO2_DIR)/views
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO2_LIBS := $(shell echo 'source flow/settings.tcl; puts [join $$slow_libs " "]' | tclsh)
ECO2_CHAINS := $(BUILD_DIR)/restitch_chains.txt

.PHONY: eco2 eco2-synth eco2-patch

eco2: $(ECO2_DIR)/final.gds $(foreach corner,$(CORNERS),$(ECO2_VIEW_DIR)/edec_$(corner).lib) $(ECO2_VIEW_DIR)/edec.lef
eco2-synth: $(ECO2_DIR)/synth.v
eco2-patch: $(ECO2_DIR)/patch.json

$(ECO2_DIR)/synth.v: $(ECO2_SOURCES)/applied $(SDC_FILES) flow/settings.tcl tools/synth.tcl
	mkdir -p $(ECO2_DIR)
	$(call synthesize_level,$(ECO2_DIR),$(ECO2_RTL_FILES)) 2>&1 | tee $(ECO2_DIR)/synth.log

# the cells that turn the kit update's netlist into the patched RTL's
$(ECO2_DIR)/patch.json: $(ECO2_DIR)/synth.v $(ECO_DIR)/final.odb scripts/eco_patch.py
	python3 scripts/eco_patch.py --routed $(ECO_DIR)/final.v --target $(ECO2_DIR)/synth.v \
	  --liberty $(ECO2_LIBS) --macro fakeram7_64x256 fakeram_256x64 --out $@ 2>&1 | tee $(ECO2_DIR)/patch.log

$(ECO2_DIR)/final.odb: $(ECO2_DIR)/patch.json $(ECO_DIR)/final.odb $(KIT_UPDATE_DIR)/setRC.tcl $(ECO2_CHAINS) \
  flow/eco2.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	ECO2_START=$(ECO_DIR) ECO2_PATCH=$(ECO2_DIR)/patch.tcl.txt ECO2_CHAINS=$(ECO2_CHAINS) \
	  $(call layout_level,$(ECO2_DIR)) flow/eco2.tcl 2>&1 | tee $(ECO2_DIR)/eco2.log

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(ECO2_DIR)/final.def -rd inputs_file=$(ECO2_DIR)/gds_inputs.txt -rd gds_file=$@ \
	  -r flow/merge_gds.py 2>&1 | tee $(ECO2_DIR)/gds.log

$(ECO2_VIEW_DIR)/edec_%.lib: $(ECO2_DIR)/final.odb flow/views.tcl $(FLOW_SCRIPTS)
	VIEW_CORNER=$* KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) $(call layout_level,$(ECO2_DIR)) flow/views.tcl 2>&1 | tee $(ECO2_DIR)/views_$*.log

$(ECO2_VIEW_DIR)/edec.lef: $(ECO2_DIR)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS)
	$(call layout_level,$(ECO2_DIR)) flow/abstract.tcl 2>&1 | tee $(ECO2_DIR)/abstract.log

# The ECO's final netlist against the patched RTL, with scan_en at 0 and the
# scan outputs off both. The netlist keeps the released synthesis's nets, so
# that synthesis's hints guide the search.
.PHONY: equivalence-eco2
equivalence-eco2: $(ECO2_DIR)/final.odb $(BUILD_DIR)/synth.v $(ECO2_SOURCES)/applied
	$(call equivalence_level,$(ECO2_DIR),$(ECO2_RTL_FILES),$(BUILD_DIR)/synth_hints) $(ECO2_DIR)/final_sim.v \
	  2>&1 | tee $(ECO2_DIR)/equivalence.log

# Each lane's token loop legs at SS and the scan links' hold at FF, on the
# kit update's database and on the ECO's, both at the updated RC.
ECO2_LOOPS_DIR := $(ECO2_DIR)/eco2_loops

.PHONY: eco2-loops
eco2-loops: $(ECO_DIR)/final.odb $(ECO_VIEW_DIR)/edec_slow.lib $(ECO_VIEW_DIR)/edec_fast.lib \
  $(ECO2_DIR)/final.odb $(ECO2_VIEW_DIR)/edec_slow.lib $(ECO2_VIEW_DIR)/edec_fast.lib \
  $(KIT_UPDATE_DIR)/setRC.tcl scripts/eco_loops.tcl
	mkdir -p $(ECO2_LOOPS_DIR)/before $(ECO2_LOOPS_DIR)/after
	rm -f $(ECO2_LOOPS_DIR)/*/*.txt
	for check in setup hold; do \
	  corner=$$(if [ $$check = setup ]; then echo slow; else echo fast; fi); \
	  LOOP_CHECK=$$check LOOP_RC=new LOOP_OUT=$(ECO2_LOOPS_DIR)/before LOOP_KIT=$(KIT_UPDATE_DIR) LOOP_BEFORE= \
	    LOOP_DATABASE=$(ECO_DIR)/final.odb LOOP_SPEF=$(ECO_VIEW_DIR)/edec_$$corner.spef \
	    $(call layout_level,$(ECO2_LOOPS_DIR)) scripts/eco_loops.tcl 2>&1 | tee $(ECO2_LOOPS_DIR)/before_$$check.log; \
	  LOOP_CHECK=$$check LOOP_RC=new LOOP_OUT=$(ECO2_LOOPS_DIR)/after LOOP_KIT=$(KIT_UPDATE_DIR) \
	    LOOP_DATABASE=$(ECO2_DIR)/final.odb LOOP_SPEF=$(ECO2_VIEW_DIR)/edec_$$corner.spef \
	    LOOP_BEFORE=$(ECO2_LOOPS_DIR)/before/new_$$check.txt \
	    $(call layout_level,$(ECO2_LOOPS_DIR)) scripts/eco_loops.tcl 2>&1 | tee $(ECO2_LOOPS_DIR)/after_$$check.log; \
	done

# The ECO check against the kit update's final database at the functional
# ECO's allowance of 1 %, and its bad-input test at that allowance.
.PHONY: check-eco2 check-eco2-test
check-eco2: $(ECO2_DIR)/final.odb
	python3 scripts/check_eco.py --baseline $(ECO_DIR)/final.def --eco $(ECO2_DIR)/final.def --limit 1 \
	  --list $(ECO2_DIR)/eco_check_changes.txt

check-eco2-test: $(ECO_DIR)/final.odb
	scripts/test_check_eco.sh $(ECO_DIR)/final.def $(ECO2_DIR)/check_eco_test 1
