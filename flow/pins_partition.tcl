# Partition pins

set west [get_ports {ingress_*}]
set east [get_ports {egress_*}]
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match ingress_* $name] && ![string match egress_* $name]} {
    lappend south $port
  }
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1.08 -min_distance 2 -min_distance_in_tracks
