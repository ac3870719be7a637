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
SYNTH_GOAL ?= balanced
SYNTH_LEAK_PRICE ?= 0.04
# The partition's netlist at medium effort held 72,791 cells by sign-off's count, over the bound
# of 72,000 (make-signoff-9). At high effort with area as the goal it comes out about 3% smaller.
PARTITION_SYNTH_EFFORT ?= high
PARTITION_SYNTH_GOAL ?= area

# Each stage runs again only when the content of its inputs or settings changes. Its stamp
# holds their hash and is rewritten only when that differs, so a new date alone reruns nothing.
STAMP = $(PYTHON) scripts/stamp.py
# A level's synthesis reads only its file list from design.json (designs/ for the partition), so
# the stamps hold that list, and a change to the bench's runs reruns no layout.
RTL_SOURCES = $(wildcard rtl/*.sv) flow/rtl_files.py
PARTITION_RTL_LIST := $(shell $(PYTHON) flow/rtl_files.py rpb_partition)
TOP_RTL_LIST := $(shell $(PYTHON) flow/rtl_files.py rpb_top)
.PHONY: FORCE
FORCE:

# parameters of the partition's synthesis: none, since BANK_GROUPS has one value
PARTITION_PARAMETERS :=

# The top is laid out on the routed partition's views.
PARTITION_VIEWS = $(PARTITION_DIR)/views

PARTITION_SDC ?= constraints/rpb_partition_flow.sdc
PARTITION_VIEWS_SDC ?= constraints/rpb_partition_views.sdc
TOP_SDC ?= constraints/rpb_top_flow.sdc
# Port strips of 4.32 um beside the partitions left 1,339 router violations where the west strip
# meets the first channel (top-route-3); 8.64 um routed clean (top-route-4).
TOP_STRIP ?= 8.64
# Every stage reads the constraints again, so they are part of every stage's stamp.
PARTITION_SDC_FILES = $(PARTITION_SDC) $(PARTITION_VIEWS_SDC) constraints/rpb_partition.sdc
TOP_SDC_FILES = $(TOP_SDC) constraints/rpb_top.sdc
# The top's placement and later stages time the partitions through their Liberty views, so a new
# view redoes them even where the partition's LEF and the top's floorplan stay the same.
TOP_STAGE_INPUTS = $(TOP_SDC_FILES) $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/rpb_partition_$(corner).lib)

# Share of the spare width given to the ingress column, and the width of its registers' region
# (0 for the whole column)
INGRESS_WEIGHT ?= 2.0
INGRESS_REGION ?= 0
# The outline was frozen with the RTL, so the floorplan no longer grows with the netlist: the
# repaired RTL's 75,500 cells asked for a 295.92 x 149.04 um die, over the outline target. The
# core inside the frozen die of 291.60 x 146.88 um is 289.44 x 144.72 um.
PARTITION_OUTLINE ?= 289.44 144.72
PARTITION_PLAN_ARGS = --ingress-weight $(INGRESS_WEIGHT) --ingress-region $(INGRESS_REGION) \
  --outline $(PARTITION_OUTLINE)

# Registers held in the partition's edge columns, by module path. The ingress registers go
# unfenced: held in the column they crowded its east edge against bank 0 (partition-route-1).
INGRESS_REGISTERS ?=
EGRESS_REGISTERS ?= u_egress.*
SOUTH_REGISTERS ?= descriptor_*

# Every laypnr step is a plain script of flow/, with its settings in the environment.
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
  PARASITICS_HOOK=$(CURDIR)/tools/hooks/parasitics.tcl PLACE_REPORT_HOOK=$(CURDIR)/tools/hooks/place_reports.tcl
PARTITION_ENV = $(LAYOUT_ENV) LEVEL=rpb_partition OUT_DIR=$(CURDIR)/$(PARTITION_DIR) \
  NETLIST=$(CURDIR)/$(PARTITION_DIR)/synth.v SDC=$(CURDIR)/$(PARTITION_SDC) \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 PLACE_DENSITY=0.55 MAX_WIRE_LENGTH=100 \
  INGRESS_REGISTERS='$(INGRESS_REGISTERS)' EGRESS_REGISTERS='$(EGRESS_REGISTERS)' \
  SOUTH_REGISTERS='$(SOUTH_REGISTERS)' SOUTH_ROW_HEIGHT=5.4 \
  FLOORPLAN_PLAN=$(CURDIR)/$(PARTITION_DIR)/floorplan_plan.tcl \
  PDN_SCRIPT=$(CURDIR)/flow/pdn_partition.tcl PIN_SCRIPT=$(CURDIR)/flow/pins_partition.tcl
TOP_ENV = $(LAYOUT_ENV) LEVEL=rpb_top OUT_DIR=$(CURDIR)/$(TOP_DIR) \
  NETLIST=$(CURDIR)/$(TOP_DIR)/synth.v SDC=$(CURDIR)/$(TOP_SDC) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PLACE_DENSITY=0.6 MAX_WIRE_LENGTH=0 \
  PARTITION_ABSTRACT=$(CURDIR)/$(PARTITION_VIEWS) \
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
	  -- "$(PARTITION_PARAMETERS)" $(PARTITION_SYNTH_EFFORT) $(PARTITION_SYNTH_GOAL) $(SYNTH_LEAK_PRICE) "$(PARTITION_RTL_LIST)"

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/stamps/synth
	@mkdir -p $(@D)
	$(call snapshot_sources,$(@D),rpb_partition)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=rpb_partition SYNTH_OUT=$(@D) \
	  SYNTH_FILES="$$(cat $(@D)/sources.txt)" SYNTH_SDC=$(PARTITION_SDC) \
	  SYNTH_MACROS="fakeram_256x128 fakeram7_256x32" SYNTH_EXTRA_LIBS= SYNTH_BLACKBOXES= \
	  SYNTH_PARAMETERS="$(PARTITION_PARAMETERS)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(PARTITION_SYNTH_EFFORT) SYNTH_GOAL=$(PARTITION_SYNTH_GOAL) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $(GATESYN) tools/synthesis.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	$(PYTHON) flow/cell_count.py $@ | tee $(@D)/synth_cells.txt

$(TOP_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_SOURCES) $(TOP_SDC) constraints/rpb_top.sdc tools/synthesis.tcl \
	  -- $(SYNTH_EFFORT) $(SYNTH_GOAL) $(SYNTH_LEAK_PRICE) "$(TOP_RTL_LIST)"

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth
	@mkdir -p $(@D)
	$(call snapshot_sources,$(@D),rpb_top)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=rpb_top SYNTH_OUT=$(@D) \
	  SYNTH_FILES="$$(cat $(@D)/sources.txt)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_MACROS="fakeram7_256x32" SYNTH_EXTRA_LIBS= SYNTH_BLACKBOXES=rpb_partition \
	  SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $(GATESYN) tools/synthesis.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	$(PYTHON) flow/cell_count.py $@ | tee $(@D)/synth_cells.txt

# partition floorplan and placement
floorplan-partition: $(PARTITION_DIR)/floorplan.odb
place-partition: $(PARTITION_DIR)/place.odb
congestion-partition: $(PARTITION_DIR)/reports/crossings.csv

$(PARTITION_DIR)/stamps/floorplan: FORCE | $(PARTITION_DIR)/synth.v
	@$(STAMP) $@ $(PARTITION_DIR)/synth.v $(PARTITION_SDC) constraints/rpb_partition.sdc flow/floorplan.py \
	  flow/floorplan.tcl flow/setup.tcl flow/parasitics.tcl flow/pdn_partition.tcl flow/pins_partition.tcl \
	  flow/scan_swap.tcl -- "$(PARTITION_ENV)" "$(PARTITION_PLAN_ARGS)" $(THREADS)

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/stamps/floorplan
	$(PYTHON) flow/floorplan.py --level partition --netlist $(PARTITION_DIR)/synth.v --platform $(PLATFORM_DIR) \
	  $(PARTITION_PLAN_ARGS) --tcl $(@D)/floorplan_plan.tcl --derivation $(@D)/outline.txt
	$(PARTITION_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || (tail -30 $(@D)/floorplan.log; exit 1)
	$(call check_log,$(@D)/floorplan.log)

$(PARTITION_DIR)/stamps/global_place: FORCE | $(PARTITION_DIR)/floorplan.odb
	@$(STAMP) $@ $(PARTITION_DIR)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(PARTITION_SDC_FILES) \
	  -- "$(PARTITION_ENV)" $(THREADS)

$(PARTITION_DIR)/global_place.odb: $(PARTITION_DIR)/stamps/global_place
	$(PARTITION_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/global_place.tcl > $(@D)/global_place.log 2>&1 \
	  || (tail -30 $(@D)/global_place.log; exit 1)

$(PARTITION_DIR)/stamps/place: FORCE | $(PARTITION_DIR)/global_place.odb
	@$(STAMP) $@ $(PARTITION_DIR)/global_place.odb flow/place.tcl tools/hooks/place_reports.tcl $(PARTITION_SDC_FILES) \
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
	@$(STAMP) $@ $(PARTITION_DIR)/synth.v tools/eqcheck.sh $(RTL_SOURCES) -- "$(PARTITION_PARAMETERS)" \
	  "$(PARTITION_RTL_LIST)"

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
	    ABSTRACT_DB=$(CURDIR)/$(PARTITION_DIR)/place.odb ABSTRACT_DIR=$(CURDIR)/$(PARTITION_DIR)/abstract \
	    $(LAYPNR) -threads $(THREADS) -exit flow/abstract.tcl > $(PARTITION_DIR)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(PARTITION_DIR)/abstract_$$corner.log; exit 1; }; \
	done

# top floorplan and placement on the routed partition's views
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/stamps/floorplan: FORCE | $(TOP_DIR)/synth.v $(PARTITION_VIEWS)/rpb_partition.lef
	@$(STAMP) $@ $(TOP_DIR)/synth.v $(TOP_SDC) constraints/rpb_top.sdc $(wildcard $(PARTITION_VIEWS)/*) \
	  flow/floorplan.py flow/floorplan.tcl flow/setup.tcl flow/parasitics.tcl flow/pdn_top.tcl flow/pins_top.tcl \
	  flow/scan_swap.tcl -- "$(TOP_ENV)" $(TOP_STRIP) $(THREADS)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(PYTHON) flow/floorplan.py --level top --netlist $(TOP_DIR)/synth.v --platform $(PLATFORM_DIR) \
	  --strip $(TOP_STRIP) --block-lef $(PARTITION_VIEWS)/rpb_partition.lef --tcl $(@D)/floorplan_plan.tcl \
	  --derivation $(@D)/outline.txt
	$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || (tail -30 $(@D)/floorplan.log; exit 1)
	$(call check_log,$(@D)/floorplan.log)

$(TOP_DIR)/stamps/global_place: FORCE | $(TOP_DIR)/floorplan.odb
	@$(STAMP) $@ $(TOP_DIR)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(TOP_STAGE_INPUTS) \
	  -- "$(TOP_ENV)" $(THREADS)

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/stamps/global_place
	$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/global_place.tcl > $(@D)/global_place.log 2>&1 \
	  || (tail -30 $(@D)/global_place.log; exit 1)

$(TOP_DIR)/stamps/place: FORCE | $(TOP_DIR)/global_place.odb
	@$(STAMP) $@ $(TOP_DIR)/global_place.odb flow/place.tcl tools/hooks/place_reports.tcl $(TOP_STAGE_INPUTS) \
	  tools/hooks/parasitics.tcl -- "$(TOP_ENV)" $(THREADS)

$(TOP_DIR)/place.odb: $(TOP_DIR)/stamps/place
	$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/place.tcl > $(@D)/place.log 2>&1 \
	  || (tail -30 $(@D)/place.log; exit 1)
	$(PYTHON) flow/cell_count.py $(@D)/place.def | tee $(@D)/place_cells.txt
	cat $(@D)/reports/place_summary.rpt

# the same check under the name that speaks of the step, not the tool
.PHONY: equivalence-partition
equivalence-partition: eqcheck-partition

# Clock tree, routing and final views of one level, the same stages at both
# $(call layout_stages,LEVEL_DIR,ENVIRONMENT,VIEWS_SDC,BLOCK_GDS_AND_LEF,SDC_FILES)
STAGE_SCRIPTS = flow/setup.tcl flow/parasitics.tcl tools/hooks/parasitics.tcl
CORNERS := slow typical fast

define layout_stages
$(1)/stamps/cts: FORCE | $(1)/place.odb
	@$$(STAMP) $$@ $(1)/place.odb flow/cts.tcl flow/port_skew.tcl $$(STAGE_SCRIPTS) $(5) -- "$(2)" $$(THREADS)

$(1)/cts.odb: $(1)/stamps/cts
	$(2) $$(LAYPNR) -threads $$(THREADS) -exit flow/cts.tcl > $(1)/cts.log 2>&1 \
	  || (tail -30 $(1)/cts.log; exit 1)
	cat $(1)/reports/cts_summary.rpt

$(1)/stamps/route: FORCE | $(1)/cts.odb
	@$$(STAMP) $$@ $(1)/cts.odb flow/route.tcl $$(STAGE_SCRIPTS) $(5) -- "$(2)" $$(THREADS)

$(1)/route.odb: $(1)/stamps/route
	$(2) $$(LAYPNR) -threads $$(THREADS) -exit flow/route.tcl > $(1)/route.log 2>&1 \
	  || (tail -30 $(1)/route.log; exit 1)
	cat $(1)/reports/global_route_summary.rpt

$(1)/stamps/eco: FORCE | $(1)/route.odb
	@$$(STAMP) $$@ $(1)/route.odb flow/eco.tcl $$(STAGE_SCRIPTS) $(5) tools/hooks/extraction_with_faults.tcl \
	  -- "$(2)" "$$(EXTRACTION_ENV)" $$(THREADS)

$(1)/eco.odb: $(1)/stamps/eco
	$(2) $$(EXTRACTION_ENV) $$(LAYPNR) -threads $$(THREADS) -exit flow/eco.tcl > $(1)/eco.log 2>&1 \
	  || (tail -30 $(1)/eco.log; exit 1)
	cat $(1)/reports/eco_before.rpt $(1)/reports/eco_summary.rpt

$(1)/stamps/final: FORCE | $(1)/eco.odb
	@$$(STAMP) $$@ $(1)/eco.odb flow/final.tcl flow/macro_vias.tcl $$(STAGE_SCRIPTS) $(5) tools/hooks/extraction_with_faults.tcl \
	  -- "$(2)" "$$(EXTRACTION_ENV)" $$(THREADS)

$(1)/final.odb: $(1)/stamps/final
	for corner in $$(CORNERS); do \
	  $(2) $$(EXTRACTION_ENV) CORNERS=$$$$corner CORNER=$$$$corner $$(LAYPNR) -threads $$(THREADS) -exit flow/final.tcl \
	    > $(1)/final_$$$$corner.log 2>&1 || { tail -30 $(1)/final_$$$$corner.log; exit 1; }; \
	  cat $(1)/reports/final_summary_$$$$corner.rpt; \
	done

$(1)/stamps/views: FORCE | $(1)/final.odb
	@$$(STAMP) $$@ $(1)/final.odb $(wildcard $(1)/final_*.spef) flow/abstract.tcl $(3) $$(STAGE_SCRIPTS) $(5) \
	  -- "$(2)" $$(THREADS)

$(1)/views/$(notdir $(1)).lef: $(1)/stamps/views
	for corner in $$(CORNERS); do \
	  $(2) CORNERS=$$$$corner CORNER=$$$$corner VIEWS_SDC=$$(CURDIR)/$(3) ABSTRACT_DB=$$(CURDIR)/$(1)/final.odb \
	    ABSTRACT_SPEF=$$(CURDIR)/$(1)/final_$$$$corner.spef ABSTRACT_DIR=$$(CURDIR)/$(1)/views \
	    $$(LAYPNR) -threads $$(THREADS) -exit flow/abstract.tcl > $(1)/views_$$$$corner.log 2>&1 \
	    || { tail -30 $(1)/views_$$$$corner.log; exit 1; }; \
	done

$(1)/stamps/gds: FORCE | $(1)/final.odb $(4)
	@$$(STAMP) $$@ $(1)/final.def flow/merge_gds.py $(4)

$(1)/final.gds: $(1)/stamps/gds
	$$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(1)/final.def --platform $$(PLATFORM_DIR) \
	  $(foreach block,$(4),$(if $(filter %.gds,$(block)),--block,--block-lef) $(block)) --out $$@ \
	  > $(1)/gds.log 2>&1 || (tail -30 $(1)/gds.log; exit 1)
	tail -2 $(1)/gds.log
endef

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Global route stops a level whose setup slack is below -ROUTE_SETUP_LIMIT ps or that ends with
# more than ROUTE_OVERFLOW_LIMIT gcell edges over capacity. Detailed routing stops after
# ROUTE_ITERATIONS rounds, with whatever violations are left.
# The start budget's path from the ingress pins into the ready registers read -87.9 ps at the
# partition's global route (admission-1), beyond what routing and the ECO stage recover, and the
# layout goes on so that its sign-off figures show the miss.
ROUTE_SETUP_LIMIT ?= 120
ROUTE_OVERFLOW_LIMIT ?= 0
ROUTE_ITERATIONS ?= 64
# EXTRACT_WITH_FAULTS=1 keeps the parasitics of a layout that still has router violations, so a
# first pass can be signed off however dirty; by default such a layout stops at extraction.
EXTRACT_WITH_FAULTS ?= 0
# Global route reads the partition's setup 35 to 60 ps worse than its extracted routes
# (partition-south-budget-1: -23.3 ps to +11.2 ps; with the ingress repair -47.6 ps to +13.6 ps).
ROUTE_LIMITS = ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) \
  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
# The top's global route ends a few gcell edges over, at the west strip, and the router clears
# them (top-route-5). With the repaired RTL it ended 347 edges over there, beside partition 0,
# where the placement's repair buffers of the long port nets stand among the port buffers, and
# the router is left to clear them (release-3).
TOP_ROUTE_OVERFLOW_LIMIT ?= 400
TOP_ROUTE_LIMITS = ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) ROUTE_OVERFLOW_LIMIT=$(TOP_ROUTE_OVERFLOW_LIMIT) \
  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
EXTRACTION_ENV = EXTRACTION_HOOK=$(if $(filter 1,$(EXTRACT_WITH_FAULTS)),$(CURDIR)/tools/hooks/extraction_with_faults.tcl)

# Repair after the tree loads the slow and fast corners together. The partition's tree is
# held to 40 ps, half of its 80 ps, because derates and routing added 30 to 40 ps in trials.
# Hold repair keeps 8 ps after the tree and on the global routes: 15 ps padded every output
# port with two buffers, which then missed setup by 10 to 20 ps (partition-final-3). The ECO
# stage repairs on the extracted wires and pads only ends that miss.
# The ready registers are clocked up to 30 ps after the mean arrival, within the 5% that sign-off
# allows on port registers, since their input path from the ingress budget missed by 12 ps
# (partition-final-2).
# The top's long wires to the partitions read up to 0.42 ns of slew at sign-off where the flow
# read under 0.32 (top-signoff-only-1), so the top's last repair keeps 25% in hand.
LAYOUT_MARGINS = HOLD_MARGIN=8 ROUTE_HOLD_MARGIN=8 ROUTE_SETUP_MARGIN=10 SLEW_MARGIN=20 \
  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=2 ECO_SPARE_SETUP=0
# Sign-off read the partition's south port paths 8 ps worse than the flow (partition-only-7), so
# the partition's ECO stage spares hold buffers on paths with less than 12 ps of setup.
# The hold repair left replay_request short at the fast corner (ingress-hold-1: -4.7 ps at
# sign-off), so the ECO stage then buffers a pin along each path left under 6 ps of hold whose
# setup slack is at least 10 ps, and keeps the buffer while 1 ps of setup is left there. The
# stage read those pins' setup 3 to 5 ps worse than the final extraction did, so a bound of
# 5 ps or 2 ps left more of them short (partition-left-hold-3, partition-left-hold-4).
# Three bank macros' clock pins, 16 to 57 um from the leaf they joined, left that branch's buffer
# 75 fF and 354 ps of slew at the leaves beside it (hold-inside-1), so each SRAM
# clock pin gets its own buffer there too.
PARTITION_LAYOUT_ENV = $(PARTITION_ENV) CORNERS='slow fast' CTS_MAX_SKEW=40 $(LAYOUT_MARGINS) ECO_SLEW_MARGIN=5 \
  ECO_SPARE_SETUP=12 ECO_SPARE_SHARED=1 ECO_LEFT_HOLD_MARGIN=6 ECO_LEFT_HOLD_SETUP=10 ECO_LEFT_HOLD_KEEP=1 ROUTE_KEEP_BUFFERS=1 \
  PORT_SKEW_REGISTERS='u_ingress.ingress_ready*' PORT_SKEW=30 CLOCK_SRAM_BUFFER=BUFx12_ASAP7_75t_L \
  $(ROUTE_LIMITS)
# A partition's registers sit 318 ps after its clock pin on the mean at the slow corner (release-7;
# 286 ps in partition-final-7), and the top aligns that mean with its own. The ECO stage read some
# of the top's input hold paths 9 ps better than the final extraction did (top-final-5), so the top
# keeps 10 ps of hold in hand there, and 25 ps on the JTAG inputs, where this two-corner session
# read 15 ps better than the fast corner alone (top-final-8). Sign-off read the inputs into
# partition 0 22 ps worse than the flow at SS, from a reference register 35 ps later and clock wires
# 14 ps slower in its own extraction (top-only-9: -13.6 ps behind a 31 ps hold buffer), so the top's
# ECO stage spares hold buffers on paths with less than 25 ps of setup. Each SRAM clock pin of the
# top gets its own buffer on the register tree (top-clock-3). The ECO stage's hold repair at the top
# put 149 buffers into the west port strip beside partitions 0 and 1, and its router then left 8,161
# violations there (make-signoff-6), so at the top it repairs only hold missed by more than 20 ps.
TOP_LAYOUT_ENV = $(TOP_ENV) CORNERS='slow fast' CTS_MAX_SKEW=40 $(LAYOUT_MARGINS) ECO_SLEW_MARGIN=25 \
  PARTITION_CLOCK_PINS='u_partition*/clk' PARTITION_LATENCY=318 ECO_RING_LEAD=15 ECO_HOLD_MARGIN=-20 \
  CLOCK_SRAM_BUFFER=BUFx12_ASAP7_75t_L \
  ECO_SLOW_PORTS='tms tdi' ECO_SLOW_PORT_HOLD=25 ECO_SPARE_SETUP=25 $(TOP_ROUTE_LIMITS)

$(eval $(call layout_stages,$(PARTITION_DIR),$(PARTITION_LAYOUT_ENV),$(PARTITION_VIEWS_SDC),,$(PARTITION_SDC_FILES)))
$(eval $(call layout_stages,$(TOP_DIR),$(TOP_LAYOUT_ENV),$(TOP_SDC),$(PARTITION_DIR)/final.gds $(PARTITION_VIEWS)/rpb_partition.lef,$(TOP_STAGE_INPUTS)))

.PHONY: cts-partition route-partition eco-partition eco-top final-partition views-partition gds-partition \
  cts-top route-top final-top views-top gds-top
cts-partition: $(PARTITION_DIR)/cts.odb
route-partition: $(PARTITION_DIR)/route.odb
eco-partition: $(PARTITION_DIR)/eco.odb
final-partition: $(PARTITION_DIR)/final.odb
views-partition: $(PARTITION_VIEWS)/rpb_partition.lef
gds-partition: $(PARTITION_DIR)/final.gds
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
final-top: $(TOP_DIR)/final.odb
views-top: $(TOP_DIR)/views/rpb_top.lef
gds-top: $(TOP_DIR)/final.gds

# supply bumps of the top, as the drop analysis's feed points
TOP_BUMPS = signoff/rpb_top_bumps.toml
bumps-top: $(TOP_BUMPS)

$(TOP_BUMPS): $(TOP_DIR)/final.odb flow/bumps.tcl
	BUMP_DB=$(CURDIR)/$(TOP_DIR)/final.odb BUMP_TOML=$(CURDIR)/$@ $(LAYPNR) -exit flow/bumps.tcl \
	  > $(TOP_DIR)/bumps.log 2>&1 || (tail -30 $(TOP_DIR)/bumps.log; exit 1)
	grep "feed points" $(TOP_DIR)/bumps.log

# hand-off views of both levels
HANDOFF_DIR = $(BUILD)/handoff
.PHONY: handoff bumps-top signoff

HANDOFF_MODES := func shift capture mbist

# Each mode's SDC is written by laypnr from the mode file under constraints/, read on the final
# database with the slow corner's parasitics, so the reference registers of the port budgets are
# fixed pins and the file stands alone.
# $(call handoff_views,LEVEL_DIR,LEVEL,ENVIRONMENT)
define handoff_views
	rm -rf $(HANDOFF_DIR)/$(2) && mkdir -p $(HANDOFF_DIR)/$(2)
	cp $(1)/final.gds $(HANDOFF_DIR)/$(2)/$(2).gds
	cp $(1)/views/$(2).lef $(HANDOFF_DIR)/$(2)/$(2).lef
	cp $(1)/final.v $(HANDOFF_DIR)/$(2)/$(2).v
	cp $(1)/final.sdc $(HANDOFF_DIR)/$(2)/$(2).sdc
	cp $(1)/scan_chains.json $(HANDOFF_DIR)/$(2)/$(2)_scan_chains.json
	for corner in $(CORNERS); do \
	  cp $(1)/views/$(2)_$$corner.lib $(HANDOFF_DIR)/$(2)/$(2)_$$corner.lib && \
	  cp $(1)/final_$$corner.spef $(HANDOFF_DIR)/$(2)/$(2)_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(3) CORNER=slow MODE_DB=$(1)/final.odb MODE_SPEF=$(1)/final_slow.spef MODE_SDC=constraints/$(2)_$$mode.sdc \
	    MODE_OUT=$(HANDOFF_DIR)/$(2)/$(2)_$$mode.sdc $(LAYPNR) -threads $(THREADS) -exit scripts/write_mode_sdc.tcl \
	    > $(HANDOFF_DIR)/$(2)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(2)/sdc_$$mode.log; exit 1; }; \
	done
	rm -f $(HANDOFF_DIR)/$(2)/sdc_*.log
endef

handoff: gds-partition views-partition gds-top views-top scan-chains-partition scan-chains-top
	$(call handoff_views,$(PARTITION_DIR),rpb_partition,$(LAYOUT_ENV))
	$(call handoff_views,$(TOP_DIR),rpb_top,$(LAYOUT_ENV) PARTITION_ABSTRACT=$(CURDIR)/$(PARTITION_VIEWS))
	ls -l $(HANDOFF_DIR)/*

# Every level is built to GDS and signed off whole. The partition's run goes beside the top's
# layout, which needs only its views, and the top's run follows it, since it reads the
# partition's report. Each run keeps its exit status, so every step runs even when one before
# it failed, and any failure fails the target (make -j 2 signoff runs the two side by side).
SIGNOFF ?= signoff
SIGNOFF_VARS = -D build=$(BUILD)
SIGNOFF_TOP_VARS = $(SIGNOFF_VARS) -D partition_views=$(PARTITION_VIEWS)
SIGNOFF_JOBS ?= 6
# SIGNOFF_FLAGS=--release applies the release bars to both whole runs
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = $(BUILD)/signoff/status
.PHONY: signoff-partition signoff-top

signoff-partition: gds-partition views-partition
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/rpb_partition.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rpb_partition \
	  > $(BUILD)/signoff_rpb_partition.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/rpb_partition
	tail -3 $(BUILD)/signoff_rpb_partition.log

signoff-top: gds-top $(TOP_BUMPS) signoff-partition
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/rpb_top.toml $(SIGNOFF_TOP_VARS) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rpb_top \
	  > $(BUILD)/signoff_rpb_top.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/rpb_top
	tail -3 $(BUILD)/signoff_rpb_top.log

signoff: signoff-partition signoff-top
	status=0; \
	$(MAKE) BUILD=$(BUILD) THREADS=$(THREADS) checks || status=1; \
	$(MAKE) BUILD=$(BUILD) THREADS=$(THREADS) netlist-sims || status=1; \
	for level in rpb_partition rpb_top; do \
	  grep -h "^SIGNOFF" $(BUILD)/signoff_$$level.log || status=1; \
	  test "$$(cat $(SIGNOFF_STATUS)/$$level)" = 0 || status=1; \
	done; \
	exit $$status
