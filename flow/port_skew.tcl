# Useful skew on port registers
# A register whose input path starts at a port budgeted from the mean clock arrival gains what it
# is clocked after that mean. We delay the clock of the named registers by buffers until they sit
# at most PORT_SKEW ps after the mean, within the sign-off bound on port registers' skew.

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

if {[info exists ::env(PORT_SKEW_REGISTERS)] && $::env(PORT_SKEW_REGISTERS) ne ""} {
  set reference [lindex [at_mean_arrival clk] end]
  set mean [clock_arrival $reference]
  set limit [expr {$mean + $::env(PORT_SKEW)}]
  set skew_buffer BUFx2_ASAP7_75t_L
  # a buffer and its wire add about 25 ps at the slow corner
  set step 25.0
  set index 0
  foreach pattern $::env(PORT_SKEW_REGISTERS) {
    foreach cell [get_cells $pattern] {
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
      set arrival [clock_arrival $clock_pin]
      set before $arrival
      while {$arrival + $step <= $limit} {
        insert_buffer -buffer_cell $skew_buffer -load_pins [list [get_full_name $clock_pin]] \
          -buffer_name port_skew_$index -net_name port_skew_net_$index
        incr index
        estimate_parasitics -placement
        set arrival [clock_arrival $clock_pin]
      }
      puts [format "port skew: %s from %.1f to %.1f ps, mean %.1f ps" [get_full_name $cell] $before $arrival $mean]
    }
  }
}

# Partition clock pins
# A partition's port budgets count from its own mean register arrival, PARTITION_LATENCY ps after
# its clock pin at the slow corner, while the top's count from the top's mean. The tree builder
# balances a partition by its latest register and within CTS_MAX_SKEW, which left the partitions'
# mean up to 80 ps before the top's and the top's input paths into them 68 ps short (top-final-4).
# We delay each partition's clock pin until the two means meet.
if {[info exists ::env(PARTITION_CLOCK_PINS)] && $::env(PARTITION_CLOCK_PINS) ne ""} {
  set reference [lindex [at_mean_arrival clk] end]
  set target [expr {[clock_arrival $reference] - $::env(PARTITION_LATENCY)}]
  set skew_buffer BUFx2_ASAP7_75t_L
  set step 25.0
  set index 0
  foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
    set arrival [clock_arrival $pin]
    set before $arrival
    while {$arrival + $step / 2 < $target} {
      insert_buffer -buffer_cell $skew_buffer -load_pins [list [get_full_name $pin]] \
        -buffer_name partition_skew_$index -net_name partition_skew_net_$index
      incr index
      estimate_parasitics -placement
      set arrival [clock_arrival $pin]
    }
    puts [format "partition skew: %s from %.1f to %.1f ps, target %.1f ps" [get_full_name $pin] $before $arrival $target]
  }
}
