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

# The ECO's final netlist against the patched RTL's synthesis, proved pin by
# pin with ABC: every register's next state through its clock gates, every
# gate enable, memory input and port. The equivalence checker gave no answer
# on this netlist within its budget (runs/release_1_2.rst). The test moves one
# inverter's input to another flop, which the check must refute.
ECO2_CHECK_ARGS = --liberty $(ECO2_LIBS) --macro fakeram7_64x256 fakeram_256x64

.PHONY: equivalence-eco2 equivalence-eco2-test
equivalence-eco2: $(ECO2_DIR)/final.odb $(ECO2_DIR)/synth.v scripts/eco_patch.py
	mkdir -p $(ECO2_DIR)/equivalence
	python3 scripts/eco_patch.py --check --routed $(ECO2_DIR)/final.v --target $(ECO2_DIR)/synth.v \
	  $(ECO2_CHECK_ARGS) --out $(ECO2_DIR)/equivalence/check.json 2>&1 | tee $(ECO2_DIR)/equivalence.log

equivalence-eco2-test: $(ECO2_DIR)/final.odb $(ECO2_DIR)/synth.v scripts/eco_patch.py scripts/netlist_fault.py
	mkdir -p $(ECO2_DIR)/equivalence_test
	python3 scripts/netlist_fault.py $(ECO2_DIR)/final.v $(ECO2_DIR)/equivalence_test/final_fault.v u_packet
	if python3 scripts/eco_patch.py --check --routed $(ECO2_DIR)/equivalence_test/final_fault.v \
	    --target $(ECO2_DIR)/synth.v $(ECO2_CHECK_ARGS) --out $(ECO2_DIR)/equivalence_test/check.json \
	    > $(ECO2_DIR)/equivalence_test/check.log 2>&1; then \
	  echo "TEST FAILED: the check passes a netlist with a moved input"; exit 1; fi
	grep -q "CHECK FAILED" $(ECO2_DIR)/equivalence_test/check.log || \
	  { echo "TEST FAILED: the check stopped without refuting the netlist"; tail -5 $(ECO2_DIR)/equivalence_test/check.log; exit 1; }
	grep "CHECK FAILED\|differs\|refuted" $(ECO2_DIR)/equivalence_test/check.log | head -5
	echo "ECO2 EQUIVALENCE TEST PASSED"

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

# The clock report on the ECO's database, timed with the updated kit's
# Liberty as its views are.
.PHONY: eco2-clock-report
eco2-clock-report: $(ECO2_DIR)/final.odb $(foreach corner,$(CORNERS),$(ECO2_VIEW_DIR)/edec_$(corner).lib) scripts/clock_report.tcl
	{ status=0; for corner in $(CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_KIT=$(KIT_UPDATE_DIR) $(call layout_level,$(ECO2_DIR)) scripts/clock_report.tcl || status=1; \
	  done; exit $$status; } 2>&1 | tee $(ECO2_DIR)/clock_report.log

# The ECO check against the kit update's final database at the functional
# ECO's allowance of 1 %, and its bad-input test at that allowance.
.PHONY: check-eco2 check-eco2-test
check-eco2: $(ECO2_DIR)/final.odb
	python3 scripts/check_eco.py --baseline $(ECO_DIR)/final.def --eco $(ECO2_DIR)/final.def --limit 1 \
	  --list $(ECO2_DIR)/eco_check_changes.txt

check-eco2-test: $(ECO_DIR)/final.odb
	scripts/test_check_eco.sh $(ECO_DIR)/final.def $(ECO2_DIR)/check_eco_test 1

# The ECO's placement with its changed cells marked
ECO2_PICTURE := runs/edec_eco2_layout.png

.PHONY: picture-eco2
picture-eco2: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2_DIR)/final.odb scripts/layout_picture.py scripts/region_shares.py flow/settings.tcl
	python3 scripts/check_eco.py --baseline $(ECO_DIR)/final.def --eco $(ECO2_DIR)/final.def --limit 1 \
	  --list $(ECO2_DIR)/eco_check_changes.txt > /dev/null || true
	test -s $(ECO2_DIR)/eco_check_changes.txt
	klayout -zz -rd def_file=$(ECO2_DIR)/final.def -rd picture=$@ -rd marked=$(ECO2_DIR)/eco_check_changes.txt \
	  -r scripts/layout_picture.py 2>&1 | tee $(ECO2_DIR)/picture.log
	test -s $@

# The functional ECO's own checks after its sign-off run: the patched model,
# the cut run on the patched and released RTL, the ECO check and its test,
# the equivalence proof and its test, the scan shift through every chain and
# the reset simulation of the ECO's netlist, the loop legs and the picture.
.PHONY: eco2-checks
eco2-checks: eco2
	$(MAKE) eco2-model-test eco2-cut eco2-cut-released eco2-cut-test eco2-cut-name-test check-eco2 check-eco2-test
	$(MAKE) equivalence-eco2 equivalence-eco2-test
	$(MAKE) scan-sim BUILD_DIR=$(ECO2_DIR)/scan_sim CELL_MODELS=$(BUILD_DIR)/cell_models.v \
	  SCAN_NETLIST=$(ECO2_DIR)/final_sim.v SCAN_CHAINS=$(ECO2_DIR)/eco2_chains.txt
	$(MAKE) reset-sim BUILD_DIR=$(ECO2_DIR)/reset_netlist RTL_FILES="$(BUILD_DIR)/cell_models.v $(ECO2_DIR)/final_sim.v" \
	  SIMULATE_TOP="$(SIMULATE_GATES_TOP)" RESET_SIM_ARGS=+stitched
	$(MAKE) eco2-loops picture-eco2
