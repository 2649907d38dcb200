# Release 1.4 sources: release 1.2's patched sources with the error mask fix
# and its bench cases applied on top. Nothing in eco/'s own patches changes.

METAL_SOURCES := build/metal/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_BENCH_FILES := $(wildcard eco/metal/tb/*)
METAL_CASE_FILES := $(wildcard eco/metal/tests/cases/*)
METAL_RTL_FILES := $(subst $(ECO2_SOURCES)/,$(METAL_SOURCES)/,$(ECO2_RTL_FILES))

.PHONY: metal-sources

metal-sources: $(METAL_SOURCES)/applied

$(METAL_SOURCES)/applied: $(ECO2_SOURCES)/applied $(METAL_PATCHES) $(METAL_BENCH_FILES) $(METAL_CASE_FILES) eco/metal/sources.mk
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r $(ECO2_SOURCES)/rtl $(ECO2_SOURCES)/tb $(ECO2_SOURCES)/model $(ECO2_SOURCES)/tests $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch || exit 1; \
	done
	if [ -n "$(METAL_BENCH_FILES)" ]; then cp $(METAL_BENCH_FILES) $(METAL_SOURCES)/tb/; fi
	if [ -n "$(METAL_CASE_FILES)" ]; then cp $(METAL_CASE_FILES) $(METAL_SOURCES)/tests/cases/; fi
	touch $@
