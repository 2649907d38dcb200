# Release 1.6 sources: the fixed RTL and bench of release 1.4 with revision
# C's patches applied on top, in their names' order. Nothing in the earlier
# levels' patches changes.

REV_C_SOURCES := build/rev_c/src
REV_C_PATCHES := $(sort $(wildcard eco/rev_c/*.patch))
REV_C_RTL_FILES := $(subst $(METAL_SOURCES)/,$(REV_C_SOURCES)/,$(METAL_RTL_FILES))

.PHONY: rev-c-sources

rev-c-sources: $(REV_C_SOURCES)/applied

# The patched tree is made afresh beside the sources and synced into them by
# content, so that a file whose text is unchanged keeps its date and the
# flow does not start again for a change of the bench alone.
$(REV_C_SOURCES)/applied: $(METAL_SOURCES)/applied $(REV_C_PATCHES) eco/rev_c/sources.mk
	rm -rf $(REV_C_SOURCES).new
	mkdir -p $(REV_C_SOURCES).new $(REV_C_SOURCES)
	cp -r $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb $(METAL_SOURCES)/model $(METAL_SOURCES)/tests $(REV_C_SOURCES).new/
	for patch in $(REV_C_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(REV_C_SOURCES).new < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude applied $(REV_C_SOURCES).new/ $(REV_C_SOURCES)/
	rm -rf $(REV_C_SOURCES).new
	touch $@
