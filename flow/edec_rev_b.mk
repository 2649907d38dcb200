# Release 1.5: edec_rev_b, revision B of the 1 GHz base. It is edec_spare
# built again from the fixed RTL (release 1.2's patches and the error mask
# fix), with hold timed at TT and repaired on the routed extraction.

EDEC_REV_B_DIR ?= build/edec_rev_b
EDEC_REV_B_SETTINGS := flow/edec_rev_b.tcl
EDEC_REV_B_PICTURE := runs/edec_rev_b_layout.png
EDEC_REV_B_MAKE = $(MAKE) BUILD_DIR=$(EDEC_REV_B_DIR) LEVEL_SETTINGS=$(EDEC_REV_B_SETTINGS) RTL_FILES="$(METAL_RTL_FILES)" \
  SDC_FILES="$(EDEC_1G_SDC_FILES)" PICTURE=$(EDEC_REV_B_PICTURE) ROUTED_STAGE=hold_route

.PHONY: edec-rev-b

# make edec-rev-b builds the level to its GDS and views; make edec-rev-b-TARGET
# runs one target of this Makefile for it (edec-rev-b-place).
edec-rev-b: $(METAL_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_REV_B_MAKE) gds views

edec-rev-b-%: $(METAL_SOURCES)/applied $(KIT_UPDATE_DIR)/setRC.tcl
	$(EDEC_REV_B_MAKE) $*
