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
