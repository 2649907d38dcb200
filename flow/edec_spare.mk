# Release 1.4: edec_spare, the base of the metal-only ECO. It is the 1 GHz
# grade built again with groups of spare cells over its logic, from the same
# RTL, constraints and kit, with the released levels' rules.

EDEC_SPARE_DIR ?= build/edec_spare
EDEC_SPARE_SETTINGS := flow/edec_spare.tcl
EDEC_SPARE_PICTURE := runs/edec_spare_layout.png
EDEC_SPARE_MAKE = $(MAKE) BUILD_DIR=$(EDEC_SPARE_DIR) LEVEL_SETTINGS=$(EDEC_SPARE_SETTINGS) RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_FILES="$(EDEC_1G_SDC_FILES)" PICTURE=$(EDEC_SPARE_PICTURE)

.PHONY: edec-spare

# make edec-spare builds the level to its GDS and views; make edec-spare-TARGET
# runs one target of this Makefile for it (edec-spare-place).
edec-spare: $(ECO2_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_SPARE_MAKE) gds views

edec-spare-%: $(ECO2_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_SPARE_MAKE) $*
