# rpb_top constraints in ps and fF, read through one of the mode files beside it

# clk
set clk_period 1000
if {$sdc_mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# ring_clk
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# tck
set tck_period 20000
if {$sdc_mode eq "shift"} {
  set tck_period 10000
}
create_clock -name tck -period $tck_period [get_ports tck]

# margins on every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
switch -- $sdc_mode {
  shift {
    # Scan shift: test_mode holds trst_n off, opens the clock gates and takes TDO on the rising edge.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every scan flop takes its chain input.
    set_case_analysis 1 [get_ports scan_enable]
  }
  capture {
    # At-speed capture: test_mode holds trst_n off, opens the clock gates and takes TDO on the rising edge.
    set_case_analysis 1 [get_ports test_mode]
    # At-speed capture: every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_enable]
  }
  flow {
  }
  default {
    # Functional use and memory test: no test logic in the path, and TDO leaves on the falling edge of tck.
    set_case_analysis 0 [get_ports test_mode]
    # Functional use and memory test: every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_enable]
  }
}

# loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The bank macros are found only where the partitions are linked flat under the top.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set jtag [at_mean_arrival tck]

# TLP ingress, west
set ingress_inputs [get_ports {ingress*_valid* ingress*_data* ingress*_port* ingress*_first* ingress*_last*}]
set_input_delay {*}$core -max 450 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 450 [get_ports ingress*_ready*]
set_output_delay {*}$core -min 0 [get_ports ingress*_ready*]

# TLP egress, east
set egress_outputs [get_ports {egress*_valid* egress*_data* egress*_port* egress*_first* egress*_last*}]
set_output_delay {*}$core -max 550 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# ACK and NAK DLLPs, south
set dllp_inputs [get_ports {dllp*_valid dllp*_nak dllp*_port* dllp*_sequence*}]
set_input_delay {*}$core -max 500 $dllp_inputs
set_input_delay {*}$core -min 0 $dllp_inputs
set_output_delay {*}$core -max 500 [get_ports dllp*_ready]
set_output_delay {*}$core -min 0 [get_ports dllp*_ready]

# link state and retrain requests, south
set link_inputs [get_ports {link_up* link_reset*}]
set_input_delay {*}$core -max 500 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 400 [get_ports retrain_request*]
set_output_delay {*}$core -min 0 [get_ports retrain_request*]
if {$sdc_mode eq "flow"} {
  # Flat timing counts these budgets from the mean register of the whole hierarchy, which sits in
  # the partitions. At the fast corner their registers come up to 80 ps after the top's own, and
  # flat timing read -12.1 ps of hold at dllp0_ready (checks-13). A negative minimum delay asks
  # the flow for that much more hold, so both south outputs keep 80 ps in hand; their setup
  # budget leaves over 400 ps.
  set_output_delay {*}$core -min -80 [get_ports {dllp*_ready retrain_request*}]
}

# register ring, south
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# JTAG, south
set_input_delay {*}$jtag -max 8000 [get_ports {tdi tms}]
set_input_delay {*}$jtag -min 0 [get_ports {tdi tms}]
set_output_delay {*}$jtag -max 8000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]
# With test_mode at 1 tdo comes from the rising-edge shift registers alone. The gate that test_mode
# steers masks the falling-edge TDO flop there, which case analysis cannot see, since that gate's
# output still switches. The TDO select check proves the mask on the routed top.
if {$sdc_mode in {shift capture}} {
  set_false_path -from [get_cells u_tap.u_tdo.u_cell] -to [get_ports tdo]
}

# scan chains, south
set scan_budget [expr {$clk_period / 2}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# The tester reads scan_out only while shifting at 10 ns, and one chain ends on the TAP's
# falling-edge TDO flop, so outside shift mode we drop the setup check on scan_out and keep hold.
if {$sdc_mode ne "shift"} {
  set_false_path -setup -to [get_ports scan_out*]
}
# The scan_in ports and each partition's scan_out pins feed scan inputs alone, and a scan flop
# takes its scan input only while scan_enable is high, so outside shift mode we drop the setup
# check from those ports and through those pins, and keep hold. Where a chain leaves a
# partition into a top flop of another clock, that path is a crossing, which sign-off wants
# bound rather than dropped (signoff-top-2), so in the sign-off modes the paths through those
# pins get the shift period as their bound instead; the flow keeps the false path.
if {$sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  if {$sdc_mode eq "flow"} {
    set_false_path -setup -through [get_pins u_partition*/scan_out*]
  } else {
    set_max_delay -ignore_clock_latency 10000 -through [get_pins u_partition*/scan_out*]
  }
}

# resets
# These ports get an arrival at the clock edge only so that their set_max_delay bound below is timed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
# The core reset is asynchronous and meets only synchronizers, here and in each partition, so we bound it at one clk period and drop hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Hold is met by the synchronizers, not by the pin's timing.
set_false_path -hold -from [get_ports rst_n]
# The partitions' core reset pins are asynchronous, with the same bound as the pin that feeds them.
set_max_delay -ignore_clock_latency $clk_period -to [get_pins u_partition*/rst_n]
# The ring reset is asynchronous and meets only synchronizers, so we bound it at one ring_clk period and drop hold.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Hold is met by the synchronizers, not by the pin's timing.
set_false_path -hold -from [get_ports ring_rst_n]
# The partitions' ring reset pins are asynchronous, with the same bound as the pin that feeds them.
set_max_delay -ignore_clock_latency $ring_period -to [get_pins u_partition*/ring_rst_n]
# trst_n resets the TAP at once and is released while tms holds it in Test-Logic-Reset, so no tck edge can
# catch the release. We bound it at the shortest tck period (10 ns) and drop removal.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
# Removal does not matter while tms holds the TAP in Test-Logic-Reset.
set_false_path -hold -from [get_ports trst_n]

# static test pins in the flow
if {$sdc_mode eq "flow"} {
  set_input_delay 0 -clock clk [get_ports {test_mode scan_enable}]
  # The flow leaves test_mode and scan_enable free so that shift paths get hold repair. Both change only
  # while the clocks are slow or stopped, so we bound them at half the shift period.
  set_max_delay -ignore_clock_latency 5000 -from [get_ports {test_mode scan_enable}]
  # Static in every mode, so no hold requirement.
  set_false_path -hold -from [get_ports {test_mode scan_enable}]
  # test_mode only picks the edge that launches TDO, and tdo is not sampled until the TAP is shifted again
  # after a change, so the bound above must not be taken from the 8 ns JTAG budget.
  set_false_path -from [get_ports test_mode] -to [get_ports tdo]
}

# clock domain crossings
if {$sdc_mode ne "shift"} {
  # Core to ring: synchronizers and held counters whose strobe passes a two-flop synchronizer, so one clk period bounds the skew between bits.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
  # Ring to core: held registers whose update strobe passes a two-flop synchronizer, so one clk period bounds the skew between bits.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
  # Core to TAP: memory test results, held and qualified by the synchronized done flag, so one clk period bounds the skew between bits.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks tck]
  # TAP to core: the memory test start, through a synchronizer, bounded at one clk period.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks tck] -to [get_clocks clk]
  # The flow keeps hold on the crossings: in shift mode every clock runs in phase at 10 ns and
  # sign-off checks hold on them there, so the flow repairs it in the same run. That includes the
  # ring chain's end at scan_out, which missed hold by 32 ps at FF in shift mode when the flow
  # left it out (signoff-top-1); a latch there that opens on ring_clk's falling edge is held
  # against clk's edge 5 ns later in the flow, which costs only hold buffers on scan_out.
  if {$sdc_mode ne "flow"} {
    # Core to ring: the synchronizer takes care of hold.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # Ring to core: the synchronizer takes care of hold.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # Core to TAP: the synchronizer takes care of hold.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
    # TAP to core: the synchronizer takes care of hold.
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  }
}
