# Clock tree, then setup and hold repair at the slow and fast corners together

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OUT_DIR)/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(OUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, and hold repair would then pad every SRAM input. We take their clock pins off
# before the tree is built and hang each on the register tree after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} { continue }
  set pin [$inst findITerm clk]
  lappend sram_pins $pin [[$pin getNet] getName]
  $pin disconnect
}

# tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew $::env(CTS_MAX_SKEW)

# the net that feeds a net through buffers alone, or the net itself
proc buffered_from {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return $net
  }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    return $net
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      return [buffered_from [$input getNet]]
    }
  }
  return $net
}

# register leaves, each with its driver's place, by the net that they come from
# A hardened partition's timing view makes its clock pin a register's too, but the tree reaches
# that pin early by the partition's own latency, so it is no leaf for an SRAM (release-7: three
# of the top's SRAMs hung on partition 0's branch came 250 ps before the top's registers).
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {[[$inst getMaster] getType] eq "BLOCK"} { continue }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
  set feed ""
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed [[$input getNet] getName]
    }
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list [[buffered_from $net] getName] $x $y $feed]
}

# Each SRAM goes on the net that feeds the nearest leaf buffer of its own clock. Its clock pin
# and the extra wire then make up for the leaf buffer that the registers see, and the SRAM is
# clocked within a few ps of them rather than some 40 ps after.
foreach {pin root} $sram_pins {
  set box [$pin getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set best ""
  set best_distance 0
  dict for {leaf where} $leaves {
    lassign $where source x y feed
    if {$source ne $root || $feed eq ""} { continue }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for [[$pin getInst] getName]"
  }
  $pin connect [$block findNet $best]
  puts "[[$pin getInst] getName]/clk on $best, leaf buffer [expr {$best_distance / 1000.0}] um away"
}

# The top's SRAMs stand side by side, so several land on one net, and each clock pin loads 25 fF:
# six of them gave that net 150 fF and 260 ps of slew, and put the 127 ps spread into the top's
# own registers behind it. Where CLOCK_SRAM_BUFFER is set, each SRAM clock pin therefore gets a
# buffer of its own on that net.
# The buffer stands 4 um out from the macro's edge. At the edge the rows' rails meet an M5 strap
# that has no via to M6 over the macro's halo, and a BUFx12 there gave the partition's worst IR
# drop (0.68%, release-4).
if {[info exists ::env(CLOCK_SRAM_BUFFER)]} {
  set index 0
  foreach {pin root} $sram_pins {
    set box [$pin getBBox]
    set macro_box [[$pin getInst] getBBox]
    set outward [expr {[$box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 4.0 : -4.0}]
    insert_buffer -buffer_cell $::env(CLOCK_SRAM_BUFFER) -load_pins [list [[$pin getInst] getName]/clk] \
      -location [list [expr {[$box xMin] / 1000.0 + $outward}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name clock_sram_$index -net_name clock_sram_net_$index
    incr index
  }
}

# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/port_skew.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt

# repair, both corners
# Extraction after detailed routing raised slews by up to 40% over these estimates
# (partition-final-2), so the repair keeps a margin.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10 -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt

# timing by corner
estimate_parasitics -placement
foreach corner_name $corners {
  report_checks -corner $corner_name -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/cts_setup_$corner_name.rpt
  report_checks -corner $corner_name -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $reports/cts_hold_$corner_name.rpt
}
report_worst_slack -max > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
report_clock_skew >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db $::env(OUT_DIR)/cts.odb
write_def $::env(OUT_DIR)/cts.def
write_verilog $::env(OUT_DIR)/cts.v
