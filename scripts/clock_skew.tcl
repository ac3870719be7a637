# Skew of clk inside each partition and across the whole hierarchy, for one corner (CORNER)

set session "clk skew $::env(CORNER)"
source [file join [file dirname [info script]] flat_design.tcl]

set partition_limit_ps 80.0
set hierarchy_limit_ps 100.0
# A net that reaches this many clock pins without a buffer means there is no tree yet.
set leaf_limit 100

# tree present
set fanout [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
set widest [lindex [lsort -stride 2 -index 1 -integer -decreasing $fanout] 1]
if {$widest ne "" && $widest > $leaf_limit} {
  puts "FAIL $session: no clock tree, one net reaches $widest clock pins"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/rpb_top_func.sdc

# sinks of the tree
# Lockup latches and falling-edge registers take the other edge, so only rising-edge flops
# and the SRAM clock pins count here.
set sinks [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  set pin [get_pins [get_full_name $macro]/clk]
  dict set sinks [get_full_name $pin] $pin
}
set sinks [dict values $sinks]
if {![llength $sinks]} {
  puts "FAIL $session: no register is clocked by clk"
  exit 1
}

# arrival of each sink, midway between early and late
set arrivals [dict create]
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    puts "FAIL $session: no clk arrival at [get_full_name $pin]"
    exit 1
  }
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_partition\d+)/} $name -> block] ? $block : "top"}]
  dict lappend arrivals $group [expr {($late + $early) / 2.0}]
  dict lappend arrivals hierarchy [expr {($late + $early) / 2.0}]
}

set failed 0
foreach group [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  if {$group eq "hierarchy"} {
    set limit $hierarchy_limit_ps
  } elseif {$group eq "top"} {
    set limit ""
  } else {
    set limit $partition_limit_ps
  }
  set line [format "%-13s %-5s clk skew %6.1f ps over %6d sinks, latency %6.1f to %6.1f ps" \
    $group $corner $skew [llength $times] $low $high]
  if {$limit eq ""} {
    puts "INFO $line, no limit of its own"
  } elseif {$skew > $limit} {
    puts "FAIL $line, limit $limit ps"
    set failed 1
  } else {
    puts "PASS $line, limit $limit ps"
  }
}
exit $failed
