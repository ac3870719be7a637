# Scan chain definitions of each level and the shift simulation with Poppy

POPPY ?= poppy
STDCELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELL_DIR := $(BUILD)/scan_cells

# The final layout once it exists, else the placed one
level_def = $(firstword $(wildcard $(1)/final.def) $(1)/place.def)
level_netlist = $(firstword $(wildcard $(1)/final.v) $(1)/place.v)
level_layout = $(if $(wildcard $(1)/final.def),$(1)/final.def,$(1)/place.odb)

.PHONY: scan-chains-partition scan-chains-top scan-sim-partition scan-sim-top scan-sim-fault-partition

scan-chains-partition: $(PARTITION_DIR)/scan_chains.json
scan-chains-top: $(TOP_DIR)/scan_chains.json

$(PARTITION_DIR)/scan_chains.json: $(call level_layout,$(PARTITION_DIR)) scripts/scan_chains.py
	@mkdir -p $(PARTITION_DIR)/scan_sim
	$(PYTHON) scripts/scan_chains.py --level rpb_partition --def $(call level_def,$(PARTITION_DIR)) \
	  --out $@ --svh $(PARTITION_DIR)/scan_sim/scan_chains.svh

$(TOP_DIR)/scan_chains.json: $(call level_layout,$(TOP_DIR)) $(PARTITION_DIR)/scan_chains.json scripts/scan_chains.py
	@mkdir -p $(TOP_DIR)/scan_sim
	$(PYTHON) scripts/scan_chains.py --level rpb_top --def $(call level_def,$(TOP_DIR)) \
	  --block-chains $(PARTITION_DIR)/scan_chains.json --out $@ --svh $(TOP_DIR)/scan_sim/scan_chains.svh

# The kit models only the RVT cells. The LVT and SLVT cells behave alike, so each gets a
# renamed copy, without the sequential primitives that sim/asap7_cells.v replaces.
$(SCAN_CELL_DIR)/cells_%.v:
	@mkdir -p $(@D)
	for group in AO INVBUF OA SIMPLE; do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    $(STDCELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_201020.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g'; \
	done > $@

SCAN_CELL_MODELS := $(SCAN_CELL_DIR)/cells_L.v $(SCAN_CELL_DIR)/cells_SL.v $(SCAN_CELL_DIR)/cells_R.v \
  sim/asap7_cells.v sim/fakeram_256x128.v sim/fakeram7_256x32.v

# Shift simulation of the final netlists, one folder a level under SCAN_SIM_DIR. The table in
# runs/ names the layout runs given as NETLIST_RUN.
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
NETLIST_RUN ?= unnamed
SCAN_RESULTS ?= runs/scan_shift_results.rst
PARTITION_CHAINS = $(PARTITION_DIR)/scan_chains.json
TOP_CHAINS = $(TOP_DIR)/scan_chains.json

# $(1): output folder, $(2): netlists, $(3): defines; the log is $(1)/shift.log
define scan_sim
	$(POPPY) sim -nospecify +incdir+$(1) $(3) $(SCAN_CELL_MODELS) $(2) sim/scan_shift_tb.sv \
	  --top scan_shift_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(1)/cache \
	  > $(1)/shift.log 2>&1
endef

.PHONY: scan-sim scan-sim-fault scan-sim-fault-top

scan-sim-partition: $(PARTITION_CHAINS) $(SCAN_CELL_MODELS)
	@mkdir -p $(SCAN_SIM_DIR)/rpb_partition
	$(PYTHON) scripts/scan_chains.py --level rpb_partition --from-json $(PARTITION_CHAINS) \
	  --svh $(SCAN_SIM_DIR)/rpb_partition/scan_chains.svh
	$(call scan_sim,$(SCAN_SIM_DIR)/rpb_partition,$(call level_netlist,$(PARTITION_DIR)),) \
	  || { tail -20 $(SCAN_SIM_DIR)/rpb_partition/shift.log; exit 1; }
	@grep -E "^SCAN SHIFT PASS" $(SCAN_SIM_DIR)/rpb_partition/shift.log \
	  || { grep -E "FAIL|rror" $(SCAN_SIM_DIR)/rpb_partition/shift.log | head -20; exit 1; }

scan-sim-top: $(TOP_CHAINS) $(PARTITION_CHAINS) $(SCAN_CELL_MODELS)
	@mkdir -p $(SCAN_SIM_DIR)/rpb_top
	$(PYTHON) scripts/scan_chains.py --level rpb_top --from-json $(TOP_CHAINS) \
	  --block-chains $(PARTITION_CHAINS) --svh $(SCAN_SIM_DIR)/rpb_top/scan_chains.svh
	$(call scan_sim,$(SCAN_SIM_DIR)/rpb_top,$(call level_netlist,$(PARTITION_DIR)) $(call level_netlist,$(TOP_DIR)),-DSCAN_TOP_LEVEL) \
	  || { tail -20 $(SCAN_SIM_DIR)/rpb_top/shift.log; exit 1; }
	@grep -E "^SCAN SHIFT PASS" $(SCAN_SIM_DIR)/rpb_top/shift.log \
	  || { grep -E "FAIL|rror" $(SCAN_SIM_DIR)/rpb_top/shift.log | head -20; exit 1; }

# Both levels run even when one fails, and the table is written from whatever they left.
scan-sim:
	-@$(MAKE) --no-print-directory -k scan-sim-partition scan-sim-top
	$(PYTHON) scripts/sim_results.py scan --run "$(NETLIST_RUN)" \
	  --netlist $(call level_netlist,$(PARTITION_DIR)) --netlist $(call level_netlist,$(TOP_DIR)) \
	  --chains-partition $(PARTITION_CHAINS) --chains-top $(TOP_CHAINS) \
	  --log-partition $(SCAN_SIM_DIR)/rpb_partition/shift.log --log-top $(SCAN_SIM_DIR)/rpb_top/shift.log \
	  --out $(SCAN_RESULTS)

# The shift simulation must fail on a copy of each level's netlist with one link of chain 3
# broken, and on that chain alone.
SCAN_FAULT_DIR = $(SCAN_SIM_DIR)/fault

# $(1): level, $(2): netlists read before the broken copy, $(3): defines, $(4): chain definitions,
# $(5): the netlist to break
define scan_fault
	@mkdir -p $(SCAN_FAULT_DIR)/$(1)
	$(PYTHON) scripts/scan_chains.py --level $(1) --from-json $(4) $(if $(filter rpb_top,$(1)),--block-chains $(PARTITION_CHAINS)) \
	  --svh $(SCAN_FAULT_DIR)/$(1)/scan_chains.svh
	$(PYTHON) tests/cases/scan_broken_link.py --netlist $(5) --chains $(4) --chain 3 --out $(SCAN_FAULT_DIR)/$(1)/broken.v
	@if $(call scan_sim,$(SCAN_FAULT_DIR)/$(1),$(2) $(SCAN_FAULT_DIR)/$(1)/broken.v,$(3)); then \
	  tail -5 $(SCAN_FAULT_DIR)/$(1)/shift.log; echo "$(1): the broken chain passed the shift simulation"; exit 1; fi
	@grep -E "FAIL" $(SCAN_FAULT_DIR)/$(1)/shift.log
	@test "$$(grep -c ': FAIL' $(SCAN_FAULT_DIR)/$(1)/shift.log)" = 1 && grep -q "^chain 3: FAIL" $(SCAN_FAULT_DIR)/$(1)/shift.log \
	  || { echo "$(1): the shift simulation did not fail chain 3 alone"; exit 1; }
	@echo "$(1): the shift simulation failed the broken chain, as it must"
endef

scan-sim-fault-partition: $(PARTITION_CHAINS) $(SCAN_CELL_MODELS)
	$(call scan_fault,rpb_partition,,,$(PARTITION_CHAINS),$(call level_netlist,$(PARTITION_DIR)))

scan-sim-fault-top: $(TOP_CHAINS) $(PARTITION_CHAINS) $(SCAN_CELL_MODELS)
	$(call scan_fault,rpb_top,$(call level_netlist,$(PARTITION_DIR)),-DSCAN_TOP_LEVEL,$(TOP_CHAINS),$(call level_netlist,$(TOP_DIR)))

scan-sim-fault: scan-sim-fault-partition scan-sim-fault-top
