# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set partitions [lsort -dictionary [macros_of rpb_partition]]
set first [[$block findInst [lindex $partitions 0]] getBBox]
set second [[$block findInst [lindex $partitions 1]] getBBox]

# rails and straps outside the partitions
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 joins M5 to M7 in the south region and the port strips. A pair right under partition 0
# left the wires to its south pins no room (12 shorts at its edge in a trial route), so the pairs
# are centred 2.7 um below that edge, which keeps them at least 1.0 um from every other edge.
set m6_offset [expr {fmod([$first yMin] / double($dbu) - 2.7 - 0.192 - $core_y + 54.0, 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset

# M7 straps stay within the 640 nm width limit and take signal tracks, so they come in pairs at
# 10.8 um. Sign-off draws each partition's current where its pins cross the partition's vertical
# centre line, so one pair straddles that line, VDD to the west.
set centre [expr {([$first xMin] + [$first xMax]) / 2.0 / $dbu}]
set m7_offset [expr {fmod($centre - $core_x - 0.32, 10.8)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $m7_offset \
  -starts_with POWER

# M8 carries the current across to the bumps' M9 straps, so it is as dense as its rules allow:
# under 0.5 um a strap needs only the minimum spacing, against 1.0 um beside a strap of 1.0 um or
# more, so narrow straps cover 85% of the layer where straps of the largest width covered 63%.
# The pattern repeats at the partitions' spacing over a whole number of straps, so every
# partition sees the same, and the gap between a rail pair is centred on the VDD and VSS pin
# pair in the middle of partition 0.
set strap_width 0.44
set strap_spacing 0.08
set pair_pitch [expr {2 * ($strap_width + $strap_spacing)}]
set spacing [expr {([$second yMin] - [$first yMin]) / double($dbu)}]
set m8_pitch [expr {$spacing / round($spacing / $pair_pitch)}]
set master [[$block findInst [lindex $partitions 0]] getMaster]
set pins {}
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [$box yMin] [$box yMax] $net]
    }
  }
}
set pins [lsort -integer -index 0 $pins]
set middle [expr {[llength $pins] / 2 / 2 * 2}]
lassign [lrange $pins $middle [expr {$middle + 1}]] lower upper
set gap [expr {([$first yMin] + ([lindex $lower 0] + [lindex $upper 1]) / 2.0) / $dbu}]
set m8_offset [expr {fmod($gap + ($strap_spacing + $strap_width) / 2.0 - $core_y, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2.0 - $strap_width}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with [expr {[lindex $upper 2] eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset 0.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Each stack climbs one layer at a time through straps within the width limits, with cut pitches
# that keep V6 and V7 45 nm apart and V8 57 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions' M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rpb_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name descriptors -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid descriptors -layers {M4 M5}

pdngen
