# Commands and options of the synthesis, layout, simulation and equivalence tools

# Runs repeat exactly at a pinned thread count.
THREADS := 4
LAYOUT_THREADS := 8

SYNTHESIZE = BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
  gatesyn tools/synth.tcl
LAYOUT = BUILD_DIR=$(BUILD_DIR) laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
ECO_LAYOUT = BUILD_DIR=$(ECO_DIR) laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
SIMULATE = poppy sim
EQUIVALENCE = BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
  tools/equivalence.sh
EQUIVALENCE_PLACED = $(EQUIVALENCE) placed
EQUIVALENCE_PLACED_TEST = $(EQUIVALENCE) placed-fault
# another level's final netlist: $(1) build folder, $(2) RTL files, $(3) hints
equivalence_level = BUILD_DIR=$(1) THREADS=$(THREADS) RTL_FILES="$(2)" HINTS_DIR=$(3) tools/equivalence.sh placed

# Synthesis and layout of another level: $(1) is its build folder, $(2) its
# RTL files.
synthesize_level = BUILD_DIR=$(1) THREADS=$(THREADS) RTL_FILES="$(2)" gatesyn tools/synth.tcl
layout_level = BUILD_DIR=$(1) laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# The metal-only ECO's detailed route, untimed and curing antennas by metal
# alone, so that it adds no cell
METAL_ROUTE_OPTIONS := -no_timing -bridge_antennas

# Opens, dead ends and rings of a routed DEF by the layout tool's own check:
# $(1) output folder
wiring_check = BUILD_DIR=$(1) laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit tools/wiring_check.tcl
