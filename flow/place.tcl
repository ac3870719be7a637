# Repair, detailed placement and timing at the placement stage

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OUT_DIR)/global_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# a buffer at every switching port, then electrical repair
# A write word ran 76 fF of wire into a far bank with a 560 ps slew (partition-final-3), which
# the macro's view does not limit, so the partition's wires are cut at 100 um. The top's long
# wires run over the partitions, where no buffer can stand.
# The soft blockages over the top's port strips have kept the logic out during global placement.
# Left in place they push each port buffer to the strip's ends (25 um off its port on ingress0,
# with 4,052 router shorts and 0.43 ns of slew there), so they go before the buffers come.
set soft_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr soft_blockages
  }
}
puts "place: $soft_blockages soft blockages removed"
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement

# setup repair, ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
if {[info exists ::env(PLACE_REPORT_HOOK)]} {
  source $::env(PLACE_REPORT_HOOK)
}
check_setup -verbose > $reports/place_check_setup.rpt

# every supply pin on its net and joined to the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

write_db $::env(OUT_DIR)/place.odb
write_def $::env(OUT_DIR)/place.def
write_verilog $::env(OUT_DIR)/place.v
