# Global route of the placed level, for its congestion map

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OUT_DIR)/place.odb
source $::env(FLOW_DIR)/parasitics.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(OUT_DIR)/reports

global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt \
  -guide_file $::env(OUT_DIR)/route.guide

# usage and capacity of every gcell, for the map
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set out [open $reports/congestion.csv w]
puts $out "layer,x,y,capacity,usage"
foreach layer [[$block getTech] getLayers] {
  if {[$layer getRoutingLevel] < 1} { continue }
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      if {$capacity == 0} { continue }
      puts $out "[$layer getName],[lindex $xs $i],[lindex $ys $j],$capacity,[$grid getUsage $layer $i $j]"
    }
  }
}
close $out
