# Release 1.3: edec_1g, the 1 GHz grade, from the patched RTL on the updated
# kit. Its stages are the released levels' rules, run with its own build
# folder, settings, RTL and constraints.

EDEC_1G_DIR := build/edec_1g
EDEC_1G_SETTINGS := flow/edec_1g.tcl
EDEC_1G_SDC_FILES := $(addprefix constraints/,edec_1g_flow.sdc edec_1g_func.sdc edec_shift.sdc edec_budgets.sdc \
  edec_clocks.sdc edec_ports.sdc)
EDEC_1G_PICTURE := runs/edec_1g_layout.png
EDEC_1G_MAKE = $(MAKE) BUILD_DIR=$(EDEC_1G_DIR) LEVEL_SETTINGS=$(EDEC_1G_SETTINGS) RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_FILES="$(EDEC_1G_SDC_FILES)" PICTURE=$(EDEC_1G_PICTURE)

.PHONY: edec-1g

# make edec-1g builds the level to its GDS and views; make edec-1g-TARGET runs
# one target of this Makefile for it (edec-1g-place, edec-1g-check-final).
edec-1g: $(ECO2_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_1G_MAKE) gds views

edec-1g-%: $(ECO2_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_1G_MAKE) $*
