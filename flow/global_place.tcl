# Global placement, timing driven, with the checks that stop a landing

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OUT_DIR)/floorplan.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(OUT_DIR)/reports
file mkdir $reports

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed 1

# scan chains by placement
source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max > $reports/global_place_summary.rpt
report_tns >> $reports/global_place_summary.rpt

write_db $::env(OUT_DIR)/global_place.odb
write_def $::env(OUT_DIR)/global_place.def
write_verilog $::env(OUT_DIR)/global_place.v

# unconstrained endpoints
# The scan outputs are tied low, or come from a partition's tied outputs, until the chains are stitched.
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set unconstrained {}
set report [open $reports/unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^  (\S+)$} $line -> endpoint] && ![string match scan_out* $endpoint]} {
    lappend unconstrained $endpoint
  }
}
close $report
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# macros inside the core, memories on the site grid, none overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[string match fakeram* [[$inst getMaster] getName]] \
      && (([$box xMin] - [$core xMin]) % 54 != 0 || ([$box yMin] - [$core yMin]) % 270 != 0)} {
    error "macro $name is off the site grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
