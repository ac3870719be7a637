# Abstract of the placed partition for the top: LEF once, Liberty for the session's corner

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OUT_DIR)/place.odb
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set abstract $::env(OUT_DIR)/abstract
file mkdir $abstract

estimate_parasitics -placement
write_timing_model -library_name rpb_partition_$corner $abstract/rpb_partition_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/rpb_partition.lef
}
