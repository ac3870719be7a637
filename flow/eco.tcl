# Repair on the routed level with its extracted wires, then incremental routing of what changed

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OUT_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(OUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# extracted wires
# ASAP7 has one set of extraction rules, so one extraction serves every corner. A routed level
# with router violations left is extracted by the hook, if one is given, so that the stage's own
# reroute can clear them.
if {[info exists ::env(EXTRACTION_HOOK)] && $::env(EXTRACTION_HOOK) ne ""} {
  source $::env(EXTRACTION_HOOK)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $::env(OUT_DIR)/eco_before.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $::env(OUT_DIR)/eco_before.spef
}
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read. Read before extraction, they took a register that the extracted wires
# put 10 ps early, and the flow read the south port paths 8 ps better than sign-off
# (partition-only-8). So they are read again on the extracted wires, and the wires after them.
read_sdc $::env(SDC)
foreach corner_name $corners {
  read_spef -corner $corner_name $::env(OUT_DIR)/eco_before.spef
}
set before $reports/eco_before.rpt
report_worst_slack -max > $before
report_tns >> $before
report_worst_slack -min >> $before
report_check_types -max_slew -max_capacitance -violators >> $before

# cells as routed
# Each cell's master, place and nets are kept, so that only the nets of cells that the repair
# adds, removes, resizes or moves lose their wires.
set routed [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

remove_fillers
global_route -start_incremental

# partition clock pins
# The top's registers gain more latency from their routed clock wires than the partitions' clock
# pins do, so after routing the partitions' mean register arrival comes before the top's again,
# by up to 80 ps (top-final-4), so each pin is delayed by buffers to what its extracted arrival
# lacks at the slow corner. The top's clock wires count alike at both corners, while the
# partitions' trees are cells, so the pins come out right at the slow corner and late at the
# fast one: rounding up to whole 25 ps buffers left 11 ps of hold missing into partition 3
# (top-final-6).
# Each pin gets buffers one at a time while it lies over 5 ps short of the target, and the
# size of each new buffer is the one that brings the pin nearest to the target, so that what
# is left under a whole buffer is made up too: partition 3's pin lay 12 ps short, got none, and
# its inputs missed by 3 ps (top-final-8), and one BUFx2 can add 50 ps before a partition's pin.
set partition_buffers 0
proc delay_pin_to {pin target {arrival_property arrival_max_rise}} {
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L}
  set before [get_property $pin $arrival_property]
  set added {}
  while {[llength $added] < 6} {
    set arrival [get_property $pin $arrival_property]
    set short [expr {$target - $arrival}]
    if {$short <= 5.0} { break }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_full_name $pin]] \
      -buffer_name eco_partition_skew_$::partition_buffers -net_name eco_partition_skew_net_$::partition_buffers
    incr ::partition_buffers
    # the buffer's name may come back with a number appended, so it is found as the pin's driver
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction==output"]]
    if {[llength $buffer] != 1} {
      error "eco: no single buffer drives [get_full_name $pin]"
    }
    # A pin put past its target takes that much hold from every input of the partition, while
    # one left short loses only setup on them: padding partition 3 from 16 ps short to 10 ps
    # late left 352 of its inputs up to 22 ps short of hold, and the 433 hold buffers then
    # failed to route in the west strip (top-final-13). No size may end over 5 ps late.
    set best ""
    foreach size $sizes {
      replace_cell $buffer [get_lib_cells */$size]
      set late [expr {[get_property $pin $arrival_property] - $target}]
      if {$late > 5.0} {
        continue
      }
      set gap [expr {abs($late)}]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $size $gap]
      }
    }
    if {$best eq "" || [lindex $best 1] >= $short} {
      remove_buffers $buffer
      break
    }
    replace_cell $buffer [get_lib_cells */[lindex $best 0]]
    lappend added [lindex $best 0]
  }
  puts [format "eco: %s from %.1f to %.1f ps, target %.1f ps, buffers: %s" [get_full_name $pin] \
    $before [get_property $pin $arrival_property] $target [expr {[llength $added] ? $added : "none"}]]
}

if {[info exists ::env(PARTITION_CLOCK_PINS)] && $::env(PARTITION_CLOCK_PINS) ne ""} {
  set reference [lindex [at_mean_arrival clk] end]
  set target [expr {[get_property $reference arrival_max_rise] - $::env(PARTITION_LATENCY)}]
  foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
    delay_pin_to $pin $target
  }

  # A partition is signed off with ring_clk and clk at its pins together, and in shift mode,
  # where both run in phase, its ring-to-core configuration crossing keeps only a few ps of
  # hold. The top's ring_clk tree reached partition 3's pin 22 ps before clk at the fast corner
  # (checks-6: -16.9 ps of hold) and 10 ps before at the slow one, so each partition's ring_clk
  # pin is delayed to its clk pin by their early arrivals, which are the fast corner's, plus
  # ECO_RING_LEAD ps. Its core-to-ring paths start over 100 ps later inside the partition. With
  # 5 ps, flat timing read -3.7 ps of hold in shift mode into partition 3's configuration_request
  # (checks-14).
  foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
    set ring_pin [get_pins -quiet [file dirname [get_full_name $pin]]/ring_clk]
    if {$ring_pin eq ""} { continue }
    delay_pin_to $ring_pin [expr {[get_property $pin arrival_min_rise] + $::env(ECO_RING_LEAD)}] arrival_min_rise
  }
}

# port registers' useful skew
# The tree stage delayed the registers of PORT_SKEW_REGISTERS by whole buffers on placement
# estimates. On the extracted wires the ingress ready registers sat 17 ps after the mean clock
# arrival, and their paths from the ingress ports missed by 4.8 ps (partition-final-13), with
# 13 ps left under the PORT_SKEW bound and less than a buffer's delay. So the buffer that
# drives each one's clock pin takes the size and threshold voltage that bring the pin nearest
# to 5 ps inside the bound without passing it.
if {[info exists ::env(PORT_SKEW_REGISTERS)] && $::env(PORT_SKEW_REGISTERS) ne ""} {
  set mean [get_property [lindex [at_mean_arrival clk] end] arrival_max_rise]
  set limit [expr {$mean + $::env(PORT_SKEW) - 5.0}]
  set skew_sizes {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f} {
    foreach flavour {SL L R} {
      lappend skew_sizes ${size}_ASAP7_75t_$flavour
    }
  }
  foreach pattern $::env(PORT_SKEW_REGISTERS) {
    foreach cell [get_cells $pattern] {
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
      set before [get_property $clock_pin arrival_max_rise]
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
        -filter "direction==output"]]
      if {[llength $buffer] != 1 || ![string match port_skew_* [get_full_name $buffer]]} {
        continue
      }
      set best [list [get_property [get_lib_cells -of_objects $buffer] name] $before]
      foreach size $skew_sizes {
        replace_cell $buffer [get_lib_cells */$size]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival <= $limit && $arrival > [lindex $best 1]} {
          set best [list $size $arrival]
        }
      }
      replace_cell $buffer [get_lib_cells */[lindex $best 0]]
      puts [format "eco: %s from %.1f to %.1f ps, mean %.1f ps, %s" [get_full_name $clock_pin] \
        $before [get_property $clock_pin arrival_max_rise] $mean [lindex $best 0]]
    }
  }
}

# port buffers
# Logic that repair rebuilt can take an input port's net directly, where sign-off wants a
# buffer between every switching port and its logic, so such loads get a buffer of their own.
# An inverter counts as logic here. Each port's net is then held and the repair below removes no
# buffer, so that it moves no logic back onto the port (partition-final-6 still had 18 such ports
# after the repair). A BUFx2 that drove seven loads missed by 10 ps (partition-final-7), so ports
# with more than two loads get a BUFx6f. Cells that the flow must not touch keep their port.
set port_buffers 0
set held_port_nets 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction==input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [get_full_name $port] in $clock_ports} { continue }
  set logic {}
  set untouchable 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} {
      set untouchable 1
      continue
    }
    if {[string match BUF* [get_property $cell ref_name]]} { continue }
    lappend logic [get_full_name $pin]
  }
  if {[llength $logic] > 0} {
    set port_buffer BUFx2_ASAP7_75t_L
    if {[llength $logic] > 2} {
      set port_buffer BUFx6f_ASAP7_75t_L
    }
    insert_buffer -buffer_cell $port_buffer -load_pins $logic \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
    incr port_buffers
  }
  if {!$untouchable} {
    set_dont_touch [get_nets -quiet -of_objects $port]
    incr held_port_nets
  }
}
puts "eco: $port_buffers input ports buffered again, $held_port_nets port nets held"

# output port buffers
# The scan chains end on lockup latches that drive their scan_out ports with no buffer. Sign-off
# asks for a buffer at each switching port (partition-only-7), and the top's wires from those
# pins read up to 0.45 ns of slew (signoff-top-1), so each output port that no buffer drives
# gets a BUFx4 at the port.
set output_buffers 0
foreach port [get_ports -filter "direction==output"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} { continue }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { continue }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[string match BUF* $master] || [string match TIE* $master]
      || [[$block findNet [get_full_name $net]] isDoNotTouch]} {
    continue
  }
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  # a lockup latch is held, and the buffer goes in after it all the same
  set held [[$block findInst [get_full_name $cell]] isDoNotTouch]
  if {$held} {
    unset_dont_touch $cell
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name $net] -location [list $x $y] \
    -buffer_name output_buffer_$output_buffers -net_name output_buffer_net_$output_buffers
  if {$held} {
    set_dont_touch $cell
  }
  incr output_buffers
}
puts "eco: $output_buffers output ports buffered"

# spare hold buffers
# An input port's capture register can sit early on the tree at the slow corner and late at the
# fast one, so the hold buffers that the fast corner asked for after the tree cost the slow setup
# more than it has (partition-final-7: -10 ps on purge_sequence, 17 ps of hold left). Setup repair
# does not take hold buffers out, so on each end whose setup slack is below ECO_SPARE_SETUP we
# remove hold buffers of its last buffer chain, the fastest first, while its fast hold slack
# stays above the margin with room for their delay. In a partition, sign-off takes the port
# budgets from another register than this two-corner session does, and read the south port
# paths 8 ps worse (partition-only-7: -5.6 ps where the flow read +2.2 ps), so there the bound
# lies above zero.
proc hold_buffer_delay {name} {
  set delay 0
  foreach edge {rise fall} {
    set input [get_property [get_pins $name/A] arrival_min_$edge]
    set output [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {max($delay, $output - $input)}]
  }
  return $delay
}

# With ECO_SPARE_SHARED, a hold buffer anywhere along the path goes too, also one that drives
# several loads. The ingress pins' hold buffers went in after the tree on nets that fan out to
# both short and long paths (release-6: one 52 ps buffer ahead of accept[7], -15.5 ps into
# next_last[7]), so the hold repair below puts back only what the short branches need, at loads
# with setup to spare.
set shared_spares [expr {[info exists ::env(ECO_SPARE_SHARED)] && $::env(ECO_SPARE_SHARED)}]
set spared 0
set spare_below $::env(ECO_SPARE_SETUP)
# Removing a shared buffer changes the paths of other ends, so each end's path is found again
# when its turn comes.
set spare_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $spare_below] {
  set endpoint [get_property $end endpoint]
  lappend spare_ends [get_full_name $endpoint]
}
foreach end_name $spare_ends {
  # an output port's name has no hierarchy separator
  if {[string first / $end_name] < 0} {
    set endpoint [get_ports $end_name]
  } else {
    set endpoint [get_pins $end_name]
  }
  set end [find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $end] != 1 || [get_property $end slack] >= $spare_below} { continue }
  set chain {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
      set chain {}
      continue
    }
    set buffer [string match BUF* [get_property $cell ref_name]]
    set single [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] == 1}]
    if {$buffer && ($single || $shared_spares) && [string match hold* [get_full_name $cell]]} {
      lappend chain [get_full_name $cell]
    } elseif {!$shared_spares} {
      set chain {}
    }
  }
  set candidates {}
  foreach name $chain {
    lappend candidates [list $name [hold_buffer_delay $name]]
  }
  set hold_slack [get_property $endpoint slack_min]
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate name delay
    if {[get_property $endpoint slack_max] >= $spare_below || [llength [get_cells -quiet $name]] != 1} { break }
    if {$hold_slack - 1.1 * $delay < $::env(ECO_HOLD_MARGIN)} { break }
    remove_buffers [get_cells $name]
    set hold_slack [get_property $endpoint slack_min]
    incr spared
  }
}
puts "eco: $spared hold buffers taken out of setup paths under $spare_below ps"

# repair
# Unchanged cells are locked while the new and resized ones are legalized. Routed wires are not
# cut for length here: buffers legalized among locked cells landed far off and lost 90 ps.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5

# wide wires from partition pins
# A net that a partition's pin drives has no driver that repair could size, and routed wires
# are not cut here. Scan hops from partition 2's south edge to the south region run 315 um
# straight over two partitions, where no row can take a repeater (one put halfway was
# legalized 114 um off into the east strip), and sign-off read 0.40 ns of slew at the end of
# one against 0.32 (top-only-17). Such a net whose slowest load lies within ECO_SLEW_MARGIN of
# the library's 320 ps is routed again at twice the width and spacing, which halves its wire
# resistance.
set wide_slew [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set wide_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set worst 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst < $wide_slew} { continue }
    lappend wide_nets [$net getName]
    puts [format "eco: wide wires on %s, slew %.1f ps" [$net getName] $worst]
  }
}
if {[llength $wide_nets]} {
  create_ndr -name eco_wide -width *2 -spacing *2
  foreach net_name $wide_nets {
    assign_ndr -ndr eco_wide -net $net_name
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_remap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

# hold left by the repair
# The hold repair passes over an end when a buffer at the end would cost one of its other
# inputs its setup, and leaves the end short (ingress-hold-1: -4.7 ps at sign-off from
# replay_port into replay_request, whose clock comes about 16 ps after the mean at FF and 40 ps
# before it at SS). Such an end can still have a pin along its short path with setup to spare.
# For each path left under ECO_LEFT_HOLD_MARGIN ps of hold, a buffer goes in at the load pin
# along the path whose setup slack is largest, if that is at least ECO_LEFT_HOLD_SETUP ps; it
# stays only while the buffer's output keeps ECO_LEFT_HOLD_KEEP ps of setup, in SLVT where the
# LVT buffer is too slow at the slow corner; otherwise it is taken out again and the pin is not
# tried again.
set left_hold_buffers 0
set left_hold_tried [dict create]
if {[info exists ::env(ECO_LEFT_HOLD_MARGIN)]} {
  set margin $::env(ECO_LEFT_HOLD_MARGIN)
  set setup_floor $::env(ECO_LEFT_HOLD_SETUP)
  set keep $::env(ECO_LEFT_HOLD_KEEP)
  set left_hold_removed 0
  for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set start [get_full_name [get_property $path startpoint]]
      set best {}
      set best_slack $setup_floor
      set after_start 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {!$after_start} {
          set after_start [expr {$name eq $start}]
          continue
        }
        if {[dict exists $left_hold_tried $name] || [get_property $pin direction] ne "input"
            || [catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} { continue }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || [$net isDoNotTouch]} { continue }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack >= $best_slack} {
          set best $name
          set best_slack $slack
        }
      }
      if {$best eq ""} { continue }
      dict set left_hold_tried $best 1
      if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $best] \
            -buffer_name eco_left_hold_$left_hold_buffers -net_name eco_left_hold_net_$left_hold_buffers}]} {
        continue
      }
      incr left_hold_buffers
      # the new buffer drives the load pin
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $best]] -filter "direction==output"]
      set buffer [get_cells -of_objects $driver]
      set after [get_property $driver slack_max]
      if {$after ne "" && $after < $keep} {
        # the same buffer in SLVT delays about half as much at each corner
        replace_cell $buffer [get_lib_cells */BUFx2_ASAP7_75t_SL]
        set after [get_property $driver slack_max]
      }
      puts [format "eco: left hold %s on %s, hold %.1f ps, setup %.1f ps, with %s %.1f ps" \
        [get_full_name [get_property $path endpoint]] $best [get_property $path slack] $best_slack \
        [get_property [get_lib_cells -of_objects $buffer] name] $after]
      if {$after ne "" && $after < $keep} {
        remove_buffers $buffer
        incr left_hold_removed
        continue
      }
      incr added
    }
    if {!$added} { break }
  }
  puts "eco: $left_hold_removed of them taken out again for setup"
  set left_hold_buffers [expr {$left_hold_buffers - $left_hold_removed}]
}
puts "eco: $left_hold_buffers hold buffers where the repair left hold short"

# hold on the JTAG ports
# This session times both corners at once and takes the port budgets from another register
# than sign-off does at the fast corner alone. On tck, whose tree spreads over 40 ps, that read
# the hold from tms into the TAP's state 15 ps better than the fast corner alone (top-final-8:
# -5.4 ps). Those ports (ECO_SLOW_PORTS) have nanoseconds of setup, so their capture pins get
# buffers until ECO_SLOW_PORT_HOLD ps of hold are left.
set slow_port_buffers 0
if {[info exists ::env(ECO_SLOW_PORTS)] && $::env(ECO_SLOW_PORTS) ne ""} {
  set margin $::env(ECO_SLOW_PORT_HOLD)
  foreach port [get_ports $::env(ECO_SLOW_PORTS)] {
    for {set round 0} {$round < 4} {incr round} {
      set ends [find_timing_paths -from $port -path_delay min -group_path_count 50 -endpoint_path_count 1 \
        -slack_max $margin]
      set added 0
      foreach path $ends {
        set end [get_full_name [get_property $path endpoint]]
        if {![catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $end] \
              -buffer_name eco_port_hold_$slow_port_buffers -net_name eco_port_hold_net_$slow_port_buffers}]} {
          incr slow_port_buffers
          incr added
        }
      }
      if {!$added} { break }
    }
  }
}
puts "eco: $slow_port_buffers hold buffers on the JTAG ports"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_repair.rpt
# A swap to another threshold voltage keeps the cell's layout and pins, so such a cell stays
# where it is and keeps its wires: at the top, 117 of them among the stage's changes sent their
# nets through the full west port strip again (hold-inside-4).
proc same_layout {first second} {
  regsub {_ASAP7_75t_(R|L|SL)$} $first {} first
  regsub {_ASAP7_75t_(R|L|SL)$} $second {} second
  return [expr {$first eq $second}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [$inst getPlacementStatus] eq "PLACED"
      && [same_layout [lindex [dict get $routed $name] 0] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to route again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same 0
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master location
    set same [expr {[same_layout $master [[$inst getMaster] getName]] && $location eq [$inst getLocation]}]
    dict unset routed $name
  }
  if {$same} { continue }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
# cells that the repair removed
dict for {name record} $routed {
  foreach net_name [lindex $record 2] {
    dict set touched $net_name 1
  }
}
foreach net_name $wide_nets {
  dict set touched $net_name 1
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
puts "eco detailed route: $violations violations"

# fill
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L \
  DECAP*_ASAP7_75t_SL DECAP*_ASAP7_75t_R}
global_connect
check_placement -verbose -report_file_name $reports/eco_check_placement.rpt

set file [open $reports/eco_summary.rpt w]
puts $file "nets routed again $rerouted"
puts $file "detailed route violations $violations"
close $file
write_db $::env(OUT_DIR)/eco.odb
