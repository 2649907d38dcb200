# Revision C's bench: the cut run's overflow and exact cases on revision C's
# RTL, on the fixed RTL and on faulty copies of the moved underrun check, and
# the sign-off runs of both RTL levels with their figures compared

REV_C_BENCH_DIR := build/rev_c_tb
REV_C_DESIGN := signoff/edec_rev_c_design.json
REV_C_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV_C_DESIGN)"))["bench"]["files"]))')

# The fixed RTL of release 1.4 with revision C's bench patch, which changes no RTL
REV_C_FIXED_SOURCES := $(REV_C_BENCH_DIR)/fixed/src
REV_C_FIXED_BENCH_FILES := $(subst $(REV_C_SOURCES)/,$(REV_C_FIXED_SOURCES)/,$(REV_C_BENCH_FILES))

# Verilator 5 checks concurrent assertions by default. --assert states it,
# and the fault test turns them off for one run with +verilator+noassert.
REV_C_VERILATOR = verilator $(ECO2_VERILATOR_FLAGS) --assert

.PHONY: rev-c-overflow-data rev-c-cut rev-c-overflow-test rev-c-exact-test rev-c-rule-test rev-c-runs

# The overflow and exact cases' data in the patched cut cases must be what the model gives.
rev-c-overflow-data: $(REV_C_SOURCES)/applied eco/rev_c/gen_overflow_case.py
	mkdir -p $(REV_C_BENCH_DIR)
	python3 eco/rev_c/gen_overflow_case.py --model $(REV_C_SOURCES)/model --out $(REV_C_BENCH_DIR)/overflow_case.sv
	@if python3 -c 'import sys; sys.exit(open(sys.argv[1]).read() not in open(sys.argv[2]).read())' \
	  $(REV_C_BENCH_DIR)/overflow_case.sv $(REV_C_SOURCES)/tb/edec_tb_cut_cases.sv; then \
	  echo "overflow and exact case data: as the model gives it"; \
	else \
	  echo "overflow and exact case data: $(REV_C_SOURCES)/tb/edec_tb_cut_cases.sv does not hold $(REV_C_BENCH_DIR)/overflow_case.sv"; exit 1; \
	fi

$(REV_C_FIXED_SOURCES)/applied: $(METAL_SOURCES)/applied eco/rev_c/tb.patch
	rm -rf $(REV_C_FIXED_SOURCES)
	mkdir -p $(REV_C_FIXED_SOURCES)
	cp -r $(METAL_SOURCES)/tb $(METAL_SOURCES)/tests $(REV_C_FIXED_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(REV_C_FIXED_SOURCES) < eco/rev_c/tb.patch
	touch $@

# a bench build: $(1) folder, $(2) RTL files, $(3) bench files
define rev_c_bench
rm -rf $(1)/obj
mkdir -p $(1)
$(REV_C_VERILATOR) --top-module edec_tb --Mdir $(1)/obj -o bench $(ECO2_BENCH_MODELS) $(2) $(3) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(REV_C_BENCH_DIR)/rev_c/obj/bench: $(REV_C_SOURCES)/applied $(ECO2_BENCH_MODELS) eco/rev_c/bench.mk
	$(call rev_c_bench,$(REV_C_BENCH_DIR)/rev_c,$(REV_C_RTL_FILES),$(REV_C_BENCH_FILES))

$(REV_C_BENCH_DIR)/fixed/obj/bench: $(REV_C_FIXED_SOURCES)/applied $(ECO2_BENCH_MODELS) eco/rev_c/bench.mk
	$(call rev_c_bench,$(REV_C_BENCH_DIR)/fixed,$(METAL_RTL_FILES),$(REV_C_FIXED_BENCH_FILES))

# the cut run on revision C's RTL, as sign-off runs it
rev-c-cut: $(REV_C_BENCH_DIR)/rev_c/obj/bench
	cd $(REV_C_SOURCES) && /usr/bin/time -f '%e s' -o $(CURDIR)/$(REV_C_BENCH_DIR)/rev_c/cut.time \
	  $(CURDIR)/$< +verilator+seed+1 +test=cut +seed=1 +period_ns=1.0 > $(CURDIR)/$(REV_C_BENCH_DIR)/rev_c/cut.log 2>&1 || true
	grep -E 'case [a-z]+ (passes|fails)|cases pass|Assertion failed|BENCH' $(REV_C_BENCH_DIR)/rev_c/cut.log || true
	echo "run time $$(cat $(REV_C_BENCH_DIR)/rev_c/cut.time)"
	@$(call eco2_verdict,$(REV_C_BENCH_DIR)/rev_c/cut.log,cut run on revision C's RTL in Verilator)

REV_C_TEST_ENV = VERILATOR="$(REV_C_VERILATOR)" MODELS="$(ECO2_BENCH_MODELS)" RTL_FILES="$(REV_C_RTL_FILES)" \
  BENCH_FILES="$(REV_C_BENCH_FILES)"

# DR-30's fault: the check formed in COMPARE fails the overflow case with code 4
rev-c-overflow-test: $(REV_C_BENCH_DIR)/rev_c/obj/bench $(REV_C_BENCH_DIR)/fixed/obj/bench eco/rev_c/test_overflow_case.sh
	$(REV_C_TEST_ENV) eco/rev_c/test_overflow_case.sh $(REV_C_SOURCES) $(REV_C_BENCH_DIR)/rev_c/obj/bench \
	  $(REV_C_FIXED_SOURCES) $(REV_C_BENCH_DIR)/fixed/obj/bench $(REV_C_BENCH_DIR)/overflow_test \
	  2>&1 | tee $(REV_C_BENCH_DIR)/overflow_test.log

# The sign-off mutant draw's survivor, bit 1 of lane 2's extra-bit count
# inverted in the room comparison, fails the exact case
rev-c-exact-test: $(REV_C_BENCH_DIR)/rev_c/obj/bench $(REV_C_BENCH_DIR)/fixed/obj/bench eco/rev_c/test_exact_case.sh
	$(REV_C_TEST_ENV) eco/rev_c/test_exact_case.sh $(REV_C_SOURCES) $(REV_C_BENCH_DIR)/rev_c/obj/bench \
	  $(REV_C_FIXED_SOURCES) $(REV_C_BENCH_DIR)/fixed/obj/bench $(REV_C_BENCH_DIR)/exact_test \
	  2>&1 | tee $(REV_C_BENCH_DIR)/exact_test.log

# DR-31's assertion fires on two faulty copies of the moved check
rev-c-rule-test: $(REV_C_SOURCES)/applied eco/rev_c/test_underrun_rule.sh eco/rev_c/run_bench.sh
	$(REV_C_TEST_ENV) eco/rev_c/test_underrun_rule.sh $(REV_C_DESIGN) $(REV_C_SOURCES) $(REV_C_BENCH_DIR)/rule_test \
	  2>&1 | tee $(REV_C_BENCH_DIR)/rule_test.log

# The sign-off runs on both RTL levels, every one passing with no assertion
# fired, and the same figures on both. The comparison must also fail once,
# on the workload's cycles made one more.
rev-c-runs: $(REV_C_BENCH_DIR)/rev_c/obj/bench $(REV_C_BENCH_DIR)/fixed/obj/bench eco/rev_c/run_bench.sh \
  eco/rev_c/compare_figures.py
	eco/rev_c/run_bench.sh $(REV_C_DESIGN) $(REV_C_BENCH_DIR)/rev_c/obj/bench $(REV_C_SOURCES) $(REV_C_BENCH_DIR)/rev_c/runs
	eco/rev_c/run_bench.sh $(REV_C_DESIGN) $(REV_C_BENCH_DIR)/fixed/obj/bench $(REV_C_FIXED_SOURCES) \
	  $(REV_C_BENCH_DIR)/fixed/runs
	python3 eco/rev_c/compare_figures.py --names rev_c fixed $(REV_C_BENCH_DIR)/rev_c/runs/runs.txt \
	  $(REV_C_BENCH_DIR)/fixed/runs/runs.txt | tee $(REV_C_BENCH_DIR)/figures.txt
	awk '$$1 == "workload" { for (i = 5; i < NF; i++) if ($$i == "cycles") $$(i + 1) += 1 } { print }' \
	  $(REV_C_BENCH_DIR)/fixed/runs/runs.txt > $(REV_C_BENCH_DIR)/figures_changed.txt
	! python3 eco/rev_c/compare_figures.py $(REV_C_BENCH_DIR)/rev_c/runs/runs.txt $(REV_C_BENCH_DIR)/figures_changed.txt \
	  > $(REV_C_BENCH_DIR)/figures_changed.log 2>&1
	echo "the comparison fails on changed figures: $$(tail -1 $(REV_C_BENCH_DIR)/figures_changed.log)"
