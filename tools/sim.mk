# Simulation in Poppy: the four-state check of the control outputs and the bench's runs

POPPY ?= poppy
SIM_THREADS ?= 3
VERIF_DIR := $(BUILD)/verif

SIM_RTL = rtl/rpb_pkg.sv $(filter-out rtl/rpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = sim/fakeram_256x128.v sim/fakeram7_256x32.v \
  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUNS = $(shell $(PYTHON) -c "import json; \
  print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: xcheck xcheck-fault xcheck-copy bench-four-state

# $(1) output folder, $(2) RTL files; passes only on XCHECK PASS with exit 0
define run_xcheck
	@mkdir -p $(1)
	$(POPPY) sim --threads $(SIM_THREADS) --cache $(1)/cache -I tb $(2) $(SIM_MODELS) \
	  tb/rpb_xcheck_tb.sv --top rpb_xcheck_tb > $(1)/xcheck.log 2>&1; \
	  status=$$?; grep -E "UNKNOWN|XCHECK|rror" $(1)/xcheck.log | head -30; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(1)/xcheck.log
endef

# no control output of rpb_top unknown after reset, with tck held
xcheck:
	$(call run_xcheck,$(VERIF_DIR)/xcheck,$(SIM_RTL))

# The TAP's TDO flop loses its asynchronous reset in a copy of the RTL, so
# with tck held tdo stays unknown and the check must fail.
XCHECK_FAULT_DIR := $(VERIF_DIR)/xcheck_fault

xcheck-fault:
	rm -rf $(XCHECK_FAULT_DIR)/rtl
	mkdir -p $(XCHECK_FAULT_DIR)/rtl
	cp rtl/*.sv $(XCHECK_FAULT_DIR)/rtl/
	sed -i "/u_tdo (/,/);/s/(reset_n)/(1'b1)/" $(XCHECK_FAULT_DIR)/rtl/rpb_tap.sv
	@diff rtl/rpb_tap.sv $(XCHECK_FAULT_DIR)/rtl/rpb_tap.sv > $(XCHECK_FAULT_DIR)/fault.diff \
	  && (echo "the fault was not planted"; exit 1) || cat $(XCHECK_FAULT_DIR)/fault.diff
	@if $(MAKE) --no-print-directory xcheck-copy XCHECK_COPY=$(XCHECK_FAULT_DIR); then \
	  echo "the four-state check passed a TAP without its TDO reset"; exit 1; fi
	@echo "the four-state check failed the planted fault, as it must"

xcheck-copy:
	$(call run_xcheck,$(XCHECK_COPY),$(XCHECK_COPY)/rtl/rpb_pkg.sv \
	  $(filter-out $(XCHECK_COPY)/rtl/rpb_pkg.sv,$(sort $(wildcard $(XCHECK_COPY)/rtl/*.sv))))

# the bench's runs in the four-state simulator, one log each
bench-four-state:
	@mkdir -p $(VERIF_DIR)/four_state
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(POPPY) sim --threads $(SIM_THREADS) --cache $(VERIF_DIR)/four_state/cache -I tb $(SIM_RTL) $(SIM_MODELS) \
	    tb/rpb_tb.sv --top rpb_tb +test=$$run +period_ns=1 > $(VERIF_DIR)/four_state/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(VERIF_DIR)/four_state/$$run.log \
	    && ! grep -q "BENCH FAIL" $(VERIF_DIR)/four_state/$$run.log; then echo "$$run PASS"; \
	  else echo "$$run FAIL (exit $$status, $$(grep -c '^ERROR' $(VERIF_DIR)/four_state/$$run.log) errors shown)"; failed=1; fi; \
	done; exit $$failed
