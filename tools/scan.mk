# Scan chain definitions of each level and the shift simulation with Poppy

POPPY ?= poppy
STDCELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELL_DIR := $(BUILD)/scan_cells

# The final layout once it exists, else the placed one
level_def = $(firstword $(wildcard $(1)/final.def) $(1)/place.def)
level_netlist = $(firstword $(wildcard $(1)/final.v) $(1)/place.v)
level_layout = $(if $(wildcard $(1)/final.def),$(1)/final.def,$(1)/place.odb)

.PHONY: scan-chains-partition scan-chains-top scan-sim-partition scan-sim-top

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

# shift simulation: $(1) level folder, $(2) netlists, $(3) defines
define scan_sim
	$(POPPY) sim -nospecify +incdir+$(1)/scan_sim $(3) $(SCAN_CELL_MODELS) $(2) sim/scan_shift_tb.sv \
	  --top scan_shift_tb --threads $(THREADS) --cache $(1)/scan_sim/cache > $(1)/scan_sim/shift.log 2>&1 \
	  || { tail -20 $(1)/scan_sim/shift.log; exit 1; }
	grep "^SCAN SHIFT PASS" $(1)/scan_sim/shift.log || { tail -20 $(1)/scan_sim/shift.log; exit 1; }
endef

scan-sim-partition: $(PARTITION_DIR)/scan_chains.json $(SCAN_CELL_MODELS)
	$(call scan_sim,$(PARTITION_DIR),$(call level_netlist,$(PARTITION_DIR)),)

scan-sim-top: $(TOP_DIR)/scan_chains.json $(SCAN_CELL_MODELS)
	$(call scan_sim,$(TOP_DIR),$(call level_netlist,$(PARTITION_DIR)) $(call level_netlist,$(TOP_DIR)),-DSCAN_TOP_LEVEL)

# The shift simulation must fail on a copy of the partition netlist with one chain link broken.
.PHONY: scan-sim-fault-partition
scan-sim-fault-partition: $(PARTITION_DIR)/scan_chains.json $(SCAN_CELL_MODELS)
	@mkdir -p $(PARTITION_DIR)/scan_fault/scan_sim
	cp $(PARTITION_DIR)/scan_sim/scan_chains.svh $(PARTITION_DIR)/scan_fault/scan_sim/
	$(PYTHON) tests/cases/scan_broken_link.py --netlist $(call level_netlist,$(PARTITION_DIR)) \
	  --chains $(PARTITION_DIR)/scan_chains.json --chain 3 --out $(PARTITION_DIR)/scan_fault/broken.v
	@if $(POPPY) sim -nospecify +incdir+$(PARTITION_DIR)/scan_fault/scan_sim $(SCAN_CELL_MODELS) \
	  $(PARTITION_DIR)/scan_fault/broken.v sim/scan_shift_tb.sv --top scan_shift_tb --threads $(THREADS) \
	  --cache $(PARTITION_DIR)/scan_fault/scan_sim/cache > $(PARTITION_DIR)/scan_fault/shift.log 2>&1; then \
	  tail -5 $(PARTITION_DIR)/scan_fault/shift.log; echo "the broken chain passed the shift simulation"; exit 1; fi
	@grep "FAIL" $(PARTITION_DIR)/scan_fault/shift.log
	@grep -q "^chain 3: FAIL" $(PARTITION_DIR)/scan_fault/shift.log \
	  || (echo "the shift simulation missed the broken link of chain 3"; exit 1)
	@echo "the shift simulation failed the broken chain, as it must"
