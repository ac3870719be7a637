# Consistency of the hand-off views of both levels

HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_FAULT_DIR ?= $(BUILD)/handoff_fault

.PHONY: check-handoff check-handoff-fault

check-handoff:
	$(KLAYOUT_PYTHON) scripts/check_handoff.py --dir $(HANDOFF_CHECK_DIR)

# A copy of the partition's views whose LEF calls mbist_start mbist_begin must fail the check.
check-handoff-fault:
	rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)/rpb_partition
	for file in $(HANDOFF_CHECK_DIR)/rpb_partition/*; do \
	  ln -s $$(realpath $$file) $(HANDOFF_FAULT_DIR)/rpb_partition/$$(basename $$file) || exit 1; done
	rm $(HANDOFF_FAULT_DIR)/rpb_partition/rpb_partition.lef
	sed 's/^\(  PIN\|  END\) mbist_start$$/\1 mbist_begin/' $(HANDOFF_CHECK_DIR)/rpb_partition/rpb_partition.lef \
	  > $(HANDOFF_FAULT_DIR)/rpb_partition/rpb_partition.lef
	@if $(KLAYOUT_PYTHON) scripts/check_handoff.py --dir $(HANDOFF_FAULT_DIR) --level rpb_partition \
	  > $(HANDOFF_FAULT_DIR)/check.txt 2>&1; then \
	  cat $(HANDOFF_FAULT_DIR)/check.txt; echo "the hand-off check passed a LEF with a renamed pin"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_FAULT_DIR)/check.txt
	@grep -q "^FAIL .*mbist_begin" $(HANDOFF_FAULT_DIR)/check.txt && grep -q "^FAIL .*mbist_start" $(HANDOFF_FAULT_DIR)/check.txt \
	  || { echo "the hand-off check failed for another reason"; exit 1; }
	@echo "the hand-off check failed the renamed pin, as it must"
