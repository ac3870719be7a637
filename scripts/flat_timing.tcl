# Setup and hold of rpb_top with the partitions flat inside it, for one mode (MODE) and corner (CORNER)

set mode $::env(MODE)
set session "$mode $::env(CORNER)"
source [file join [file dirname [info script]] flat_design.tcl]

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# The SDC propagates the clocks only once it is told that the tree is built.
set ::clock_tree_built [expr {$::env(IDEAL_CLOCKS) ne "1"}]
read_sdc $::env(SDC_DIR)/rpb_top_$mode.sdc

# slack in ns, from sta's seconds
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_${mode}_$corner.rpt

# An empty timing graph reports an infinite slack, which must not pass.
set faults {}
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  lappend faults "no timed path"
}
if {$setup_wns < 0} {
  lappend faults "setup"
}
if {$hold_wns < 0} {
  lappend faults "hold"
}

set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set line [format "%-8s %-5s setup WNS %8.3f ns TNS %9.3f ns, hold WNS %8.3f ns TNS %9.3f ns (%s)" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $clocks]
if {[llength $faults]} {
  puts "FAIL $line: [join $faults {, }]"
  exit 1
}
puts "PASS $line"
