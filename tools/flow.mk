# Flow targets: synthesis with gatesyn, layout with laypnr, equivalence with eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PYTHON ?= python3
GATESYN ?= gatesyn
LAYPNR ?= laypnr

BUILD := build
PARTITION_DIR := $(BUILD)/rpb_partition
TOP_DIR := $(BUILD)/rpb_top
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04

# Each stage runs again only when the content of its inputs or settings changes. Its stamp
# holds their hash and is rewritten only when that differs, so a new date alone reruns nothing.
STAMP = $(PYTHON) scripts/stamp.py
RTL_SOURCES = $(wildcard rtl/*.sv) design.json designs/rpb_partition.json flow/rtl_files.py
.PHONY: FORCE
FORCE:

# BANK_GROUPS is left to the RTL's default unless given (make synth-partition BANK_GROUPS=4)
BANK_GROUPS ?=
PARTITION_PARAMETERS := $(if $(BANK_GROUPS),BANK_GROUPS=$(BANK_GROUPS))

PARTITION_SDC ?= constraints/rpb_partition_flow.sdc
PARTITION_VIEWS_SDC ?= constraints/rpb_partition_views.sdc
TOP_SDC ?= constraints/rpb_top_flow.sdc

# Registers held in the partition's edge columns, by module path
INGRESS_REGISTERS ?= u_ingress.*
EGRESS_REGISTERS ?= u_egress.*

# Every laypnr step is a plain script of flow/, with its settings in the environment.
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
  PARASITICS_HOOK=$(CURDIR)/tools/hooks/parasitics.tcl PLACE_REPORT_HOOK=$(CURDIR)/tools/hooks/place_reports.tcl
PARTITION_ENV = $(LAYOUT_ENV) LEVEL=rpb_partition OUT_DIR=$(CURDIR)/$(PARTITION_DIR) \
  NETLIST=$(CURDIR)/$(PARTITION_DIR)/synth.v SDC=$(CURDIR)/$(PARTITION_SDC) \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 PLACE_DENSITY=0.55 \
  INGRESS_REGISTERS='$(INGRESS_REGISTERS)' EGRESS_REGISTERS='$(EGRESS_REGISTERS)' \
  FLOORPLAN_PLAN=$(CURDIR)/$(PARTITION_DIR)/floorplan_plan.tcl \
  PDN_SCRIPT=$(CURDIR)/flow/pdn_partition.tcl PIN_SCRIPT=$(CURDIR)/flow/pins_partition.tcl
TOP_ENV = $(LAYOUT_ENV) LEVEL=rpb_top OUT_DIR=$(CURDIR)/$(TOP_DIR) \
  NETLIST=$(CURDIR)/$(TOP_DIR)/synth.v SDC=$(CURDIR)/$(TOP_SDC) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PLACE_DENSITY=0.6 \
  PARTITION_ABSTRACT=$(CURDIR)/$(PARTITION_DIR)/abstract \
  FLOORPLAN_PLAN=$(CURDIR)/$(TOP_DIR)/floorplan_plan.tcl \
  PDN_SCRIPT=$(CURDIR)/flow/pdn_top.tcl PIN_SCRIPT=$(CURDIR)/flow/pins_top.tcl

# A constraint that names nothing stops the step.
define check_log
	@if grep -E "WARNING STA-[0-9]+\] .* not found" $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

.PHONY: synth-partition synth-top floorplan-partition place-partition congestion-partition \
  abstract-partition floorplan-top place-top eqcheck-partition images

# synthesis
synth-partition: $(PARTITION_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

# The sources are copied beside the netlist, so the equivalence check reads exactly what was synthesized.
define snapshot_sources
	rm -rf $(1)/sources && mkdir -p $(1)/sources
	for file in $$($(PYTHON) flow/rtl_files.py $(2)); do cp $$file $(1)/sources/ || exit 1; \
	  echo $(1)/sources/$$(basename $$file); done > $(1)/sources.txt
endef

$(PARTITION_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_SOURCES) $(PARTITION_SDC) constraints/rpb_partition.sdc tools/synthesis.tcl \
	  -- "$(PARTITION_PARAMETERS)" $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/stamps/synth
	@mkdir -p $(@D)
	$(call snapshot_sources,$(@D),rpb_partition)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=rpb_partition SYNTH_OUT=$(@D) \
	  SYNTH_FILES="$$(cat $(@D)/sources.txt)" SYNTH_SDC=$(PARTITION_SDC) \
	  SYNTH_MACROS="fakeram_256x128 fakeram7_256x32" SYNTH_EXTRA_LIBS= SYNTH_BLACKBOXES= \
	  SYNTH_PARAMETERS="$(PARTITION_PARAMETERS)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $(GATESYN) tools/synthesis.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	$(PYTHON) flow/cell_count.py $@ | tee $(@D)/synth_cells.txt

$(TOP_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_SOURCES) $(TOP_SDC) constraints/rpb_top.sdc tools/synthesis.tcl \
	  -- $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth
	@mkdir -p $(@D)
	$(call snapshot_sources,$(@D),rpb_top)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=rpb_top SYNTH_OUT=$(@D) \
	  SYNTH_FILES="$$(cat $(@D)/sources.txt)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_MACROS="fakeram7_256x32" SYNTH_EXTRA_LIBS= SYNTH_BLACKBOXES=rpb_partition \
	  SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $(GATESYN) tools/synthesis.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	$(PYTHON) flow/cell_count.py $@ | tee $(@D)/synth_cells.txt

# partition floorplan and placement
floorplan-partition: $(PARTITION_DIR)/floorplan.odb
place-partition: $(PARTITION_DIR)/place.odb
congestion-partition: $(PARTITION_DIR)/reports/crossings.csv

$(PARTITION_DIR)/stamps/floorplan: FORCE | $(PARTITION_DIR)/synth.v
	@$(STAMP) $@ $(PARTITION_DIR)/synth.v $(PARTITION_SDC) constraints/rpb_partition.sdc flow/floorplan.py \
	  flow/floorplan.tcl flow/setup.tcl flow/parasitics.tcl flow/pdn_partition.tcl flow/pins_partition.tcl \
	  -- "$(PARTITION_ENV)" $(THREADS)

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/stamps/floorplan
	$(PYTHON) flow/floorplan.py --level partition --netlist $(PARTITION_DIR)/synth.v --platform $(PLATFORM_DIR) \
	  --tcl $(@D)/floorplan_plan.tcl --derivation $(@D)/outline.txt
	$(PARTITION_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || (tail -30 $(@D)/floorplan.log; exit 1)
	$(call check_log,$(@D)/floorplan.log)

$(PARTITION_DIR)/stamps/global_place: FORCE | $(PARTITION_DIR)/floorplan.odb
	@$(STAMP) $@ $(PARTITION_DIR)/floorplan.odb flow/global_place.tcl -- "$(PARTITION_ENV)" $(THREADS)

$(PARTITION_DIR)/global_place.odb: $(PARTITION_DIR)/stamps/global_place
	$(PARTITION_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/global_place.tcl > $(@D)/global_place.log 2>&1 \
	  || (tail -30 $(@D)/global_place.log; exit 1)

$(PARTITION_DIR)/stamps/place: FORCE | $(PARTITION_DIR)/global_place.odb
	@$(STAMP) $@ $(PARTITION_DIR)/global_place.odb flow/place.tcl tools/hooks/place_reports.tcl \
	  tools/hooks/parasitics.tcl -- "$(PARTITION_ENV)" $(THREADS)

$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/stamps/place
	$(PARTITION_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/place.tcl > $(@D)/place.log 2>&1 \
	  || (tail -30 $(@D)/place.log; exit 1)
	$(PYTHON) flow/cell_count.py $(@D)/place.def | tee $(@D)/place_cells.txt
	cat $(@D)/reports/place_summary.rpt

$(PARTITION_DIR)/stamps/congestion: FORCE | $(PARTITION_DIR)/place.odb
	@$(STAMP) $@ $(PARTITION_DIR)/place.odb flow/congestion.tcl flow/congestion_map.py -- $(THREADS)

$(PARTITION_DIR)/reports/crossings.csv: $(PARTITION_DIR)/stamps/congestion
	$(PARTITION_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/congestion.tcl > $(PARTITION_DIR)/congestion.log 2>&1 \
	  || (tail -30 $(PARTITION_DIR)/congestion.log; exit 1)
	$(PYTHON) flow/congestion_map.py --csv $(@D)/congestion.csv --def $(PARTITION_DIR)/place.def \
	  --guide $(PARTITION_DIR)/route.guide --png $(PARTITION_DIR)/congestion.png --summary $@

# equivalence of the placed partition with its RTL: the RTL against the synthesized netlist,
# then that netlist against the placed one, register by register
eqcheck-partition: $(PARTITION_DIR)/eqcheck/synth/pass $(PARTITION_DIR)/place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck.sh netlist rpb_partition \
	  $(PARTITION_DIR)/synth.v $(PARTITION_DIR)/place.v $(PARTITION_DIR)/eqcheck/place

$(PARTITION_DIR)/stamps/equivalence: FORCE | $(PARTITION_DIR)/synth.v
	@$(STAMP) $@ $(PARTITION_DIR)/synth.v tools/eqcheck.sh $(RTL_SOURCES) -- "$(PARTITION_PARAMETERS)"

$(PARTITION_DIR)/eqcheck/synth/pass: $(PARTITION_DIR)/stamps/equivalence
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck.sh rtl rpb_partition $(PARTITION_DIR)/synth.v \
	  $(PARTITION_DIR)/stages $(PARTITION_DIR)/eqcheck/synth "$(PARTITION_PARAMETERS)" \
	  $$(cat $(PARTITION_DIR)/sources.txt)
	touch $@

# partition abstract for the top, one corner a session
abstract-partition: $(PARTITION_DIR)/abstract/rpb_partition.lef

$(PARTITION_DIR)/stamps/abstract: FORCE | $(PARTITION_DIR)/place.odb
	@$(STAMP) $@ $(PARTITION_DIR)/place.odb flow/abstract.tcl $(PARTITION_VIEWS_SDC) constraints/rpb_partition.sdc \
	  -- "$(PARTITION_ENV)" $(THREADS)

$(PARTITION_DIR)/abstract/rpb_partition.lef: $(PARTITION_DIR)/stamps/abstract
	for corner in slow typical fast; do \
	  $(PARTITION_ENV) VIEWS_SDC=$(CURDIR)/$(PARTITION_VIEWS_SDC) CORNER=$$corner \
	    $(LAYPNR) -threads $(THREADS) -exit flow/abstract.tcl > $(PARTITION_DIR)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(PARTITION_DIR)/abstract_$$corner.log; exit 1; }; \
	done

# top floorplan and placement on the partition's abstract
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/stamps/floorplan: FORCE | $(TOP_DIR)/synth.v $(PARTITION_DIR)/abstract/rpb_partition.lef
	@$(STAMP) $@ $(TOP_DIR)/synth.v $(TOP_SDC) constraints/rpb_top.sdc $(wildcard $(PARTITION_DIR)/abstract/*) \
	  flow/floorplan.py flow/floorplan.tcl flow/setup.tcl flow/parasitics.tcl flow/pdn_top.tcl flow/pins_top.tcl \
	  -- "$(TOP_ENV)" $(THREADS)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(PYTHON) flow/floorplan.py --level top --netlist $(TOP_DIR)/synth.v --platform $(PLATFORM_DIR) \
	  --block-lef $(PARTITION_DIR)/abstract/rpb_partition.lef --tcl $(@D)/floorplan_plan.tcl \
	  --derivation $(@D)/outline.txt
	$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || (tail -30 $(@D)/floorplan.log; exit 1)
	$(call check_log,$(@D)/floorplan.log)

$(TOP_DIR)/stamps/global_place: FORCE | $(TOP_DIR)/floorplan.odb
	@$(STAMP) $@ $(TOP_DIR)/floorplan.odb flow/global_place.tcl -- "$(TOP_ENV)" $(THREADS)

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/stamps/global_place
	$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/global_place.tcl > $(@D)/global_place.log 2>&1 \
	  || (tail -30 $(@D)/global_place.log; exit 1)

$(TOP_DIR)/stamps/place: FORCE | $(TOP_DIR)/global_place.odb
	@$(STAMP) $@ $(TOP_DIR)/global_place.odb flow/place.tcl tools/hooks/place_reports.tcl \
	  tools/hooks/parasitics.tcl -- "$(TOP_ENV)" $(THREADS)

$(TOP_DIR)/place.odb: $(TOP_DIR)/stamps/place
	$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/place.tcl > $(@D)/place.log 2>&1 \
	  || (tail -30 $(@D)/place.log; exit 1)
	$(PYTHON) flow/cell_count.py $(@D)/place.def | tee $(@D)/place_cells.txt
	cat $(@D)/reports/place_summary.rpt

# the same check under the name that speaks of the step, not the tool
.PHONY: equivalence-partition
equivalence-partition: eqcheck-partition
