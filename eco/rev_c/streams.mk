# Directed tests of three port faults: stray credits, simple-code checks and the error mask

STREAMS_DIR := build/rev_c_streams_tb
STREAMS_DESIGN := signoff/edec_rev_c_design.json
STREAMS_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STREAMS_DESIGN)"))["files"]))')
STREAMS_CASES := eco/rev_c/tb/edec_tb_streams_cases.sv
STREAMS_TB := eco/rev_c/tb/edec_tb_streams.sv
STREAMS_RUN := eco/rev_c/test_streams.sh
STREAMS_PERIODS := 1.0 1.111
STREAMS_CREDIT := credit0 credit1 credit2 credit3
STREAMS_SIMPLE := simple_late simple_tail
STREAMS_ALL := $(STREAMS_CREDIT) $(STREAMS_SIMPLE) mask

.PHONY: rev-c-streams rev-c-streams-before eco2-mask-before rev-c-streams-test

# Revision C without its port mends: release 1.4's RTL with the lane change alone
STREAMS_PRESENT := $(STREAMS_DIR)/present/src
STREAMS_PRESENT_RTL_FILES := $(subst $(REV_C_SOURCES)/,$(STREAMS_PRESENT)/,$(STREAMS_RTL_FILES))

$(STREAMS_PRESENT)/applied: $(METAL_SOURCES)/applied eco/rev_c/rtl.patch eco/rev_c/streams.mk
	rm -rf $(STREAMS_PRESENT)
	mkdir -p $(STREAMS_PRESENT)
	cp -r $(METAL_SOURCES)/rtl $(STREAMS_PRESENT)/
	patch -p1 --no-backup-if-mismatch -d $(STREAMS_PRESENT) < eco/rev_c/rtl.patch
	touch $@

# a bench build: $(1) folder, $(2) RTL files, $(3) case package
define streams_bench
rm -rf $(1)/obj
mkdir -p $(1)
verilator $(ECO2_VERILATOR_FLAGS) --assert --top-module edec_tb_streams --Mdir $(1)/obj -o bench \
  $(ECO2_BENCH_MODELS) $(2) $(3) $(STREAMS_TB) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

STREAMS_BENCH_INPUTS := $(ECO2_BENCH_MODELS) $(STREAMS_TB) eco/rev_c/streams.mk

$(STREAMS_DIR)/rev_c/obj/bench: $(REV_C_SOURCES)/applied $(STREAMS_CASES) $(STREAMS_BENCH_INPUTS)
	$(call streams_bench,$(STREAMS_DIR)/rev_c,$(STREAMS_RTL_FILES),$(STREAMS_CASES))

$(STREAMS_DIR)/present/obj/bench: $(STREAMS_PRESENT)/applied $(STREAMS_CASES) $(STREAMS_BENCH_INPUTS)
	$(call streams_bench,$(STREAMS_DIR)/present,$(STREAMS_PRESENT_RTL_FILES),$(STREAMS_CASES))

$(STREAMS_DIR)/eco2/obj/bench: $(ECO2_SOURCES)/applied $(STREAMS_CASES) $(STREAMS_BENCH_INPUTS)
	$(call streams_bench,$(STREAMS_DIR)/eco2,$(ECO2_RTL_FILES),$(STREAMS_CASES))

# Every case passes on revision C at both core clock periods, with the case
# package as revision C's model writes it.
rev-c-streams: $(STREAMS_DIR)/rev_c/obj/bench $(STREAMS_RUN) eco/rev_c/gen_streams_cases.py
	python3 eco/rev_c/gen_streams_cases.py --model $(REV_C_SOURCES)/model --out $(STREAMS_DIR)/cases.sv \
	  > $(STREAMS_DIR)/cases.log
	cmp $(STREAMS_CASES) $(STREAMS_DIR)/cases.sv || { echo "$(STREAMS_CASES) is not what the model gives"; exit 1; }
	status=0; \
	for period in $(STREAMS_PERIODS); do \
	  $(STREAMS_RUN) $< $(STREAMS_DIR)/rev_c/run_$$period.log $$period $(addsuffix =pass,$(STREAMS_ALL)) || status=1; \
	done; \
	exit $$status

# On the present RTL every credit case must fail on a 9th token and every
# simple-code case on its status words.
STREAMS_BEFORE := $(foreach case,$(STREAMS_CREDIT),'$(case)=fail:while the receiver held 8') \
  $(foreach case,$(STREAMS_SIMPLE),'$(case)=fail:missing 00040401, not expected 00010401')

rev-c-streams-before: $(STREAMS_DIR)/present/obj/bench $(STREAMS_RUN)
	status=0; \
	for period in $(STREAMS_PERIODS); do \
	  $(STREAMS_RUN) $< $(STREAMS_DIR)/present/run_$$period.log $$period $(STREAMS_BEFORE) || status=1; \
	done; \
	exit $$status

# On edec_eco2's RTL the mask case must lose words that were raised under
# the clear mask.
eco2-mask-before: $(STREAMS_DIR)/eco2/obj/bench $(STREAMS_RUN)
	status=0; \
	for period in $(STREAMS_PERIODS); do \
	  $(STREAMS_RUN) $< $(STREAMS_DIR)/eco2/run_$$period.log $$period 'mask=fail:missing 00090005' || status=1; \
	done; \
	exit $$status

# The bench's own checks, each failing once on bad input: the sweep aimed 20
# cycles early never reaches the first token's edge, a group of 6 values never
# fills the receiver, a wrong expected value fails the token compare, the data
# check refuses that bad package, and a case name that the bench does not know
# runs nothing.
$(STREAMS_DIR)/bad/cases.sv: eco/rev_c/gen_streams_cases.py $(REV_C_SOURCES)/applied
	mkdir -p $(STREAMS_DIR)/bad
	python3 eco/rev_c/gen_streams_cases.py --model $(REV_C_SOURCES)/model --bad-input --out $@ > $(STREAMS_DIR)/bad/cases.log

$(STREAMS_DIR)/bad/obj/bench: $(REV_C_SOURCES)/applied $(STREAMS_DIR)/bad/cases.sv $(STREAMS_BENCH_INPUTS)
	$(call streams_bench,$(STREAMS_DIR)/bad,$(STREAMS_RTL_FILES),$(STREAMS_DIR)/bad/cases.sv)

rev-c-streams-test: $(STREAMS_DIR)/rev_c/obj/bench $(STREAMS_DIR)/bad/obj/bench $(STREAMS_RUN)
	mkdir -p $(STREAMS_DIR)/test
	$(STREAMS_RUN) $< $(STREAMS_DIR)/test/shift.log 1.0 \
	  'credit2=fail:no trial raised a stray credit at the edge' -- +sweep_shift=20
	$(STREAMS_RUN) $(STREAMS_DIR)/bad/obj/bench $(STREAMS_DIR)/test/bad.log 1.0 \
	  'credit0=fail:never filled the receiver' 'credit1=fail:stream 1 token 5: got' mask=pass
	! cmp -s $(STREAMS_CASES) $(STREAMS_DIR)/bad/cases.sv
	echo "the data check refuses the bad package"
	! $(STREAMS_RUN) $< $(STREAMS_DIR)/test/name.log 1.0 credit9=pass > $(STREAMS_DIR)/test/name.txt
	cat $(STREAMS_DIR)/test/name.txt
	grep -q '^case credit9 did not run' $(STREAMS_DIR)/test/name.txt
	echo "STREAMS TEST PASSED: every check failed on its bad input"
