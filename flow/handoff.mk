# Clock and memory budget tables of a handed database, for the integration
# notes. HANDOFF_BUILD is the level's folder (final.odb, views/),
# HANDOFF_SETTINGS its settings file (empty for the 900 MHz levels) and
# HANDOFF_SIGNOFF the folder of its sign-off run, whose SS extraction the
# memory budget reads. HANDOFF_NAME names the tables' folder, the level's
# where a level judges another level's build (edec_rev_c_900). The targets have no prerequisites so that they never
# start the flow, and the scripts stop on a missing input. For example:
#
#   make handoff-tables HANDOFF_BUILD=build/edec_rev_b HANDOFF_SETTINGS=flow/edec_rev_b.tcl \
#     HANDOFF_SIGNOFF=build/signoff/edec_rev_b
#   make integration-budgets HANDOFF_LEVELS="edec_eco2 edec_metal edec_rev_b edec_rev_c edec_rev_c_900"
#
# make handoff-all HANDOFF_LEVELS="edec_eco2 edec_metal edec_rev_b edec_rev_c edec_rev_c_900" does both
# for every level of a release run.

HANDOFF_BUILD ?=
HANDOFF_SETTINGS ?=
HANDOFF_NAME ?= $(notdir $(HANDOFF_BUILD))
HANDOFF_SIGNOFF ?= build/signoff/$(HANDOFF_NAME)
HANDOFF_DIR ?= build/handoff
HANDOFF_OUT = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_LEVELS ?= edec_eco2 edec_metal edec_rev_b edec_rev_c edec_rev_c_900

# The ECO levels keep the installed kit in their settings, and their timing
# takes the updated kit's Liberty as their views do. The 1 GHz levels load
# it through their settings already, where the copy changes nothing.
HANDOFF_KIT ?= $(KIT_UPDATE_DIR)

handoff_layout = LEVEL_SETTINGS=$(HANDOFF_SETTINGS) $(call layout_level,$(HANDOFF_BUILD))

.PHONY: handoff-tables handoff-clocks handoff-memory integration-budgets
handoff-tables: handoff-clocks handoff-memory

handoff-clocks handoff-memory: LAYOUT_THREADS := 4

handoff-clocks:
	test -n "$(HANDOFF_BUILD)" || { echo "ERROR: HANDOFF_BUILD names no level folder"; exit 1; }
	mkdir -p $(HANDOFF_OUT)
	{ status=0; for corner in $(CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_KIT=$(HANDOFF_KIT) $(handoff_layout) scripts/clock_report.tcl || status=1; \
	  done; exit $$status; } 2>&1 | tee $(HANDOFF_OUT)/clock_report.log

handoff-memory:
	test -n "$(HANDOFF_BUILD)" || { echo "ERROR: HANDOFF_BUILD names no level folder"; exit 1; }
	mkdir -p $(HANDOFF_OUT)
	BUDGET_DATABASE=$(HANDOFF_BUILD)/final.odb BUDGET_SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef \
	  BUDGET_KIT=$(HANDOFF_KIT) BUDGET_OUT=$(HANDOFF_OUT)/memory_budget.txt \
	  $(handoff_layout) scripts/memory_budget.tcl 2>&1 | tee $(HANDOFF_OUT)/memory_budget.log

# The memory budget must stop on a SPEF cut short, on a SPEF that is not
# there and on a memory kind that the database lacks.
HANDOFF_TEST = $(HANDOFF_OUT)/memory_budget_test

.PHONY: handoff-memory-test
handoff-memory-test: LAYOUT_THREADS := 4
handoff-memory-test:
	mkdir -p $(HANDOFF_TEST)
	head -c 20000000 $(HANDOFF_SIGNOFF)/parasitics/SS.spef > $(HANDOFF_TEST)/cut.spef
	{ $(if $(HANDOFF_SETTINGS),echo 'source $(HANDOFF_SETTINGS)';) echo 'lappend macro_masters fakeram_none'; } \
	  > $(HANDOFF_TEST)/extra_kind.tcl
	for case in cut missing kind; do \
	  spef=$(HANDOFF_SIGNOFF)/parasitics/SS.spef; settings=$(HANDOFF_SETTINGS); \
	  if [ $$case = cut ]; then spef=$(HANDOFF_TEST)/cut.spef; fi; \
	  if [ $$case = missing ]; then spef=$(HANDOFF_TEST)/none.spef; fi; \
	  if [ $$case = kind ]; then settings=$(HANDOFF_TEST)/extra_kind.tcl; fi; \
	  if BUDGET_DATABASE=$(HANDOFF_BUILD)/final.odb BUDGET_SPEF=$$spef BUDGET_KIT=$(HANDOFF_KIT) \
	      BUDGET_OUT=$(HANDOFF_TEST)/$$case.txt LEVEL_SETTINGS=$$settings $(call layout_level,$(HANDOFF_BUILD)) \
	      scripts/memory_budget.tcl > $(HANDOFF_TEST)/$$case.log 2>&1; then \
	    echo "TEST FAILED: the memory budget passed with the $$case input"; exit 1; fi; \
	  grep -m1 "^ERROR" $(HANDOFF_TEST)/$$case.log || { echo "TEST FAILED: $$case stopped without an error line"; exit 1; }; \
	done
	rm -f $(HANDOFF_TEST)/cut.spef
	echo "MEMORY BUDGET TEST PASSED"

# The generated tables, from the reports of every level in HANDOFF_LEVELS
integration-budgets:
	python3 scripts/handoff_tables.py --reports $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) \
	  --out doc/integration_budgets.rst

# Every level in HANDOFF_LEVELS from one run's folders (build/ or a kept
# release run), then the document, which must come out as committed.
HANDOFF_ROOT ?= build
HANDOFF_SETTINGS_edec_eco2 :=
HANDOFF_SETTINGS_edec_metal := $(EDEC_METAL_SETTINGS)
HANDOFF_SETTINGS_edec_rev_b := $(EDEC_REV_B_SETTINGS)
HANDOFF_SETTINGS_edec_rev_c := $(EDEC_REV_C_SETTINGS)
HANDOFF_SETTINGS_edec_rev_c_900 := $(EDEC_REV_C_900_SETTINGS)

# the level's build folder, its own name but where it judges another's
HANDOFF_FOLDER_edec_rev_c_900 := edec_rev_c
handoff_folder = $(or $(HANDOFF_FOLDER_$(1)),$(1))

.PHONY: handoff-all
handoff-all:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) handoff-tables HANDOFF_BUILD=$(HANDOFF_ROOT)/$(call handoff_folder,$(level)) \
	  HANDOFF_NAME=$(level) HANDOFF_SETTINGS=$(HANDOFF_SETTINGS_$(level)) HANDOFF_SIGNOFF=$(HANDOFF_ROOT)/signoff/$(level) &&) true
	$(MAKE) integration-budgets
	git diff --exit-code doc/integration_budgets.rst
