# Error mask cases of release 1.4 on three RTL levels: the fixed RTL, release
# 1.2's, and the fix without its table builder term

METAL_BENCH_DIR := build/metal/bench
METAL_TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("signoff/edec_metal_design.json"))["bench"]["files"]))')
METAL_PACKET_DIR := build/metal/packet_only
METAL_PACKET_RTL_FILES := $(subst $(METAL_SOURCES)/,$(METAL_PACKET_DIR)/,$(METAL_RTL_FILES))
METAL_PERIOD := 1.0
METAL_WORKLOAD_RATE := 0.965

.PHONY: metal-mask-data metal-mask-cases metal-mask-cases-sim metal-mask-released metal-mask-released-sim \
  metal-mask-packet metal-mask-packet-sim metal-mask-test metal-cut metal-workload

# The cases' packets and tokens come from the model of the release 1.4 sources.
metal-mask-data: metal-sources
	python3 eco/metal/gen_mask_cases.py --model $(METAL_SOURCES)/model

# the fix with its builder term replaced by a constant
$(METAL_PACKET_DIR)/applied: $(METAL_SOURCES)/applied eco/metal/bench.mk
	rm -rf $(METAL_PACKET_DIR)
	mkdir -p $(METAL_PACKET_DIR)
	cp -r $(METAL_SOURCES)/rtl $(METAL_PACKET_DIR)/
	test "$$(grep -c '^  assign builder_free = ' $(METAL_PACKET_DIR)/rtl/edec_packet_parse.sv)" = 1
	sed -i "s/^  assign builder_free = .*;/  assign builder_free = 1'b1;/" $(METAL_PACKET_DIR)/rtl/edec_packet_parse.sv
	grep -n "^  assign builder_free = 1'b1;" $(METAL_PACKET_DIR)/rtl/edec_packet_parse.sv
	touch $@

# the patched bench in Verilator: $(1) folder, $(2) RTL files
define metal_bench
rm -rf $(1)/obj
mkdir -p $(1)
verilator $(ECO2_VERILATOR_FLAGS) --top-module edec_tb --Mdir $(1)/obj -o bench \
  $(ECO2_BENCH_MODELS) $(2) $(METAL_TB_FILES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(METAL_BENCH_DIR)/fixed/obj/bench: $(METAL_SOURCES)/applied $(ECO2_BENCH_MODELS) eco/metal/bench.mk
	$(call metal_bench,$(METAL_BENCH_DIR)/fixed,$(METAL_RTL_FILES))

$(METAL_BENCH_DIR)/released/obj/bench: $(METAL_SOURCES)/applied $(ECO2_SOURCES)/applied $(ECO2_BENCH_MODELS) eco/metal/bench.mk
	$(call metal_bench,$(METAL_BENCH_DIR)/released,$(ECO2_RTL_FILES))

$(METAL_BENCH_DIR)/packet/obj/bench: $(METAL_PACKET_DIR)/applied $(ECO2_BENCH_MODELS) eco/metal/bench.mk
	$(call metal_bench,$(METAL_BENCH_DIR)/packet,$(METAL_PACKET_RTL_FILES))

# Every case passes on the fixed RTL. On release 1.2's, each error mask case
# fails with its own message and the ended case passes. With the packet
# unit's term alone, the builder case fails and the rest pass.
METAL_MASK_FIXED := poll:pass queue:pass builder:pass ended:pass
METAL_MASK_RELEASED := poll:fail queue:fail builder:fail ended:pass
METAL_MASK_PACKET := poll:pass queue:pass builder:fail ended:pass
METAL_SIMULATE = $(SIMULATE_TOP) edec_tb $(ECO2_BENCH_MODELS) $(1) $(METAL_TB_FILES)

metal-mask-cases: $(METAL_BENCH_DIR)/fixed/obj/bench eco/metal/run_mask_cases.sh
	BENCH="$< +verilator+seed+1" eco/metal/run_mask_cases.sh $(METAL_BENCH_DIR)/fixed $(METAL_MASK_FIXED)

metal-mask-released: $(METAL_BENCH_DIR)/released/obj/bench eco/metal/run_mask_cases.sh
	BENCH="$< +verilator+seed+1" eco/metal/run_mask_cases.sh $(METAL_BENCH_DIR)/released $(METAL_MASK_RELEASED)

metal-mask-packet: $(METAL_BENCH_DIR)/packet/obj/bench eco/metal/run_mask_cases.sh
	BENCH="$< +verilator+seed+1" eco/metal/run_mask_cases.sh $(METAL_BENCH_DIR)/packet $(METAL_MASK_PACKET)

metal-mask-cases-sim: $(METAL_SOURCES)/applied eco/metal/run_mask_cases.sh
	BENCH="$(call METAL_SIMULATE,$(METAL_RTL_FILES))" eco/metal/run_mask_cases.sh $(METAL_BENCH_DIR)/fixed_sim \
	  $(METAL_MASK_FIXED)

metal-mask-released-sim: $(METAL_SOURCES)/applied $(ECO2_SOURCES)/applied eco/metal/run_mask_cases.sh
	BENCH="$(call METAL_SIMULATE,$(ECO2_RTL_FILES))" eco/metal/run_mask_cases.sh $(METAL_BENCH_DIR)/released_sim \
	  $(METAL_MASK_RELEASED)

metal-mask-packet-sim: $(METAL_PACKET_DIR)/applied eco/metal/run_mask_cases.sh
	BENCH="$(call METAL_SIMULATE,$(METAL_PACKET_RTL_FILES))" eco/metal/run_mask_cases.sh $(METAL_BENCH_DIR)/packet_sim \
	  $(METAL_MASK_PACKET)

# Each check of the cases fails once on a broken copy of the bench or of its expected values.
metal-mask-test: $(METAL_SOURCES)/applied eco/metal/test_mask_cases.sh
	SIMULATE="$(SIMULATE_TOP)" RTL_FILES="$(METAL_RTL_FILES)" eco/metal/test_mask_cases.sh $(METAL_SOURCES) \
	  $(METAL_BENCH_DIR)/test 2>&1 | tee $(METAL_BENCH_DIR)/test.log

# the whole cut run and the workload run on the fixed RTL, as sign-off runs them
metal-cut: $(METAL_BENCH_DIR)/fixed/obj/bench
	/usr/bin/time -f '%e s' -o $(METAL_BENCH_DIR)/fixed/cut.time $< +verilator+seed+1 +test=cut +seed=1 \
	  +period_ns=$(METAL_PERIOD) > $(METAL_BENCH_DIR)/fixed/cut.log 2>&1 || true
	grep -E 'case [a-z]+ (passes|fails)|cases pass|^poll case|BENCH' $(METAL_BENCH_DIR)/fixed/cut.log || true
	echo "run time $$(cat $(METAL_BENCH_DIR)/fixed/cut.time)"
	@$(call eco2_verdict,$(METAL_BENCH_DIR)/fixed/cut.log,cut run on the fixed RTL in Verilator)

metal-workload: $(METAL_BENCH_DIR)/fixed/obj/bench
	/usr/bin/time -f '%e s' -o $(METAL_BENCH_DIR)/fixed/workload.time $< +verilator+seed+1 +test=workload \
	  +period_ns=$(METAL_PERIOD) > $(METAL_BENCH_DIR)/fixed/workload.log 2>&1 || true
	grep -E 'FIGURE|BENCH' $(METAL_BENCH_DIR)/fixed/workload.log || true
	echo "run time $$(cat $(METAL_BENCH_DIR)/fixed/workload.time)"
	@$(call eco2_verdict,$(METAL_BENCH_DIR)/fixed/workload.log,workload run on the fixed RTL in Verilator)
	@rate=$$(sed -n 's/^FIGURE tokens_per_cycle //p' $(METAL_BENCH_DIR)/fixed/workload.log); \
	if [ "$$rate" = "$(METAL_WORKLOAD_RATE)" ]; then \
	  echo "tokens a cycle: $$rate, as on release 1.3"; \
	else \
	  echo "tokens a cycle: '$$rate', but release 1.3 gives $(METAL_WORKLOAD_RATE)"; exit 1; \
	fi
