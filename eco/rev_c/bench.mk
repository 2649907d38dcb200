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

.PHONY: rev-c-overflow-data rev-c-cut rev-c-overflow-test rev-c-exact-test rev-c-rule-test rev-c-held-test rev-c-runs \
  rev-c-900-cut rev-c-900-runs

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

# A listed miss, outside revision C's checks: underrun_held must fire on
# faulty copies of the moved check, and fires on none of five. Lanes wait in
# VALUE only in the stalls and cut runs, always with a full window past the
# token, so the copies that compare against the live window or register
# their parts every cycle pass every run; the copies that are wrong in the
# first VALUE cycle stop at underrun_rule or at the bench's compare first,
# and with underrun_rule taken out they hold their value while VALUE lasts.
REV_C_HELD_FAULTS ?= live every registered alone extra
.PHONY: rev-c-held-test
rev-c-held-test: $(REV_C_SOURCES)/applied eco/rev_c/test_underrun_held.sh eco/rev_c/run_bench.sh
	mkdir -p $(REV_C_BENCH_DIR)/held_test
	$(REV_C_TEST_ENV) eco/rev_c/test_underrun_held.sh $(REV_C_DESIGN) $(REV_C_SOURCES) $(REV_C_BENCH_DIR)/held_test $(REV_C_HELD_FAULTS) \
	  2>&1 | tee $(REV_C_BENCH_DIR)/held_test/test.log

# The sign-off runs on both RTL levels, every one passing with no assertion
# fired, and the same figures on both, except the core reset run's: the port
# mends block the input one fab_clk edge later after a core reset, which can
# move its last pass by a cycle. The comparison must also fail once, on the
# workload's cycles made one more.
rev-c-runs: $(REV_C_BENCH_DIR)/rev_c/obj/bench $(REV_C_BENCH_DIR)/fixed/obj/bench eco/rev_c/run_bench.sh \
  eco/rev_c/compare_figures.py
	eco/rev_c/run_bench.sh $(REV_C_DESIGN) $(REV_C_BENCH_DIR)/rev_c/obj/bench $(REV_C_SOURCES) $(REV_C_BENCH_DIR)/rev_c/runs
	eco/rev_c/run_bench.sh $(REV_C_DESIGN) $(REV_C_BENCH_DIR)/fixed/obj/bench $(REV_C_FIXED_SOURCES) \
	  $(REV_C_BENCH_DIR)/fixed/runs
	python3 eco/rev_c/compare_figures.py --names rev_c fixed --moved core_reset $(REV_C_BENCH_DIR)/rev_c/runs/runs.txt \
	  $(REV_C_BENCH_DIR)/fixed/runs/runs.txt | tee $(REV_C_BENCH_DIR)/figures.txt
	awk '$$1 == "workload" { for (i = 5; i < NF; i++) if ($$i == "cycles") $$(i + 1) += 1 } { print }' \
	  $(REV_C_BENCH_DIR)/fixed/runs/runs.txt > $(REV_C_BENCH_DIR)/figures_changed.txt
	! python3 eco/rev_c/compare_figures.py --moved core_reset $(REV_C_BENCH_DIR)/rev_c/runs/runs.txt $(REV_C_BENCH_DIR)/figures_changed.txt \
	  > $(REV_C_BENCH_DIR)/figures_changed.log 2>&1
	echo "the comparison fails on changed figures: $$(tail -1 $(REV_C_BENCH_DIR)/figures_changed.log)"

# Revision C at the 900 MHz ratio of core to fabric clock (core_clk 1.111 ns,
# fab_clk 1.25 ns). The 900 MHz design file has the same RTL and bench files,
# so the same build serves.
REV_C_900_DESIGN := signoff/edec_rev_c_900_design.json
REV_C_900_DIR := $(REV_C_BENCH_DIR)/rev_c_900

# whether the log of a run shows the core clock period it ran at: $(1) log, $(2) period in ns
rev_c_period = grep -qF ', core_clk $(2) ns' $(1)

# the cut run with the overflow and exact cases, at 1.111 ns
rev-c-900-cut: $(REV_C_BENCH_DIR)/rev_c/obj/bench
	mkdir -p $(REV_C_900_DIR)
	cd $(REV_C_SOURCES) && /usr/bin/time -f '%e s' -o $(CURDIR)/$(REV_C_900_DIR)/cut.time \
	  $(CURDIR)/$< +verilator+seed+1 +test=cut +seed=1 +period_ns=1.111 > $(CURDIR)/$(REV_C_900_DIR)/cut.log 2>&1 || true
	grep -E 'case [a-z]+ (passes|fails)|cases pass|Assertion failed|BENCH' $(REV_C_900_DIR)/cut.log || true
	echo "run time $$(cat $(REV_C_900_DIR)/cut.time)"
	$(call rev_c_period,$(REV_C_900_DIR)/cut.log,1.111) || { echo "the cut run did not run at core_clk 1.111 ns"; exit 1; }
	! grep 'Assertion failed' $(REV_C_900_DIR)/cut.log
	for case in overflow exact; do \
	  $(call eco2_case_ran,$(REV_C_900_DIR)/cut.log,$$case) || { echo "case $$case did not run"; exit 1; }; \
	done
	@$(call eco2_verdict,$(REV_C_900_DIR)/cut.log,cut run on revision C's RTL at 1.111 ns in Verilator)

# The sign-off runs of the 900 MHz design file, with no period forced, so
# the bench's default of 1.111 ns applies, beside the runs at 1.0 ns on the
# same build. The period check must fail on the runs at 1.0 ns.
rev-c-900-runs: $(REV_C_BENCH_DIR)/rev_c/obj/bench eco/rev_c/run_bench.sh eco/rev_c/compare_figures.py
	eco/rev_c/run_bench.sh $(REV_C_900_DESIGN) $< $(REV_C_SOURCES) $(REV_C_900_DIR)/runs
	for log in $(REV_C_900_DIR)/runs/*.log; do \
	  $(call rev_c_period,$$log,1.111) || { echo "$$log: not run at core_clk 1.111 ns"; exit 1; }; \
	done
	eco/rev_c/run_bench.sh $(REV_C_DESIGN) $< $(REV_C_SOURCES) $(REV_C_900_DIR)/runs_1000 > $(REV_C_900_DIR)/runs_1000.log
	tail -1 $(REV_C_900_DIR)/runs_1000.log
	! $(call rev_c_period,$(REV_C_900_DIR)/runs_1000/workload.log,1.111)
	echo "the period check fails on the workload run at 1.0 ns: $$(grep -o 'core_clk [0-9.]* ns' $(REV_C_900_DIR)/runs_1000/workload.log)"
	python3 eco/rev_c/compare_figures.py --names 1.0ns 1.111ns $(REV_C_900_DIR)/runs_1000/runs.txt \
	  $(REV_C_900_DIR)/runs/runs.txt > $(REV_C_900_DIR)/figures.txt 2>&1 || true
	cat $(REV_C_900_DIR)/figures.txt
