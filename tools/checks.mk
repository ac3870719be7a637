# Memory test through the TAP on the final netlists, simulated with Poppy

POPPY ?= poppy

# Flat timing and skew: laypnr reads both final netlists with their SPEF in under a minute and
# 2 GB a session, where sta took 25 minutes and 8 GB. On the same netlists (partition-final-8,
# top-final-9) in func mode at the slow corner, laypnr read setup WNS -18 ps and TNS -212 ps and
# sta -13 ps and -173 ps, with hold +25 ps in both, so laypnr is the stricter here
# (flat-timing-4).
STA ?= laypnr -threads $(CHECK_THREADS)

.PHONY: check-mbist check-mbist-fault

# $(1): the 256x32 macro's model, $(2): log
define mbist_sim
	$(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
	  --top rpb_mbist_gate_tb +incdir+tb $(foreach model,$(CHECK_CELL_MODELS),-v $(model)) \
	  sim/fakeram_256x128.v $(1) $(PARTITION_FINAL_NETLIST) $(TOP_FINAL_NETLIST) tb/rpb_mbist_gate_tb.sv \
	  > $(2) 2>&1
endef

check-mbist: check-cell-models
	@mkdir -p $(CHECKS_DIR)/mbist
	@for file in $(PARTITION_FINAL_NETLIST) $(TOP_FINAL_NETLIST); do \
	  test -f $$file || { echo "FAIL memory test: $$file is missing"; exit 1; }; done
	@status=0; $(call mbist_sim,sim/fakeram7_256x32.v,$(CHECKS_DIR)/mbist/run.log) || status=1; \
	  grep -E '^(MBIST|ERROR|memory test)' $(CHECKS_DIR)/mbist/run.log; \
	  test $$status -eq 0 && grep -q '^MBIST PASS' $(CHECKS_DIR)/mbist/run.log \
	  || { echo "FAIL memory test, see $(CHECKS_DIR)/mbist/run.log"; exit 1; }

# The planted model stores bit 0 of every 256x32 word inverted.
check-mbist-fault: check-cell-models fault-cases
	@if $(call mbist_sim,$(FAULT_DIR)/faulty_fakeram7_256x32.v,$(FAULT_DIR)/mbist.txt); then \
	  cat $(FAULT_DIR)/mbist.txt; echo "mbist: the memory test passed a faulty macro model"; exit 1; fi
	@grep -E '^MBIST FAIL' $(FAULT_DIR)/mbist.txt && grep -q 'macro [0-9]* failed' $(FAULT_DIR)/mbist.txt \
	  || { cat $(FAULT_DIR)/mbist.txt; echo "mbist: failed for another reason"; exit 1; }
