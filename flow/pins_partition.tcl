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
# The ingress and egress buses have about 570 pins an edge. Left to themselves they gather
# above and below the macro row and crowd the corners of the edge columns, so a pitch of
# 0.44 um on each layer spreads them along the whole edge.
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1.08 -min_distance 0.44
