# Cut cases of the release 1.2 bench, run on the released RTL

ECO2_RELEASED_DIR := build/eco2/released
ECO2_BENCH_MODELS := $(wildcard tb/models/*.sv)
ECO2_CUT_BENCH := $(addprefix $(ECO2_SOURCES)/tb/,edec_tb_cut_cases.sv edec_tb_dma.sv edec_tb_receiver.sv \
  edec_tb_cut.sv edec_tb.sv)
ECO2_CUT_ARGS = +test=cut +case=$(1) +seed=1 +period_ns=1.111
ECO2_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS)

# verdict from a run's log, which fails the target with the case
define eco2_verdict
if grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then \
  echo "$(2): PASS (log $(1))"; \
else \
  grep -m1 'BENCH FAIL' $(1) || echo "no verdict in $(1)"; \
  echo "$(2): FAIL (log $(1))"; exit 1; \
fi
endef

# The bench passes a +case name that it does not know without running any
# case, so a run of one case counts only if its log shows the case loaded
# and, on a pass, the case passing: $(1) log, $(2) case
eco2_case_ran = grep -qF "  case $(2): " $(1) && { ! grep -q '^BENCH PASS' $(1) || grep -qF "  case $(2) passes" $(1); }

# verdict of a run of one case: $(1) log, $(2) case, $(3) run
define eco2_case_verdict
$(call eco2_case_ran,$(1),$(2)) || { \
  grep -m1 'BENCH' $(1) || echo "no verdict in $(1)"; \
  echo "$(3): FAIL, case $(2) did not run (log $(1))"; exit 1; \
}; \
$(call eco2_verdict,$(1),$(3))
endef

.PHONY: eco2-cut-cases eco2-fault-released eco2-fault-released-sim eco2-fault-test eco2-fault-sweep \
  eco2-cut eco2-cut-sim eco2-cut-released eco2-cut-test eco2-cut-name-test

ECO2_PATCHED_DIR := build/eco2/patched
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# The cases' packets and tokens come from the model of the release 1.2 sources.
eco2-cut-cases: eco2-sources
	python3 eco/gen_cut_cases.py --model $(ECO2_SOURCES)/model

$(ECO2_RELEASED_DIR)/obj/bench: $(ECO2_SOURCES)/applied $(RTL_FILES) $(ECO2_BENCH_MODELS) eco/bench.mk
	rm -rf $(ECO2_RELEASED_DIR)/obj
	mkdir -p $(ECO2_RELEASED_DIR)
	verilator $(ECO2_VERILATOR_FLAGS) --top-module edec_tb --Mdir $(ECO2_RELEASED_DIR)/obj -o bench \
	  $(ECO2_BENCH_MODELS) $(RTL_FILES) $(ECO2_CUT_BENCH) > $(ECO2_RELEASED_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO2_RELEASED_DIR)/build.log; exit 1; }

# the fault case in Verilator, the sign-off bench's simulator, and in ours
eco2-fault-released: $(ECO2_RELEASED_DIR)/obj/bench
	$< +verilator+seed+1 $(call ECO2_CUT_ARGS,fault) > $(ECO2_RELEASED_DIR)/fault.log 2>&1 || true
	grep -E '^ +[0-9.]+ ns |^fault case|^  |BENCH' $(ECO2_RELEASED_DIR)/fault.log || true
	@$(call eco2_case_verdict,$(ECO2_RELEASED_DIR)/fault.log,fault,fault case on the released RTL in Verilator)

eco2-fault-released-sim: $(ECO2_SOURCES)/applied $(RTL_FILES)
	mkdir -p $(ECO2_RELEASED_DIR)
	$(SIMULATE_TOP) edec_tb $(ECO2_BENCH_MODELS) $(RTL_FILES) $(ECO2_CUT_BENCH) $(call ECO2_CUT_ARGS,fault) \
	  > $(ECO2_RELEASED_DIR)/fault_sim.log 2>&1 || true
	grep -E '^fault case|BENCH' $(ECO2_RELEASED_DIR)/fault_sim.log || true
	@$(call eco2_case_verdict,$(ECO2_RELEASED_DIR)/fault_sim.log,fault,fault case on the released RTL in the simulator)

# Each check of the fault case fails once on a broken copy of the bench.
eco2-fault-test: $(ECO2_SOURCES)/applied $(RTL_FILES) eco/test_cut_fault.sh eco/gen_cut_cases.py
	SIMULATE="$(SIMULATE_TOP)" RTL_FILES="$(RTL_FILES)" eco/test_cut_fault.sh $(ECO2_SOURCES) build/eco2/cut_test \
	  2>&1 | tee build/eco2/cut_test.log

# The fault case with the fabric reset moved against the credit hold and made
# shorter or longer, at three core clock periods, on the Verilator build.
ECO2_SWEEP_PERIODS := 0.9 1.111 1.3
ECO2_SWEEP_PULSES := 1 4
ECO2_SWEEP_WAITS := 0 1 2 3 5 8 13 24 50 100 150 200

eco2-fault-sweep: $(ECO2_RELEASED_DIR)/obj/bench
	mkdir -p $(ECO2_RELEASED_DIR)/sweep
	rm -f $(ECO2_RELEASED_DIR)/sweep.txt
	for period in $(ECO2_SWEEP_PERIODS); do for pulse in $(ECO2_SWEEP_PULSES); do for wait in $(ECO2_SWEEP_WAITS); do \
	  log=$(ECO2_RELEASED_DIR)/sweep/period$$period-pulse$$pulse-wait$$wait.log; \
	  $< +verilator+seed+1 +test=cut +case=fault +seed=1 +period_ns=$$period +reset_pulse=$$pulse \
	    +reset_wait=$$wait > $$log 2>&1 || true; \
	  if $(call eco2_case_ran,$$log,fault); then verdict=$$(grep -m1 'BENCH' $$log || echo 'no verdict'); \
	  else verdict="case fault did not run"; fi; \
	  echo "$$period $$pulse $$wait $$verdict" >> $(ECO2_RELEASED_DIR)/sweep.txt; \
	done; done; done
	echo "fault case sweep: $$(grep -c 'BENCH PASS' $(ECO2_RELEASED_DIR)/sweep.txt) of $$(wc -l < $(ECO2_RELEASED_DIR)/sweep.txt) runs pass"
	! grep -v 'BENCH PASS' $(ECO2_RELEASED_DIR)/sweep.txt

# Each cut case on the released RTL, where a barrier waits for ever on an
# open group: every case must fail at a wait behind such a barrier, which
# its message names.
ECO2_CUT_CASES := middle count lanes earlier rest mask room fabric core disable full

eco2-cut-released: $(ECO2_RELEASED_DIR)/obj/bench
	rm -f $(ECO2_RELEASED_DIR)/cut.txt
	for case in $(ECO2_CUT_CASES); do \
	  $< +verilator+seed+1 $(call ECO2_CUT_ARGS,$$case) > $(ECO2_RELEASED_DIR)/cut_$$case.log 2>&1 || true; \
	  if $(call eco2_case_ran,$(ECO2_RELEASED_DIR)/cut_$$case.log,$$case); then \
	    verdict=$$(grep -m1 'BENCH' $(ECO2_RELEASED_DIR)/cut_$$case.log || echo 'no verdict'); \
	  else verdict="case $$case did not run"; fi; \
	  echo "$$case: $$verdict" >> $(ECO2_RELEASED_DIR)/cut.txt; \
	done
	cat $(ECO2_RELEASED_DIR)/cut.txt
	echo "cut cases on the released RTL: $$(grep -cE 'BENCH FAIL .*reached the input at cycle [0-9]+ with' $(ECO2_RELEASED_DIR)/cut.txt) of $(words $(ECO2_CUT_CASES)) fail behind a barrier that found groups open"
	! grep -vE 'BENCH FAIL .*reached the input at cycle [0-9]+ with' $(ECO2_RELEASED_DIR)/cut.txt

# The cut run on the patched RTL, as the sign-off bench runs it, in Verilator
# and in the simulator.
$(ECO2_PATCHED_DIR)/obj/bench: $(ECO2_SOURCES)/applied $(ECO2_BENCH_MODELS) eco/bench.mk
	rm -rf $(ECO2_PATCHED_DIR)/obj
	mkdir -p $(ECO2_PATCHED_DIR)
	verilator $(ECO2_VERILATOR_FLAGS) --top-module edec_tb --Mdir $(ECO2_PATCHED_DIR)/obj -o bench \
	  $(ECO2_BENCH_MODELS) $(ECO2_RTL_FILES) $(ECO2_CUT_BENCH) > $(ECO2_PATCHED_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO2_PATCHED_DIR)/build.log; exit 1; }

eco2-cut: $(ECO2_PATCHED_DIR)/obj/bench
	/usr/bin/time -f '%e s' -o $(ECO2_PATCHED_DIR)/cut.time $< +verilator+seed+1 +test=cut +seed=1 +period_ns=1.111 \
	  > $(ECO2_PATCHED_DIR)/cut.log 2>&1 || true
	grep -E 'case [a-z]+ (passes|fails)|cases pass|BENCH' $(ECO2_PATCHED_DIR)/cut.log || true
	echo "run time $$(cat $(ECO2_PATCHED_DIR)/cut.time)"
	@$(call eco2_verdict,$(ECO2_PATCHED_DIR)/cut.log,cut run on the patched RTL in Verilator)

eco2-cut-sim: $(ECO2_SOURCES)/applied
	mkdir -p $(ECO2_PATCHED_DIR)
	$(SIMULATE_TOP) edec_tb $(ECO2_BENCH_MODELS) $(ECO2_RTL_FILES) $(ECO2_CUT_BENCH) +test=cut +seed=1 \
	  > $(ECO2_PATCHED_DIR)/cut_sim.log 2>&1 || true
	grep -E 'case [a-z]+ (passes|fails)|cases pass|BENCH' $(ECO2_PATCHED_DIR)/cut_sim.log || true
	@$(call eco2_verdict,$(ECO2_PATCHED_DIR)/cut_sim.log,cut run on the patched RTL in the simulator)

# Each check of the cut cases fails once on a broken copy of the bench or of
# the patched RTL.
eco2-cut-test: $(ECO2_SOURCES)/applied eco/test_cut_cases.sh
	SIMULATE="$(SIMULATE_TOP)" RTL_FILES="$(ECO2_RTL_FILES)" eco/test_cut_cases.sh $(ECO2_SOURCES) build/eco2/cases_test \
	  2>&1 | tee build/eco2/cases_test.log

# The case check on the patched RTL: a known case passes it, and a misspelt
# one, which the bench itself passes, must fail it.
ECO2_CUT_NAME_DIR := build/eco2/cut_name_test

eco2-cut-name-test: $(ECO2_PATCHED_DIR)/obj/bench
	mkdir -p $(ECO2_CUT_NAME_DIR)
	for case in middle middel; do \
	  $< +verilator+seed+1 $(call ECO2_CUT_ARGS,$$case) > $(ECO2_CUT_NAME_DIR)/$$case.log 2>&1 || true; \
	done
	$(call eco2_case_verdict,$(ECO2_CUT_NAME_DIR)/middle.log,middle,case middle on the patched RTL)
	! ( $(call eco2_case_verdict,$(ECO2_CUT_NAME_DIR)/middel.log,middel,case middel on the patched RTL) )
	echo "the case check fails on case middel, which the bench passes"
