# Global route, repair on its wires, detailed route and fill

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OUT_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# Overflowing gcell edges, as the congestion report lists them. The router writes no report
# when nothing overflows, so an old one is deleted before each route.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# global route
file delete $reports/route_congestion.rpt
# A route with more overflowing gcell edges than ROUTE_OVERFLOW_LIMIT stops here, before the
# long detailed route.
global_route -guide_file $::env(OUT_DIR)/route.guide -congestion_report_file $reports/route_congestion.rpt \
  -congestion_iterations 100 -allow_congestion -verbose
set overflow [overflow_count $reports/route_congestion.rpt]
puts "global route: $overflow gcell edges over capacity"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route ends with $overflow gcell edges over capacity"
}

# repair on global routes, both corners
# The constraints are read again on the routed estimates, so that the port budgets count from
# the register nearest the mean arrival on these wires, not on the placement's.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_summary.rpt
report_tns >> $reports/global_route_summary.rpt
report_worst_slack -min >> $reports/global_route_summary.rpt
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10 -max_wire_length $::env(MAX_WIRE_LENGTH)
# Where ROUTE_KEEP_BUFFERS is set, setup repair here keeps the buffers that split long wires.
# Judged on these estimates it took them out of 265 nets of the partition, one of which, a
# 230 um SRAM data wire, then read 411 ps of slew and -7.6 ps on the extracted wires
# (partition-final-11), and putting them back after the repair left -70 ps
# (partition-route-12). The top keeps the removal.
if {[info exists ::env(ROUTE_KEEP_BUFFERS)] && $::env(ROUTE_KEEP_BUFFERS)} {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement

# Hold buffers crowd the ingress column, where an incremental update overflowed, so the
# whole design is routed again instead.
file delete $reports/route_congestion.rpt
global_route -guide_file $::env(OUT_DIR)/route.guide -congestion_report_file $reports/route_congestion.rpt \
  -congestion_iterations 100 -allow_congestion
set overflow [overflow_count $reports/route_congestion.rpt]
puts "global route after repair: $overflow gcell edges over capacity"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route after repair ends with $overflow gcell edges over capacity"
}

estimate_parasitics -global_routing
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/global_route_hold.rpt
report_worst_slack -max >> $reports/global_route_summary.rpt
report_tns >> $reports/global_route_summary.rpt
report_worst_slack -min >> $reports/global_route_summary.rpt
report_design_area >> $reports/global_route_summary.rpt
write_db $::env(OUT_DIR)/global_route.odb

# Detailed routing takes most of the run, so it starts only on a setup miss within the limit.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$::env(ROUTE_SETUP_LIMIT)} {
  error "setup slack $setup_slack at global route is below -$::env(ROUTE_SETUP_LIMIT): not routed"
}

# antennas
# The kit's LEF has no antenna rules and the kit no diode cell, so the check stands in for repair.
check_antennas -report_file $reports/antenna_global_route.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
puts "detailed route: $violations violations"
set file [open $reports/route_summary.rpt w]
puts $file "global route overflow $overflow gcell edges"
puts $file "detailed route violations $violations"
close $file
check_antennas -report_file $reports/antenna.rpt
write_db $::env(OUT_DIR)/detailed_route.odb

# fill
# Each threshold voltage needs fillers of its own implant beside its cells.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L \
  DECAP*_ASAP7_75t_SL DECAP*_ASAP7_75t_R}
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.rpt

write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/route.def
