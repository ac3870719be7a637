# One mode's constraints of a level, written out whole against its final layout

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(MODE_DB)
source $::env(FLOW_DIR)/parasitics.tcl

# The port budgets count from the register nearest the mean clock arrival, which the mode file
# finds on the routed tree, so the parasitics come first.
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc -no_timestamp $::env(MODE_OUT)
puts "wrote $::env(MODE_OUT) from $::env(MODE_SDC)"
