# Simulation in Poppy: the four-state check of the control outputs and the bench's runs

POPPY ?= poppy
SIM_THREADS ?= 3
VERIF_DIR := $(BUILD)/verif

SIM_RTL = rtl/rpb_pkg.sv $(filter-out rtl/rpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = sim/fakeram_256x128.v sim/fakeram7_256x32.v \
  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUNS = $(shell $(PYTHON) -c "import json; \
  print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: xcheck xcheck-fault xcheck-copy bench-four-state bench-misses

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

# Runs listed in tb/misses, which the present RTL must fail. A listed run that passes
# must come off the list, and one that ends with no verdict is a broken run, not a miss.
MISSES_DIR := $(VERIF_DIR)/misses
MISSES_LIST ?= tb/misses

bench-misses:
	@mkdir -p $(MISSES_DIR)
	@failed=0; listed=0; \
	while read -r line; do \
	  case "$$line" in ''|'#'*) continue ;; esac; \
	  listed=$$((listed + 1)); plusargs=""; reason=""; \
	  for word in $$line; do \
	    case "$$word" in +*) if [ -z "$$reason" ]; then plusargs="$${plusargs:+$$plusargs }$$word"; continue; fi ;; esac; \
	    reason="$$reason $$word"; \
	  done; \
	  name=$$(echo $$plusargs | sed -e 's/+test=//g' -e 's/[+= ][+= ]*/_/g' -e 's/^_//'); \
	  log=$(MISSES_DIR)/$$name.log; \
	  $(POPPY) sim --threads $(SIM_THREADS) --cache $(MISSES_DIR)/cache -I tb $(SIM_RTL) $(SIM_MODELS) \
	    tb/rpb_tb.sv --top rpb_tb $$plusargs +period_ns=1 > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  passes=$$(grep -c "^BENCH PASS" $$log); fails=$$(grep -c "^BENCH FAIL" $$log); \
	  if grep -q "no run named" $$log; then \
	    echo "$$plusargs names no run of the bench"; failed=1; \
	  elif [ $$status -eq 0 ] && [ $$passes -eq 0 ] && [ $$fails -ge 1 ] && grep -q "^ERROR" $$log; then \
	    echo "$$plusargs fails as listed:$$reason"; grep "^ERROR" $$log | head -6 | sed 's/^/  /'; \
	  elif [ $$status -eq 0 ] && [ $$passes -ge 1 ] && [ $$fails -eq 0 ]; then \
	    echo "$$plusargs PASSES, so it is no longer a miss: take it off tb/misses"; failed=1; \
	  else \
	    echo "$$plusargs ended with no verdict (exit $$status, see $$log)"; tail -5 $$log | sed 's/^/  /'; failed=1; \
	  fi; \
	done < $(MISSES_LIST); \
	test $$listed -gt 0 || echo "$(MISSES_LIST) lists no run"; \
	exit $$failed

# Memory test and four-state check on the final netlists in Poppy, with the kit's cell models.
# The logs go under NETLIST_SIM_DIR and the tables into runs/, naming the runs given as NETLIST_RUN.
NETLIST_SIM_DIR ?= $(BUILD)/netlist_sim
NETLIST_RUN ?= unnamed
MBIST_RESULTS ?= runs/mbist_results.rst
XCHECK_RESULTS ?= runs/four_state_results.rst
NETLIST_CELL_MODELS = $(foreach model,$(SCAN_CELL_DIR)/cells_R.v $(SCAN_CELL_DIR)/cells_L.v $(SCAN_CELL_DIR)/cells_SL.v \
  sim/asap7_cells.v,-v $(model))
SRAM_MODELS = sim/fakeram_256x128.v sim/fakeram7_256x32.v
NETLIST_SIM = $(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(NETLIST_CELL_MODELS)

.PHONY: mbist-sim mbist-sim-partition mbist-sim-top mbist-sim-fault xcheck-netlist xcheck-netlist-fault \
  netlist-sims netlist-sims-fault

# $(1): output folder, $(2): SRAM models, $(3): plusargs; the log is $(1)/mbist.log
mbist_partition = mkdir -p $(1) && $(NETLIST_SIM) --cache $(1)/cache --top rpb_partition_mbist_tb $(2) \
  $(PARTITION_FINAL_NETLIST) tb/rpb_partition_mbist_tb.sv $(3) > $(1)/mbist.log 2>&1
mbist_top = mkdir -p $(1) && $(NETLIST_SIM) --cache $(1)/cache --top rpb_mbist_gate_tb +incdir+tb $(2) \
  $(PARTITION_FINAL_NETLIST) $(TOP_FINAL_NETLIST) tb/rpb_mbist_gate_tb.sv $(3) > $(1)/mbist.log 2>&1

# passes only on MBIST PASS with exit 0
mbist_judge = grep -E "^(MBIST|memory test|ERROR)" $(1)/mbist.log; \
  grep -q "^MBIST PASS" $(1)/mbist.log || { tail -5 $(1)/mbist.log; exit 1; }

mbist-sim-partition: $(SCAN_CELL_MODELS)
	$(call mbist_partition,$(NETLIST_SIM_DIR)/mbist_partition,$(SRAM_MODELS),); true
	@$(call mbist_judge,$(NETLIST_SIM_DIR)/mbist_partition)

mbist-sim-top: $(SCAN_CELL_MODELS)
	$(call mbist_top,$(NETLIST_SIM_DIR)/mbist_top,$(SRAM_MODELS),); true
	@$(call mbist_judge,$(NETLIST_SIM_DIR)/mbist_top)

mbist-sim:
	-@$(MAKE) --no-print-directory -k mbist-sim-partition mbist-sim-top
	$(PYTHON) scripts/sim_results.py mbist --run "$(NETLIST_RUN)" \
	  --netlist $(PARTITION_FINAL_NETLIST) --netlist $(TOP_FINAL_NETLIST) \
	  --log-partition $(NETLIST_SIM_DIR)/mbist_partition/mbist.log --log-top $(NETLIST_SIM_DIR)/mbist_top/mbist.log \
	  --out $(MBIST_RESULTS)

# One instance's model stores bit 0 inverted, and the test must fail that macro alone: a link RAM
# in the partition, and at the top a bank of partition 2 and a descriptor macro.
FAULTY_PARTITION_MACRO ?= u_link_manager.g_link[1].u_link.u_macro
FAULTY_TOP_MACROS ?= u_partition2.g_bank[3].u_bank.u_macro g_group[3].u_store.g_macro[1].u_sram.u_macro
MBIST_FAULT_DIR = $(NETLIST_SIM_DIR)/mbist_fault
FAULTY_SRAM_MODELS = $(MBIST_FAULT_DIR)/models/fakeram_256x128.sv $(MBIST_FAULT_DIR)/models/fakeram7_256x32.sv

# $(1): folder; fails unless the run failed and named the planted macro alone
mbist_fault_judge = if grep -q "^MBIST PASS" $(1)/mbist.log; then \
  echo "$(1): the memory test passed a faulty macro"; exit 1; fi; \
  grep -E "^(planted fault|MBIST FAULT|MBIST failing)" $(1)/mbist.log; \
  grep -q "^MBIST FAULT FOUND" $(1)/mbist.log || { echo "$(1): the planted macro was not the only one to fail"; exit 1; }

mbist-sim-fault: $(SCAN_CELL_MODELS)
	$(PYTHON) tests/cases/faulty_macro.py $(SRAM_MODELS) --out-dir $(MBIST_FAULT_DIR)/models
	$(call mbist_partition,$(MBIST_FAULT_DIR)/partition,$(FAULTY_SRAM_MODELS),'+faulty_macro=$(FAULTY_PARTITION_MACRO)'); true
	@$(call mbist_fault_judge,$(MBIST_FAULT_DIR)/partition)
	@number=0; for macro in $(FAULTY_TOP_MACROS); do \
	  number=$$((number + 1)); \
	  $(call mbist_top,$(MBIST_FAULT_DIR)/top_$$number,$(FAULTY_SRAM_MODELS),"+faulty_macro=$$macro"); \
	  $(call mbist_fault_judge,$(MBIST_FAULT_DIR)/top_$$number); \
	done
	@echo "the memory test failed each planted macro alone, as it must"

# four-state check on the netlists
# $(1): folder, $(2): top netlist; passes only on XCHECK PASS with exit 0
xcheck_netlist = mkdir -p $(1) && $(NETLIST_SIM) --cache $(1)/cache --top rpb_xcheck_tb -DNETLIST $(SRAM_MODELS) \
  $(PARTITION_FINAL_NETLIST) $(2) tb/rpb_xcheck_tb.sv > $(1)/xcheck.log 2>&1; \
  status=$$?; grep -E "UNKNOWN|XCHECK|rror|no control" $(1)/xcheck.log | head -20; \
  test $$status -eq 0 && grep -q "^XCHECK PASS" $(1)/xcheck.log

xcheck-netlist: $(SCAN_CELL_MODELS)
	-$(call xcheck_netlist,$(NETLIST_SIM_DIR)/xcheck,$(TOP_FINAL_NETLIST))
	$(PYTHON) scripts/sim_results.py xcheck --run "$(NETLIST_RUN)" \
	  --netlist $(PARTITION_FINAL_NETLIST) --netlist $(TOP_FINAL_NETLIST) \
	  --log-top $(NETLIST_SIM_DIR)/xcheck/xcheck.log --out $(XCHECK_RESULTS)

# The TAP's TDO flop loses its asynchronous reset in a copy of the top's netlist, so with tck
# held tdo stays unknown and the check must fail on it.
XCHECK_NETLIST_FAULT_DIR = $(NETLIST_SIM_DIR)/xcheck_fault

xcheck-netlist-fault: $(SCAN_CELL_MODELS)
	@mkdir -p $(XCHECK_NETLIST_FAULT_DIR)
	$(PYTHON) tests/cases/netlist_tie_pin.py --netlist $(TOP_FINAL_NETLIST) --instance u_tap.u_tdo.u_cell \
	  --pin RESETN --value "1'b1" --out $(XCHECK_NETLIST_FAULT_DIR)/rpb_top.v
	@if ( $(call xcheck_netlist,$(XCHECK_NETLIST_FAULT_DIR),$(XCHECK_NETLIST_FAULT_DIR)/rpb_top.v) ); then \
	  echo "the four-state check passed a TDO flop without its reset"; exit 1; fi
	@grep -q "UNKNOWN at .*: tdo = x" $(XCHECK_NETLIST_FAULT_DIR)/xcheck.log \
	  || { echo "the four-state check failed, but not on tdo"; exit 1; }
	@echo "the four-state check failed the unreset TDO flop, as it must"

# every netlist simulation, and each seen failing on its bad input
netlist-sims:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory mbist-sim || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist || status=1; \
	exit $$status

netlist-sims-fault:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim-fault || status=1; \
	$(MAKE) --no-print-directory mbist-sim-fault || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist-fault || status=1; \
	exit $$status
