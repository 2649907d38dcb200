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
