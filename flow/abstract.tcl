# Abstract of a level for the one above: LEF once, Liberty for the session's corner

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ABSTRACT_DB)
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set abstract $::env(ABSTRACT_DIR)
file mkdir $abstract

# parasitics of the routed level, or estimates on the placed one
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(LEVEL)_$corner $abstract/$::env(LEVEL)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$::env(LEVEL).lef
}
