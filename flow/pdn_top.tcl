# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break the kit's cut spacing from V6 up (45 nm on V6, 57 nm on V8),
# so every stack through V6 gets a cut pitch of 78 nm, and every stack through V8 one of 114 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions are fed from the M9 straps down to their M6 supply pins. The core grid's M8
# straps stop at each partition, which left the port strips' M9 straps fed from the south
# end alone (9.6% of drop at the north end in signoff-top-1). Each partition therefore gets M8
# straps of its own in line with the core's, and the gaps between the two are bridged below.
set core_box [ord::get_db_core]
set core_y [expr {[$core_box yMin] / 1000.0}]
foreach inst [lsort -dictionary [macros_of rpb_partition]] {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  set inst_y [expr {[$box yMin] / 1000.0}]
  set offset [expr {2.0 + fmod(10.8 - fmod($inst_y - $core_y, 10.8), 10.8)}]
  set grid partition_[string map {/ _} $inst]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $inst -halo {1.08 0 1.08 0}
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset $offset \
    -starts_with GROUND -extend_to_boundary
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

define_pdn_grid -name descriptors -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid descriptors -layers {M4 M5}

pdngen

# Bridge each gap of up to 10 um between M8 straps in one line of one supply, where the core's
# straps end short of a partition's.
set m8 [[ord::get_db_tech] findLayer M8]
set bridges 0
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  set lines [dict create]
  set swire ""
  foreach wire [$net getSWires] {
    set swire $wire
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
  }
  dict for {line spans} $lines {
    lassign $line y1 y2
    set spans [lsort -integer -index 0 $spans]
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span x1 x2
      if {$x1 > $reach && $x1 - $reach <= 10000} {
        odb::dbSBox_create $swire $m8 $reach $y1 $x1 $y2 STRIPE
        incr bridges
      }
      set reach [expr {max($reach, $x2)}]
    }
  }
}
puts "power grid: $bridges M8 bridges between the core's straps and the partitions'"
