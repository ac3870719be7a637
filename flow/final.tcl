# Extraction and sign-off reports of the routed level, one corner a session

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OUT_DIR)/eco.odb
source $::env(FLOW_DIR)/macro_vias.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# The database is written before extraction, which drops the router's patches.
if {$corner eq "slow"} {
  write_db $::env(OUT_DIR)/final.odb
  write_def $::env(OUT_DIR)/final.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(OUT_DIR)/final.v
  write_sdc $::env(OUT_DIR)/final.sdc
}

# ASAP7 has one set of extraction rules, so each corner differs in its cells alone.
# A first pass with router violations left may keep its parasitics through the hook.
if {[info exists ::env(EXTRACTION_HOOK)] && $::env(EXTRACTION_HOOK) ne ""} {
  source $::env(EXTRACTION_HOOK)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $::env(OUT_DIR)/final_$corner.spef
read_spef $::env(OUT_DIR)/final_$corner.spef
# port budgets from the register at the mean arrival on the extracted wires, as in the ECO stage
read_sdc $::env(SDC)
read_spef $::env(OUT_DIR)/final_$corner.spef

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/final_setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/final_hold_$corner.rpt
set summary $reports/final_summary_$corner.rpt
report_worst_slack -max > $summary
report_tns >> $summary
report_worst_slack -min >> $summary
report_clock_skew >> $summary
report_clock_skew -hold >> $summary
report_clock_latency >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$corner.rpt
