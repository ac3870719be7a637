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

# Partitions are fed from the M9 straps down to their M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rpb_partition
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114

define_pdn_grid -name descriptors -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid descriptors -layers {M4 M5}

pdngen
