# Scan shift and reset simulations, each with its bad-input test

BUILD_DIR ?= build/edec
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifndef THREADS
include tools/tools.mk
endif
include tools/test.mk

SCAN_NETLIST ?= $(BUILD_DIR)/stitch.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
CELL_MODELS := $(BUILD_DIR)/cell_models.v
CELL_LIBS := $(shell echo 'source flow/settings.tcl; puts [join [concat [kit_libs LVT SS] [kit_libs SLVT SS]]]' | tclsh)
SCAN_INPUTS := $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) tb/edec_scan_tb.sv $(wildcard tb/models/*.sv)

.PHONY: scan-sim scan-sim-test reset-sim reset-sim-test

$(CELL_MODELS): flow/settings.tcl tools/test.mk scripts/icg_models.py
	@test -n "$(CELL_LIBS)" || { echo "no Liberty files from flow/settings.tcl"; exit 1; }
	mkdir -p $(BUILD_DIR)
	$(call cell_models,$(CELL_LIBS),$@) > $(BUILD_DIR)/cell_models.log 2>&1 || { cat $(BUILD_DIR)/cell_models.log; exit 1; }
	python3 scripts/icg_models.py $(CELL_LIBS) >> $@

scan-sim: $(SCAN_INPUTS)
	mkdir -p $(BUILD_DIR)
	SIMULATE="$(SIMULATE_GATES_TOP)" scripts/scan_shift.sh $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD_DIR)/scan_sim.log

scan-sim-test: $(SCAN_INPUTS)
	SIMULATE="$(SIMULATE_GATES_TOP)" BUILD_DIR=$(BUILD_DIR) scripts/test_scan_shift.sh $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)

reset-sim: $(RTL_FILES) tb/edec_reset_tb.sv
	mkdir -p $(BUILD_DIR)
	SIMULATE="$(SIMULATE_TOP)" RTL_FILES="$(RTL_FILES)" RESET_SIM_ARGS="$(RESET_SIM_ARGS)" \
	  scripts/reset_sim.sh $(BUILD_DIR)/reset_sim.log

reset-sim-test: $(RTL_FILES) tb/edec_reset_tb.sv
	SIMULATE="$(SIMULATE_TOP)" RTL_FILES="$(RTL_FILES)" BUILD_DIR=$(BUILD_DIR) scripts/test_reset_sim.sh
