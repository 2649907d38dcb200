# The reset bench on revision C's RTL and on the RTL before its reset mends

RESETS_DIR := build/rev_c_resets_tb
RESETS_CASES := fabric_end core_fall core_fall_header
RESETS_PERIODS := 1.0 1.111
RESETS_BENCH_FILES := eco/rev_c/tb/edec_tb_resets_cases.sv eco/rev_c/tb/edec_tb_resets.sv
RESETS_VERILATOR = verilator $(ECO2_VERILATOR_FLAGS) --assert

# Revision C's RTL before its reset mends: the error mask level with
# revision C's lane change alone
RESETS_BEFORE_SOURCES := $(RESETS_DIR)/before/src
RESETS_BEFORE_RTL_FILES := $(subst $(METAL_SOURCES)/,$(RESETS_BEFORE_SOURCES)/,$(METAL_RTL_FILES))

.PHONY: rev-c-resets rev-c-resets-before rev-c-resets-data

$(RESETS_BEFORE_SOURCES)/applied: $(METAL_SOURCES)/applied eco/rev_c/rtl.patch eco/rev_c/resets.mk
	rm -rf $(RESETS_BEFORE_SOURCES)
	mkdir -p $(RESETS_BEFORE_SOURCES)
	cp -r $(METAL_SOURCES)/rtl $(RESETS_BEFORE_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(RESETS_BEFORE_SOURCES) < eco/rev_c/rtl.patch
	touch $@

# a bench build: $(1) folder, $(2) RTL files
define resets_bench
rm -rf $(1)/obj
mkdir -p $(1)
$(RESETS_VERILATOR) --top-module edec_tb_resets --Mdir $(1)/obj -o bench $(ECO2_BENCH_MODELS) $(2) $(RESETS_BENCH_FILES) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(RESETS_DIR)/rev_c/obj/bench: $(REV_C_SOURCES)/applied $(ECO2_BENCH_MODELS) $(RESETS_BENCH_FILES) eco/rev_c/resets.mk
	$(call resets_bench,$(RESETS_DIR)/rev_c,$(REV_C_RTL_FILES))

$(RESETS_DIR)/before/obj/bench: $(RESETS_BEFORE_SOURCES)/applied $(ECO2_BENCH_MODELS) $(RESETS_BENCH_FILES) eco/rev_c/resets.mk
	$(call resets_bench,$(RESETS_DIR)/before,$(RESETS_BEFORE_RTL_FILES))

# The committed case data must be what revision C's model gives.
rev-c-resets-data: $(REV_C_SOURCES)/applied eco/rev_c/gen_resets_cases.py
	mkdir -p $(RESETS_DIR)
	python3 eco/rev_c/gen_resets_cases.py --model $(REV_C_SOURCES)/model --out $(RESETS_DIR)/cases.sv
	cmp $(RESETS_DIR)/cases.sv eco/rev_c/tb/edec_tb_resets_cases.sv \
	  || { echo "reset case data: eco/rev_c/tb/edec_tb_resets_cases.sv is not what the generator writes"; exit 1; }
	echo "reset case data: as the model gives it"

# Every case passes at both core clock periods. The fabric reset sweep moved
# 300 ns later, where it misses A's end, must fail for want of coverage.
rev-c-resets: rev-c-resets-data $(RESETS_DIR)/rev_c/obj/bench eco/rev_c/test_resets.sh
	eco/rev_c/test_resets.sh coverage $(RESETS_DIR)/rev_c/obj/bench $(RESETS_DIR)/rev_c/shifted fabric_end 1.0
	eco/rev_c/test_resets.sh pass $(RESETS_DIR)/rev_c/obj/bench $(RESETS_DIR)/rev_c/runs "$(RESETS_CASES)" $(RESETS_PERIODS)

# Every case fails on the RTL before the mends, with the checks that failed.
rev-c-resets-before: rev-c-resets-data $(RESETS_DIR)/before/obj/bench eco/rev_c/test_resets.sh
	eco/rev_c/test_resets.sh fail $(RESETS_DIR)/before/obj/bench $(RESETS_DIR)/before/runs "$(RESETS_CASES)" $(RESETS_PERIODS)
