# Release 1.4: edec_metal, the error mask fix as a metal-only ECO on
# edec_spare's routed database. Cells, fill and taps stay as the base has
# them; only connections and the wires of the changed nets differ.

EDEC_METAL_DIR ?= build/edec_metal
EDEC_METAL_VIEW_DIR := $(EDEC_METAL_DIR)/views
EDEC_METAL_SETTINGS := $(EDEC_SPARE_SETTINGS)
EDEC_METAL_PICTURE := runs/edec_metal_layout.png
metal_layout = LEVEL_SETTINGS=$(EDEC_METAL_SETTINGS) METAL_BASE=$(EDEC_SPARE_DIR) $(call layout_level,$(EDEC_METAL_DIR))

.PHONY: edec-metal edec-metal-synth

edec-metal: edec-spare $(EDEC_METAL_DIR)/synth.v $(EDEC_METAL_DIR)/routed.done \
  $(foreach corner,$(CORNERS),$(EDEC_METAL_VIEW_DIR)/edec_$(corner).lib) $(EDEC_METAL_VIEW_DIR)/edec.lef
edec-metal-synth: $(EDEC_METAL_DIR)/synth.v

# the fixed RTL's synthesis, with the base's settings, which sign-off and the
# equivalence proof compare the ECO's netlist with
$(EDEC_METAL_DIR)/synth.v: $(METAL_SOURCES)/applied $(EDEC_1G_SDC_FILES) flow/settings.tcl $(EDEC_METAL_SETTINGS) \
  tools/synth.tcl
	mkdir -p $(EDEC_METAL_DIR)
	LEVEL_SETTINGS=$(EDEC_METAL_SETTINGS) $(call synthesize_level,$(EDEC_METAL_DIR),$(METAL_RTL_FILES)) \
	  2>&1 | tee $(EDEC_METAL_DIR)/synth.log

# connections on the base's routed database
$(EDEC_METAL_DIR)/patched.def $(EDEC_METAL_DIR)/changed_nets.txt $(EDEC_METAL_DIR)/kept_nets.txt &: \
  $(EDEC_SPARE_DIR)/final.odb flow/metal_eco.tcl $(FLOW_SCRIPTS) $(EDEC_METAL_SETTINGS)
	mkdir -p $(EDEC_METAL_DIR)
	$(metal_layout) flow/metal_eco.tcl 2>&1 | tee $(EDEC_METAL_DIR)/metal_eco.log

# The changed nets routed with every other wire held, spliced into the
# patched DEF, streamed, and compared with the base's GDS layer by layer
# before anything else reads them; then the database, netlists and timing
# at SS. The stamp stands for all of these.
EDEC_METAL_ROUTE_MAKE = $(MAKE) METAL_ROUTE_BASE=$(EDEC_SPARE_DIR)/final.def METAL_ROUTE_DIR=$(EDEC_METAL_DIR) \
  METAL_ROUTE_PATCHED=$(EDEC_METAL_DIR)/patched.def METAL_ROUTE_NETS=$(EDEC_METAL_DIR)/changed_nets.txt \
  METAL_ROUTE_KEPT=$(EDEC_METAL_DIR)/kept_nets.txt METAL_ROUTE_SETTINGS=$(EDEC_METAL_SETTINGS)

$(EDEC_METAL_DIR)/routed.done: $(EDEC_METAL_DIR)/patched.def $(EDEC_SPARE_DIR)/final.gds flow/metal_route.tcl \
  flow/metal_final.tcl scripts/def_splice.py scripts/gds_layers.py flow/merge_gds.py $(FLOW_SCRIPTS) $(EDEC_METAL_SETTINGS)
	rm -f $(EDEC_METAL_DIR)/metal_routed.def $(EDEC_METAL_DIR)/final.def $(EDEC_METAL_DIR)/final.gds \
	  $(EDEC_METAL_DIR)/gds_layers.txt
	$(EDEC_METAL_ROUTE_MAKE) metal-route
	touch $@

$(EDEC_METAL_VIEW_DIR)/edec_%.lib: $(EDEC_METAL_DIR)/routed.done flow/views.tcl $(FLOW_SCRIPTS)
	VIEW_CORNER=$* $(metal_layout) flow/views.tcl 2>&1 | tee $(EDEC_METAL_DIR)/views_$*.log

$(EDEC_METAL_VIEW_DIR)/edec.lef: $(EDEC_METAL_DIR)/routed.done flow/abstract.tcl $(FLOW_SCRIPTS)
	$(metal_layout) flow/abstract.tcl 2>&1 | tee $(EDEC_METAL_DIR)/abstract.log

# The worst setup path at SS and hold path at FF through the header decode
# on the base, and through it and each spare of the fix on the ECO, on the
# views' extraction of each database.
EDEC_METAL_PATHS_DIR := $(EDEC_METAL_DIR)/paths

.PHONY: edec-metal-paths
edec-metal-paths: $(EDEC_METAL_DIR)/routed.done scripts/metal_paths.tcl
	mkdir -p $(EDEC_METAL_PATHS_DIR)
	for check in setup hold; do \
	  corner=$$(if [ $$check = setup ]; then echo slow; else echo fast; fi); \
	  PATHS_CHECK=$$check PATHS_DATABASE=$(EDEC_SPARE_DIR)/final.odb PATHS_SPEF=$(EDEC_SPARE_DIR)/views/edec_$$corner.spef \
	    PATHS_PINS="$$(head -1 $(EDEC_METAL_DIR)/fix_pins.txt)" PATHS_OUT=$(EDEC_METAL_PATHS_DIR)/base_$$check.txt \
	    $(metal_layout) scripts/metal_paths.tcl > $(EDEC_METAL_PATHS_DIR)/base_$$check.log 2>&1 || exit 1; \
	  PATHS_CHECK=$$check PATHS_DATABASE=$(EDEC_METAL_DIR)/final.odb PATHS_SPEF=$(EDEC_METAL_VIEW_DIR)/edec_$$corner.spef \
	    PATHS_PINS="$$(cat $(EDEC_METAL_DIR)/fix_pins.txt)" PATHS_OUT=$(EDEC_METAL_PATHS_DIR)/metal_$$check.txt \
	    $(metal_layout) scripts/metal_paths.tcl > $(EDEC_METAL_PATHS_DIR)/metal_$$check.log 2>&1 || exit 1; \
	done
	cat $(EDEC_METAL_PATHS_DIR)/base_*.txt $(EDEC_METAL_PATHS_DIR)/metal_*.txt

# The ECO's netlist against the fixed RTL's synthesis, proved pin by pin with
# ABC as for edec_eco2, because the equivalence checker gave no answer on the
# final netlist (equivalence-metal-tool, runs/release_1_4.rst). The spare
# flops have no twin, and the check holds that only scan inputs read them.
# The base's netlist, which lacks the fix, must be refuted.
METAL_CHECK = python3 scripts/eco_patch.py --check --spare-registers spare_ --target $(EDEC_METAL_DIR)/synth.v \
  --liberty $(ECO2_LIBS) --macro fakeram7_64x256 fakeram_256x64

.PHONY: equivalence-metal equivalence-metal-tool
equivalence-metal: $(EDEC_METAL_DIR)/routed.done $(EDEC_METAL_DIR)/synth.v scripts/eco_patch.py
	mkdir -p $(EDEC_METAL_DIR)/equivalence_abc
	$(METAL_CHECK) --routed $(EDEC_METAL_DIR)/final.v --out $(EDEC_METAL_DIR)/equivalence_abc/check.json \
	  2>&1 | tee $(EDEC_METAL_DIR)/equivalence_abc.log
	if $(METAL_CHECK) --routed $(EDEC_SPARE_DIR)/final.v --out $(EDEC_METAL_DIR)/equivalence_abc/base.json \
	    > $(EDEC_METAL_DIR)/equivalence_abc_base.log 2>&1; then \
	  echo "TEST FAILED: the check passes the base's netlist, which lacks the fix"; exit 1; fi
	grep -q "CHECK FAILED" $(EDEC_METAL_DIR)/equivalence_abc_base.log || \
	  { echo "TEST FAILED: the check stopped without refuting the base"; tail -5 $(EDEC_METAL_DIR)/equivalence_abc_base.log; exit 1; }
	grep "differs\|CHECK FAILED" $(EDEC_METAL_DIR)/equivalence_abc_base.log | head -5
	echo "METAL EQUIVALENCE TEST PASSED"

# the equivalence checker on the final netlist, against the fixed RTL
equivalence-metal-tool: $(EDEC_METAL_DIR)/routed.done
	LEVEL_SETTINGS=$(EDEC_METAL_SETTINGS) $(call equivalence_level,$(EDEC_METAL_DIR),$(METAL_RTL_FILES),$(EDEC_METAL_DIR)/synth_hints) \
	  $(EDEC_METAL_DIR)/final_sim.v 2>&1 | tee $(EDEC_METAL_DIR)/equivalence.log

# The error mask cases on the ECO's netlist, where every case passes, and on
# the base's, where the three error mask cases fail as on release 1.2's RTL.
metal_netlist_bench = $(SIMULATE_GATES_TOP) edec_tb $(ECO2_BENCH_MODELS) $(CELL_MODELS) $(1) $(METAL_TB_FILES)

.PHONY: edec-metal-mask-netlist
edec-metal-mask-netlist: $(EDEC_METAL_DIR)/routed.done $(CELL_MODELS) eco/metal/run_mask_cases.sh
	BENCH="$(call metal_netlist_bench,$(EDEC_METAL_DIR)/final_sim.v)" \
	  eco/metal/run_mask_cases.sh $(EDEC_METAL_DIR)/mask_netlist $(METAL_MASK_FIXED)
	BENCH="$(call metal_netlist_bench,$(EDEC_SPARE_DIR)/final_sim.v)" \
	  eco/metal/run_mask_cases.sh $(EDEC_METAL_DIR)/mask_base_netlist $(METAL_MASK_RELEASED)

# The level's own checks after its sign-off run: spares used and left, the
# masks changed (the GDS comparison, already a gate of the build), the nets
# rerouted, the paths through the fix, the equivalence proof, the scan shift
# through every chain and the reset simulation of the ECO's netlist, the
# error mask cases on it, the views in a two-copy top and the picture. The
# ECO's database is read from the spliced DEF, which lists the supply pins
# first, so its LEF abstract holds edec_1g's lines with VDD and VSS first.
.PHONY: edec-metal-checks
edec-metal-checks: edec-metal
	python3 scripts/spares_used.py $(EDEC_SPARE_DIR)/spare_cells.txt $(EDEC_METAL_DIR)/spares_used.txt \
	  | tee $(EDEC_METAL_DIR)/spares_used_by_kind.txt
	cat $(EDEC_METAL_DIR)/gds_layers.txt
	$(MAKE) metal-route-test
	echo "nets rerouted: $$(wc -l < $(EDEC_METAL_DIR)/changed_nets.txt)" | tee $(EDEC_METAL_DIR)/nets_rerouted.txt
	$(MAKE) edec-metal-paths equivalence-metal
	cmp $(EDEC_SPARE_DIR)/views/edec.lef $(EDEC_1G_DIR)/views/edec.lef
	diff <(sort $(EDEC_METAL_VIEW_DIR)/edec.lef) <(sort $(EDEC_1G_DIR)/views/edec.lef)
	echo "edec_spare's LEF is edec_1g's; edec_metal's holds the same lines"
	$(MAKE) edec-metal-mask-netlist CELL_MODELS=$(EDEC_METAL_DIR)/cell_models.v
	$(MAKE) views-check VIEWS_BUILD=$(EDEC_METAL_DIR) LEVEL_SETTINGS=$(EDEC_METAL_SETTINGS)
	$(MAKE) scan-sim BUILD_DIR=$(EDEC_METAL_DIR)/scan_sim CELL_MODELS=$(EDEC_METAL_DIR)/cell_models.v \
	  SCAN_NETLIST=$(EDEC_METAL_DIR)/final_sim.v SCAN_CHAINS=$(EDEC_SPARE_DIR)/restitch_chains.txt
	$(MAKE) reset-sim BUILD_DIR=$(EDEC_METAL_DIR)/reset_netlist RTL_FILES="$(EDEC_METAL_DIR)/cell_models.v $(EDEC_METAL_DIR)/final_sim.v" \
	  SIMULATE_TOP="$(SIMULATE_GATES_TOP)" RESET_SIM_ARGS=+stitched
	$(MAKE) edec-metal-picture

# the ECO's corner of the routed layout, its rerouted nets and spares
.PHONY: edec-metal-picture
edec-metal-picture: $(EDEC_METAL_DIR)/routed.done scripts/metal_picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(EDEC_METAL_DIR) PICTURE=$(EDEC_METAL_PICTURE) \
	  openroad -gui -no_init -no_splash -exit scripts/metal_picture.tcl 2>&1 | tee $(EDEC_METAL_DIR)/picture.log
	test -s $(EDEC_METAL_PICTURE)
