# edec_rev_b's spare groups, checked as edec_spare's (flow/edec_spare.mk):
# every spare in place, whole, tied and clocked, each spare flop beside a scan
# flop of its own clock leaf where the leaf has another, every logic cell
# within reach of a whole group and one group at the header decode. The
# targets have no prerequisites so that they never start the flow.
EDEC_REV_B_SPARE_CHECK = LEVEL_SETTINGS=$(EDEC_REV_B_SETTINGS) SPARE_LIST=$(EDEC_REV_B_DIR)/spare_cells.txt \
  $(call layout_level,$(EDEC_REV_B_DIR)) scripts/spare_reach.tcl

.PHONY: edec-rev-b-spare-reach edec-rev-b-spare-reach-placed edec-rev-b-spare-reach-test
edec-rev-b-spare-reach:
	SPARE_DATABASE=$(EDEC_REV_B_DIR)/final.odb SPARE_CHAINS=$(EDEC_REV_B_DIR)/restitch_chains.txt \
	  SPARE_SPEF=$(EDEC_REV_B_DIR)/final.spef $(EDEC_REV_B_SPARE_CHECK) 2>&1 | tee $(EDEC_REV_B_DIR)/spare_reach.log

edec-rev-b-spare-reach-placed:
	SPARE_DATABASE=$(EDEC_REV_B_DIR)/place.def $(EDEC_REV_B_SPARE_CHECK) 2>&1 | tee $(EDEC_REV_B_DIR)/spare_reach_placed.log

edec-rev-b-spare-reach-test:
	LAYOUT="$(call layout_level,$(EDEC_REV_B_DIR))" LEVEL_SETTINGS=$(EDEC_REV_B_SETTINGS) \
	  scripts/test_spare_reach.sh $(EDEC_REV_B_DIR)/final.def $(EDEC_REV_B_DIR)/spare_cells.txt \
	  $(EDEC_REV_B_DIR)/restitch_chains.txt $(EDEC_REV_B_DIR)/spare_reach_test
