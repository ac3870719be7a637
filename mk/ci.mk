# Checks of every landing: sign-off's function checks, the partition through placement,
# equivalence, early sign-off of each level, the floorplan check, the bench's listed misses
# and the refusal of a bank group count other than 2

SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci
comma := ,

# The mutants and coverage run on the top, whose bench and RTL hold the partition's as well;
# at the partition they would repeat the same runs. Coverage counts since the RTL freeze.
CI_MUTANTS ?= 1
CI_COVERAGE ?= 1
CI_FUNCTION_CHECKS := lock,design,bench
CI_TOP_CHECKS := $(CI_FUNCTION_CHECKS)$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)$(if $(filter 1,$(CI_COVERAGE)),$(comma)coverage)

CI_STEPS := ci-model ci-function-partition ci-function-top ci-flow ci-early-partition ci-early-top \
  check-floorplan check-floorplan-fault ci-scan-select bench-misses ci-bank-groups

.PHONY: ci $(CI_STEPS) check-floorplan-top

# The steps may run side by side (make -j); each one's failure fails the whole.
ci: $(CI_STEPS)
	@echo "CI PASS: function checks, placement, equivalence, early sign-off, floorplan, listed misses and bank groups"

# reference model of a port group, driven through the kept cases
ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_write_staging.py

ci-function-partition:
	$(SIGNOFF) run signoff/rpb_partition.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/rpb_partition

ci-function-top:
	$(SIGNOFF) run signoff/rpb_top.toml --only $(CI_TOP_CHECKS) --out $(CI_DIR)/rpb_top

ci-flow: place-partition equivalence-partition

ci-early-partition: place-partition
	$(SIGNOFF) run signoff/rpb_partition.toml --early $(PARTITION_DIR)/place.def --out $(CI_DIR)/rpb_partition.early

# scan selects on the placed partition, and the check seen failing on a select taken elsewhere
ci-scan-select: place-partition
	@mkdir -p $(CI_DIR)
	$(PYTHON) scripts/check_scan_select.py --def $(PARTITION_DIR)/place.def
	sed 's/ SE )/ SEN )/' $(PARTITION_DIR)/place.def > $(CI_DIR)/scan_select_fault.def
	! $(PYTHON) scripts/check_scan_select.py --def $(CI_DIR)/scan_select_fault.def

ci-early-top: synth-top
	$(SIGNOFF) run signoff/rpb_top.toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/rpb_top.early

# floorplan and scan targets
check-floorplan: place-partition
	$(PYTHON) scripts/check_floorplan.py --level rpb_partition --def $(PARTITION_DIR)/place.def \
	  --floorplan $(PARTITION_DIR)/floorplan.def --platform $(PLATFORM_DIR) \
	  --settings "$(PARTITION_ENV)" --pending signoff/pending

check-floorplan-top: place-top
	$(PYTHON) scripts/check_floorplan.py --level rpb_top --def $(TOP_DIR)/place.def --platform $(PLATFORM_DIR) \
	  --lef $(PARTITION_DIR)/abstract/rpb_partition.lef --block-def $(PARTITION_DIR)/place.def \
	  --settings "$(TOP_ENV)" --pending signoff/pending

# The bad floorplan breaks each target once, so every part of the check must fail on it.
check-floorplan-fault:
	@mkdir -p $(CI_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --level rpb_partition --def tests/cases/bad_floorplan.def \
	  --platform $(PLATFORM_DIR) --settings "SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M6" \
	  > $(CI_DIR)/bad_floorplan.txt; then \
	  cat $(CI_DIR)/bad_floorplan.txt; echo "the bad floorplan passed the check"; exit 1; fi
	@cat $(CI_DIR)/bad_floorplan.txt
	@test $$(grep -c '^FAIL ' $(CI_DIR)/bad_floorplan.txt) -eq 7 \
	  || (echo "the check missed a planted fault"; exit 1)
	@echo "the floorplan check failed the bad floorplan on all seven parts, as it must"

# rpb_partition with four bank groups must stop in elaboration, with its own message.
# Verilator reports an elaboration $fatal as a warning, so -Wno-fatal must stay off here.
BANK_GROUPS_LOG := $(CI_DIR)/bank_groups_4.log

ci-bank-groups:
	@mkdir -p $(CI_DIR)
	@if verilator --lint-only -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module rpb_partition -GBANK_GROUPS=4 \
	  $(PARTITION_RTL_LIST) sim/fakeram_256x128.v sim/fakeram7_256x32.v \
	  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(BANK_GROUPS_LOG) 2>&1; then \
	  echo "rpb_partition elaborated with BANK_GROUPS=4"; exit 1; fi
	@grep "BANK_GROUPS must be 2" $(BANK_GROUPS_LOG) \
	  || { tail -20 $(BANK_GROUPS_LOG); echo "elaboration stopped, but not on BANK_GROUPS"; exit 1; }
	@echo "rpb_partition refused BANK_GROUPS=4, as it must"
