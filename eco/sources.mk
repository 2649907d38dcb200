# Release 1.2 sources: the released RTL, bench, model and cases, copied under
# the build folder with the patches of eco/ applied. Nothing in rtl/, tb/,
# model/ or tests/ changes.

ECO2_SOURCES := build/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_BENCH_FILES := $(wildcard eco/tb/*)
ECO2_CASE_FILES := $(wildcard eco/tests/cases/*)
ECO2_BASE_FILES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*)

.PHONY: eco2-sources eco2-model-test

eco2-sources: $(ECO2_SOURCES)/applied

$(ECO2_SOURCES)/applied: $(ECO2_BASE_FILES) $(ECO2_PATCHES) $(ECO2_BENCH_FILES) $(ECO2_CASE_FILES) eco/sources.mk
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb model tests $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCES) < $$patch || exit 1; \
	done
	if [ -n "$(ECO2_BENCH_FILES)" ]; then cp $(ECO2_BENCH_FILES) $(ECO2_SOURCES)/tb/; fi
	if [ -n "$(ECO2_CASE_FILES)" ]; then cp $(ECO2_CASE_FILES) $(ECO2_SOURCES)/tests/cases/; fi
	touch $@

# group cut checks on the patched model, and the locked cases on every level
eco2-model-test: eco2-sources
	python3 eco/model_cut_test.py $(ECO2_SOURCES)/model/edec_model.py --cases tests/cases
