# The project's own sign-off checks, beside the sign-off command

# inputs of each level
PARTITION_FLOORPLAN_DEF ?= $(PARTITION_DIR)/floorplan.def
PARTITION_FINAL_DEF ?= $(PARTITION_DIR)/final.def
PARTITION_FINAL_NETLIST ?= $(PARTITION_DIR)/final.v
PARTITION_SPEF_slow ?= $(PARTITION_DIR)/final_slow.spef
PARTITION_SPEF_fast ?= $(PARTITION_DIR)/final_fast.spef
PARTITION_LEF ?= $(PARTITION_DIR)/views/rpb_partition.lef
PARTITION_SIGNOFF_REPORT ?= $(BUILD)/signoff/rpb_partition/report.json
TOP_FLOORPLAN_DEF ?= $(TOP_DIR)/floorplan.def
TOP_FINAL_DEF ?= $(TOP_DIR)/final.def
TOP_FINAL_NETLIST ?= $(TOP_DIR)/final.v
TOP_SPEF_slow ?= $(TOP_DIR)/final_slow.spef
TOP_SPEF_fast ?= $(TOP_DIR)/final_fast.spef
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/rpb_top/report.json

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
comma := ,
STA ?= sta
# Ideal clocks are for placed netlists only, before there is a tree; the result says so.
IDEAL_CLOCKS ?= 0

CHECK_MODES := func shift capture mbist
CHECK_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-timing-$(mode)-$(corner)))
SKEW_SESSIONS := $(foreach corner,$(CHECK_CORNERS),clock-skew-$(corner))

.PHONY: checks checks-fault check-flat-timing check-clock-skew check-utilization check-vt-mix check-ir-drop \
  check-scan-select check-tdo-select \
  $(FLAT_SESSIONS) $(SKEW_SESSIONS) check-cell-models

# Every check runs even when an earlier one fails.
checks:
	@$(MAKE) --no-print-directory -k check-flat-timing check-clock-skew check-utilization check-vt-mix \
	  check-mbist check-ir-drop check-scan-select check-tdo-select
	@echo "CHECKS PASS: flat timing, clock skew, utilization, Vt mix, memory test, IR drop, scan select and TDO select"

# Prints every result file and fails unless each holds a PASS line and none a FAIL line.
define judge
	@cat $(1)
	@for file in $(1); do grep -q '^PASS ' $$file || exit 1; done
	@! grep -q '^FAIL ' $(1)
endef

# flat timing and skew
# One sta session a mode and corner, each writing one result file. A session that fails
# does not stop the others, and the summary fails on it.
STA_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_DIR=$(CURDIR)/constraints \
  PARTITION_NETLIST=$(PARTITION_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST)
session_corner = $(lastword $(subst -, ,$(1)))
sta_session = $(STA_ENV) CORNER=$(call session_corner,$(1)) \
  PARTITION_SPEF=$(PARTITION_SPEF_$(call session_corner,$(1))) TOP_SPEF=$(TOP_SPEF_$(call session_corner,$(1)))

$(FLAT_SESSIONS): flat-timing-%:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	-@$(call sta_session,$*) MODE=$(firstword $(subst -, ,$*)) OUT_DIR=$(CHECKS_DIR)/flat_timing \
	  IDEAL_CLOCKS=$(IDEAL_CLOCKS) $(STA) -no_init -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$*.log 2>&1
	@grep -a -E '^(PASS|FAIL) ' $(CHECKS_DIR)/flat_timing/$*.log > $(CHECKS_DIR)/flat_timing/$*.txt \
	  || echo "FAIL $*: no result, see $(CHECKS_DIR)/flat_timing/$*.log" > $(CHECKS_DIR)/flat_timing/$*.txt

check-flat-timing: $(FLAT_SESSIONS)
	$(call judge,$(patsubst flat-timing-%,$(CHECKS_DIR)/flat_timing/%.txt,$(FLAT_SESSIONS)))

$(SKEW_SESSIONS): clock-skew-%:
	@mkdir -p $(CHECKS_DIR)/clock_skew
	-@$(call sta_session,$*) $(STA) -no_init -exit scripts/clock_skew.tcl > $(CHECKS_DIR)/clock_skew/$*.log 2>&1
	@grep -a -E '^(PASS|FAIL|INFO) ' $(CHECKS_DIR)/clock_skew/$*.log > $(CHECKS_DIR)/clock_skew/$*.txt \
	  || echo "FAIL $*: no result, see $(CHECKS_DIR)/clock_skew/$*.log" > $(CHECKS_DIR)/clock_skew/$*.txt

check-clock-skew: $(SKEW_SESSIONS)
	$(call judge,$(patsubst clock-skew-%,$(CHECKS_DIR)/clock_skew/%.txt,$(SKEW_SESSIONS)))

# utilization and Vt mix
# Only the partition has a starting utilization in the specification.
check-utilization:
	@status=0; \
	$(PYTHON) scripts/check_utilization.py --level rpb_partition --platform $(PLATFORM_DIR) \
	  --floorplan $(PARTITION_FLOORPLAN_DEF) --final $(PARTITION_FINAL_DEF) --start-target 53 || status=1; \
	$(PYTHON) scripts/check_utilization.py --level rpb_top --platform $(PLATFORM_DIR) --lef $(PARTITION_LEF) \
	  --floorplan $(TOP_FLOORPLAN_DEF) --final $(TOP_FINAL_DEF) || status=1; \
	exit $$status

check-vt-mix:
	$(PYTHON) scripts/check_vt_mix.py $(PARTITION_FINAL_NETLIST) $(TOP_FINAL_NETLIST)

# IR drop
check-ir-drop:
	$(PYTHON) scripts/check_ir_drop.py --level rpb_partition $(PARTITION_SIGNOFF_REPORT) signoff/rpb_partition.limits.toml \
	  --level rpb_top $(TOP_SIGNOFF_REPORT) signoff/rpb_top.limits.toml \
	  --block-power signoff/rpb_top.toml rpb_partition $(PARTITION_SIGNOFF_REPORT)

# scan select
# The proof behind the setup exceptions through scan outputs outside shift mode.
check-scan-select:
	$(PYTHON) scripts/check_scan_select.py --def $(PARTITION_FINAL_DEF)
	$(PYTHON) scripts/check_scan_select.py --def $(TOP_FINAL_DEF)

# TDO select
# The proof behind dropping the paths from the falling-edge TDO flop to tdo where test_mode is 1.
check-tdo-select:
	$(PYTHON) scripts/check_tdo_select.py --def $(TOP_FINAL_DEF) --lib-dir $(PLATFORM_DIR)/lib/NLDM

# cell models for netlist simulation
# The kit models only the RVT cells, so the LVT and SLVT cells get renamed copies. The
# sequential primitives are left out, because sim/asap7_cells.v gives every sequential
# cell a small clock-to-output delay that keeps zero-delay clock buffers from racing the data.
STDCELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CHECK_CELL_MODELS = $(foreach flavour,R L SL,$(CHECKS_DIR)/cells/cells_$(flavour).v) sim/asap7_cells.v

$(CHECKS_DIR)/cells/cells_%.v:
	@mkdir -p $(@D)
	for group in AO INVBUF OA SIMPLE; do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    $(STDCELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_201020.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g'; \
	done > $@

check-cell-models: $(foreach flavour,R L SL,$(CHECKS_DIR)/cells/cells_$(flavour).v)

# bad inputs
# Every check must fail on its own planted fault, and for the planted reason.
FAULT_DIR = $(CHECKS_DIR)/fault
FAULT_STA_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_DIR=$(FAULT_DIR)/sdc CORNER=slow \
  PARTITION_NETLIST=$(FAULT_DIR)/rpb_partition.v TOP_NETLIST=$(FAULT_DIR)/rpb_top.v \
  PARTITION_SPEF=$(FAULT_DIR)/rpb_partition.spef TOP_SPEF=$(FAULT_DIR)/rpb_top.spef

# $(1): name, $(2): command, $(3): pattern that the failure must print
define expect_failure
	@if $(2) > $(FAULT_DIR)/$(1).txt 2>&1; then \
	  cat $(FAULT_DIR)/$(1).txt; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '$(3)' $(FAULT_DIR)/$(1).txt || { cat $(FAULT_DIR)/$(1).txt; echo "$(1): failed for another reason"; exit 1; }
endef

.PHONY: fault-cases
fault-cases:
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) tests/cases/make_check_cases.py $(FAULT_DIR) --sram-model sim/fakeram7_256x32.v

checks-fault: fault-cases check-mbist-fault
	$(call expect_failure,flat_timing,$(FAULT_STA_ENV) MODE=func OUT_DIR=$(FAULT_DIR) IDEAL_CLOCKS=0 \
	  $(STA) -no_init -exit scripts/flat_timing.tcl,^FAIL func .*: setup$(comma) hold)
	$(call expect_failure,clock_skew,$(FAULT_STA_ENV) $(STA) -no_init -exit scripts/clock_skew.tcl,^FAIL u_partition0 .*clk skew)
	$(call expect_failure,utilization,$(PYTHON) scripts/check_utilization.py --level rpb_partition \
	  --platform $(PLATFORM_DIR) --floorplan $(FAULT_DIR)/crowded.def --final $(FAULT_DIR)/crowded.def \
	  --start-target 53,^FAIL rpb_partition start)
	$(call expect_failure,vt_mix,$(PYTHON) scripts/check_vt_mix.py $(FAULT_DIR)/rpb_partition.v,^FAIL .*SLVT)
	$(call expect_failure,ir_drop_over,$(PYTHON) scripts/check_ir_drop.py \
	  --level rpb_partition $(FAULT_DIR)/over_limit.json signoff/rpb_partition.limits.toml,^FAIL rpb_partition: .* gives)
	$(call expect_failure,ir_drop_missing,$(PYTHON) scripts/check_ir_drop.py \
	  --level rpb_top $(FAULT_DIR)/no_figures.json signoff/rpb_top.limits.toml,^FAIL rpb_top: no power_mw)
	sed 's/^rpb_partition = .*/rpb_partition = 1.0/' signoff/rpb_top.toml > $(FAULT_DIR)/wrong_block_power.toml
	$(call expect_failure,ir_drop_block_power,$(PYTHON) scripts/check_ir_drop.py \
	  --level rpb_partition $(FAULT_DIR)/over_limit.json signoff/rpb_partition.limits.toml \
	  --block-power $(FAULT_DIR)/wrong_block_power.toml rpb_partition $(FAULT_DIR)/over_limit.json,^FAIL rpb_partition: .* states 1.00 mW)
	sed 's/ SE )/ SEN )/' $(TOP_FINAL_DEF) > $(FAULT_DIR)/scan_select.def
	$(call expect_failure,scan_select,$(PYTHON) scripts/check_scan_select.py --def $(FAULT_DIR)/scan_select.def,^scan select check failed)
	$(call expect_failure,tdo_select,$(PYTHON) scripts/check_tdo_select.py --def $(TOP_FINAL_DEF) \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --value 0,^tdo select check failed)
	@echo "CHECKS FAULT PASS: every check failed on its bad input"
