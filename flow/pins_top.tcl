# Top pins

for {set index 0} {$index < 4} {incr index} {
  lassign $partition_span($index) low high
  set_io_pin_constraint -pin_names [get_ports ingress${index}_*] -region left:$low-$high
  set_io_pin_constraint -pin_names [get_ports egress${index}_*] -region right:$low-$high
}

set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match ingress* $name] && ![string match egress* $name]} {
    lappend south $port
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.08 -min_distance 2 -min_distance_in_tracks
