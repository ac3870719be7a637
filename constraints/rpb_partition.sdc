# rpb_partition constraints in ps and fF, read through one of the mode files beside it

# clk
set clk_period 1000
if {$sdc_mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# ring_clk
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# margins on every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
switch -- $sdc_mode {
  shift {
    # Scan shift: test_mode opens the clock gates.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every scan flop takes its chain input.
    set_case_analysis 1 [get_ports scan_enable]
  }
  capture {
    # At-speed capture: test_mode opens the clock gates.
    set_case_analysis 1 [get_ports test_mode]
    # At-speed capture: every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_enable]
  }
  flow - views {
  }
  default {
    # Functional use and memory test: no test logic in the path.
    set_case_analysis 0 [get_ports test_mode]
    # Functional use and memory test: every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_enable]
  }
}

# loads and drivers
set_load 5 [all_outputs]
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# TLP ingress, west
set ingress_inputs [get_ports {ingress_valid* ingress_data* ingress_port* ingress_first* ingress_last*}]
set_input_delay {*}$core -max 500 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
if {$sdc_mode eq "flow"} {
  # The top's derate over its own deep clock branch and the partition pin's costs the ingress
  # paths about 45 ps of hold at the partition's pins, so the flow puts the hold delay of these
  # inputs inside the partition, next to its registers, and keeps the port strip free of buffers.
  set_input_delay {*}$core -min -50 $ingress_inputs
}
set_output_delay {*}$core -max 500 [get_ports ingress_ready*]
set_output_delay {*}$core -min 0 [get_ports ingress_ready*]

# TLP egress, east
set egress_outputs [get_ports {egress_valid* egress_data* egress_port* egress_first* egress_last*}]
set_output_delay {*}$core -max 600 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# descriptors, purges, replays, link state and memory test, south
set south_inputs [get_ports {purge_valid purge_port* purge_sequence* purge_descriptor* purge_flush
  replay_valid replay_port* port_enable* link_reset* mbist_start}]
set south_outputs [get_ports {descriptor_valid descriptor_port* descriptor_sequence* descriptor_data*
  tlp_stored* replay_active* configuration* initializing mbist_done mbist_fail*}]
# The south input registers take their clock from wire-heavy branches, about 40 ps before the
# mean at the slow corner and 16 ps after it at the fast one, while the top's side of these
# paths has over 100 ps of setup and 45 ps of hold in hand. So the partition keeps 240 ps of
# each input path and the top delivers no earlier than 20 ps after the mean.
set_input_delay {*}$core -max 760 $south_inputs
set_input_delay {*}$core -min 20 $south_inputs
if {$sdc_mode eq "flow"} {
  # The flow keeps 10 ps more hold in hand on the south inputs than their budget asks, since
  # sign-off read hold from replay_port into replay_request a few ps worse than the flow.
  set_input_delay {*}$core -min 10 $south_inputs
}
set_output_delay {*}$core -max 800 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs
# Partition 2's south pins reach the top's south region over two partitions, about 320 um with
# no row for a repeater, and its descriptor_data drivers (BUFx3 against the 5 fF above) gave
# 0.344 ns of slew at the top's registers against 0.32 (make-signoff-8). So the south outputs
# and the scan outputs are sized for the wire of that hop.
set_load 60 [get_ports {descriptor_valid descriptor_port* descriptor_sequence* descriptor_data*
  tlp_stored* replay_active* configuration* initializing mbist_done mbist_fail* scan_out*}]

# register ring, south
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 8000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 8000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan chains, south
set scan_budget [expr {$clk_period / 2}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Every chain ends on a lockup latch that opens at the falling edge, and the next chain segment
# takes scan_out only through scan inputs, which are selected only while shifting. Outside shift
# mode we therefore drop the setup check on scan_out and keep hold.
if {$sdc_mode ne "shift"} {
  set_false_path -setup -to [get_ports scan_out*]
}

# resets and static inputs
# These ports get an arrival at the clock edge only so that their set_max_delay bound below is timed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports {ring_rst_n partition_id*}]
# The core reset is asynchronous and meets only its synchronizer, so we bound it at one clk period and drop hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Hold is met by the synchronizer, not by the pin's timing.
set_false_path -hold -from [get_ports rst_n]
# The ring reset is asynchronous and meets only its synchronizer, so we bound it at one ring_clk period and drop hold.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Hold is met by the synchronizer, not by the pin's timing.
set_false_path -hold -from [get_ports ring_rst_n]
# partition_id is tied at the top and never changes, so we bound it like an ordinary clk path and drop hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports partition_id*]
# A tied input has no hold requirement.
set_false_path -hold -from [get_ports partition_id*]
if {$sdc_mode in {flow views}} {
  set_input_delay 0 -clock clk [get_ports {test_mode scan_enable}]
  # The flow leaves test_mode and scan_enable free so that shift paths get hold repair, and the views keep
  # the arcs of every mode. Both change only while the clocks are slow or stopped, so we bound them at half
  # the shift period.
  set_max_delay -ignore_clock_latency 5000 -from [get_ports {test_mode scan_enable}]
  # Static in every mode, so no hold requirement.
  set_false_path -hold -from [get_ports {test_mode scan_enable}]
}

# clock domain crossings
if {$sdc_mode ne "shift"} {
  # Core to ring: synchronizers and held values whose strobe passes a two-flop synchronizer, so one clk period bounds the skew between bits.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
  # Ring to core: held configuration whose update strobe passes a two-flop synchronizer, so one clk period bounds the skew between bits.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
  # The flow keeps hold on the crossings: in shift mode every clock runs in phase at 10 ns and
  # sign-off checks hold on them there, so the flow repairs it in the same run.
  if {$sdc_mode eq "flow"} {
    # In the flow clk runs at 1 ns, while a ring chain's lockup latch opens on ring_clk's falling
    # edge, so its hold check to scan_out comes from the periods alone. Shift mode checks it at 10 ns.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_ports scan_out*]
  } else {
    # Core to ring: the synchronizer takes care of hold.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # Ring to core: the synchronizer takes care of hold.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  }
}
