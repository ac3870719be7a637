`timescale 1ns/1ps

// Four-state check of rpb_top's control outputs with tck held
module rpb_xcheck_tb;

  localparam int GROUPS = 4;
  localparam int CORE_RESET_CYCLES = 20;
`ifdef NETLIST
  // On the netlists the first core reset lasts until the ring's own reset has acted. Released
  // earlier, the partitions' configuration request synchronizer carries the ring's state from
  // before its reset into the core, which the RTL's if statements read as 0 and the gates pass
  // on as unknown.
  localparam int FIRST_CORE_RESET_CYCLES = 60;
`else
  localparam int FIRST_CORE_RESET_CYCLES = CORE_RESET_CYCLES;
`endif
  localparam int RING_RESET_CYCLES = 8;
  localparam int SECOND_RESET_CYCLE = 900;
  localparam int CORE_CYCLES = 1800;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
`ifdef NETLIST
  // The cell model of the TAP's flops resets on the edge of RESETN, so trst_n starts unknown and
  // falls at 0.5 ns, as a pin does at power-on.
  logic trst_n;
`else
  logic trst_n = 1'b0;
`endif

  // inputs
  logic [7:0] in_valid [GROUPS];
  logic [511:0] in_data [GROUPS];
  logic [23:0] in_port [GROUPS];
  logic [7:0] in_first [GROUPS];
  logic [7:0] in_last [GROUPS];
  logic dllp_valid [GROUPS];
  logic dllp_nak [GROUPS];
  logic [2:0] dllp_port [GROUPS];
  logic [11:0] dllp_sequence [GROUPS];
  logic [31:0] link_up = '1;
  logic [31:0] link_reset = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [63:0] scan_in = '0;

  // outputs
  logic [7:0] in_ready [GROUPS];
  logic [7:0] out_valid [GROUPS];
  logic [511:0] out_data [GROUPS];
  logic [23:0] out_port [GROUPS];
  logic [7:0] out_first [GROUPS];
  logic [7:0] out_last [GROUPS];
  logic dllp_ready [GROUPS];
  logic [31:0] retrain_request;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic tdo;
  logic [63:0] scan_out;

  rpb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ingress0_valid(in_valid[0]),
    .ingress0_ready(in_ready[0]),
    .ingress0_data(in_data[0]),
    .ingress0_port(in_port[0]),
    .ingress0_first(in_first[0]),
    .ingress0_last(in_last[0]),
    .ingress1_valid(in_valid[1]),
    .ingress1_ready(in_ready[1]),
    .ingress1_data(in_data[1]),
    .ingress1_port(in_port[1]),
    .ingress1_first(in_first[1]),
    .ingress1_last(in_last[1]),
    .ingress2_valid(in_valid[2]),
    .ingress2_ready(in_ready[2]),
    .ingress2_data(in_data[2]),
    .ingress2_port(in_port[2]),
    .ingress2_first(in_first[2]),
    .ingress2_last(in_last[2]),
    .ingress3_valid(in_valid[3]),
    .ingress3_ready(in_ready[3]),
    .ingress3_data(in_data[3]),
    .ingress3_port(in_port[3]),
    .ingress3_first(in_first[3]),
    .ingress3_last(in_last[3]),
    .egress0_valid(out_valid[0]),
    .egress0_data(out_data[0]),
    .egress0_port(out_port[0]),
    .egress0_first(out_first[0]),
    .egress0_last(out_last[0]),
    .egress1_valid(out_valid[1]),
    .egress1_data(out_data[1]),
    .egress1_port(out_port[1]),
    .egress1_first(out_first[1]),
    .egress1_last(out_last[1]),
    .egress2_valid(out_valid[2]),
    .egress2_data(out_data[2]),
    .egress2_port(out_port[2]),
    .egress2_first(out_first[2]),
    .egress2_last(out_last[2]),
    .egress3_valid(out_valid[3]),
    .egress3_data(out_data[3]),
    .egress3_port(out_port[3]),
    .egress3_first(out_first[3]),
    .egress3_last(out_last[3]),
    .dllp0_valid(dllp_valid[0]),
    .dllp0_ready(dllp_ready[0]),
    .dllp0_nak(dllp_nak[0]),
    .dllp0_port(dllp_port[0]),
    .dllp0_sequence(dllp_sequence[0]),
    .dllp1_valid(dllp_valid[1]),
    .dllp1_ready(dllp_ready[1]),
    .dllp1_nak(dllp_nak[1]),
    .dllp1_port(dllp_port[1]),
    .dllp1_sequence(dllp_sequence[1]),
    .dllp2_valid(dllp_valid[2]),
    .dllp2_ready(dllp_ready[2]),
    .dllp2_nak(dllp_nak[2]),
    .dllp2_port(dllp_port[2]),
    .dllp2_sequence(dllp_sequence[2]),
    .dllp3_valid(dllp_valid[3]),
    .dllp3_ready(dllp_ready[3]),
    .dllp3_nak(dllp_nak[3]),
    .dllp3_port(dllp_port[3]),
    .dllp3_sequence(dllp_sequence[3]),
    .link_up(link_up),
    .link_reset(link_reset),
    .retrain_request(retrain_request),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks; tck never toggles
  always #0.5 clk = ~clk;

  initial begin
    #2.2;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  // The readies, valids and tdo, whose levels in reset the interface gives,
  // are judged from the fourth cycle of a reset on, when it has acted. The
  // other control outputs are judged from the end of the first reset of
  // their domain.
  bit core_in_reset = 1'b0;
  bit core_judged = 1'b0;
  bit ring_in_reset = 1'b0;
  bit ring_judged = 1'b0;
  bit tap_judged = 1'b0;
  int unknown_count = 0;
  int core_cycle = 0;
  int egress_beats = 0;
  int ring_frames = 0;

  function automatic void unknown_seen(input string name, input string domain);
    unknown_count++;
    if (unknown_count <= 20)
      $display("UNKNOWN at %0.1f ns: %s (%s domain)", $realtime, name, domain);
  endfunction

  always @(negedge clk) begin
    if (core_in_reset || core_judged) begin
      for (int g = 0; g < GROUPS; g++) begin
        if ($isunknown(in_ready[g]))
          unknown_seen($sformatf("ingress%0d_ready = %b", g, in_ready[g]), "clk");
        if ($isunknown(out_valid[g]))
          unknown_seen($sformatf("egress%0d_valid = %b", g, out_valid[g]), "clk");
        if ($isunknown(dllp_ready[g]))
          unknown_seen($sformatf("dllp%0d_ready = %b", g, dllp_ready[g]), "clk");
      end
      if ($isunknown(retrain_request))
        unknown_seen($sformatf("retrain_request = %b", retrain_request), "clk");
    end
    if (core_judged) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (out_valid[g][0] === 1'b1)
          egress_beats++;
        if ($isunknown(out_first[g]))
          unknown_seen($sformatf("egress%0d_first = %b", g, out_first[g]), "clk");
        if ($isunknown(out_last[g]))
          unknown_seen($sformatf("egress%0d_last = %b", g, out_last[g]), "clk");
        if ($isunknown(out_port[g]))
          unknown_seen($sformatf("egress%0d_port = %b", g, out_port[g]), "clk");
      end
      // On the netlists scan_out is not judged, because after scan insertion it shows the last
      // flop of each chain, which need not be reset.
`ifndef NETLIST
      if ($isunknown(scan_out))
        unknown_seen($sformatf("scan_out = %b", scan_out), "clk");
`endif
    end
  end

  always @(negedge ring_clk) begin
    if (ring_in_reset || ring_judged) begin
      if ($isunknown(ring_in_ready))
        unknown_seen($sformatf("ring_in_ready = %b", ring_in_ready), "ring_clk");
      if ($isunknown(ring_out_valid))
        unknown_seen($sformatf("ring_out_valid = %b", ring_out_valid), "ring_clk");
      if (ring_out_valid === 1'b1)
        ring_frames++;
    end
  end

  // tdo has no edge to wait for, so it is looked at every 5 ns
  initial begin
    forever begin
      #5.0;
      if (tap_judged && $isunknown(tdo))
        unknown_seen($sformatf("tdo = %b", tdo), "tck");
    end
  end

  // inputs idle
  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      in_valid[g] = '0;
      in_data[g] = '0;
      in_port[g] = '0;
      in_first[g] = '0;
      in_last[g] = '0;
      dllp_valid[g] = 1'b0;
      dllp_nak[g] = 1'b0;
      dllp_port[g] = '0;
      dllp_sequence[g] = '0;
    end
  end

  always @(posedge clk)
    core_cycle++;

  // TAP reset with tck held low
  initial begin
`ifdef NETLIST
    #0.5;
    trst_n = 1'b0;
`endif
    #1.0;
    tap_judged = 1'b1;
    #99.0;
    trst_n = 1'b1;
  end

  // ring reset
  initial begin
    repeat (4) @(posedge ring_clk);
    ring_in_reset = 1'b1;
    repeat (RING_RESET_CYCLES - 4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_judged = 1'b1;
  end

  // Every group is in 1x16 after reset. A TLP of one beat (16 DW, sequence
  // number 0) goes into each, then NAK 4095 replays it and ACK 0 frees it,
  // so the egress, the pool and the link RAMs all carry known traffic.
  task automatic send_tlp(input int group);
    @(negedge clk);
    in_valid[group] = 8'hff;
    in_first[group] = 8'h01;
    in_last[group] = 8'h80;
    in_port[group] = '0;
    for (int w = 0; w < 16; w++)
      in_data[group][32*w +: 32] = (w == 0) ? 32'd16 : 32'(w * 32'h0101_0101 + group);
    do
      @(posedge clk);
    while (in_ready[group][0] !== 1'b1);
    @(negedge clk);
    in_valid[group] = '0;
    in_first[group] = '0;
    in_last[group] = '0;
  endtask

  task automatic send_dllp(input int group, input bit nak, input int number);
    @(negedge clk);
    dllp_valid[group] = 1'b1;
    dllp_nak[group] = nak;
    dllp_port[group] = '0;
    dllp_sequence[group] = 12'(number);
    do
      @(posedge clk);
    while (dllp_ready[group] !== 1'b1);
    @(negedge clk);
    dllp_valid[group] = 1'b0;
  endtask

  task automatic ring_read_identity();
    while (ring_in_ready !== 1'b1)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 32'h8100_0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic traffic();
    fork
      ring_read_identity();
    join_none
    for (int g = 0; g < GROUPS; g++)
      fork
        automatic int group = g;
        begin
          send_tlp(group);
          repeat (20) @(posedge clk);
          send_dllp(group, 1'b1, 4095);
          repeat (40) @(posedge clk);
          send_dllp(group, 1'b0, 0);
        end
      join_none
  endtask

  // Two core resets, the second with the pool in use. The run ends when
  // both have been left and the traffic after each has finished.
  initial begin
    repeat (4) @(posedge clk);
    core_in_reset = 1'b1;
    repeat (FIRST_CORE_RESET_CYCLES - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_judged = 1'b1;
    traffic();

    while (core_cycle < SECOND_RESET_CYCLE)
      @(posedge clk);
    disable fork;
    @(negedge clk);
    rst_n = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      in_valid[g] = '0;
      dllp_valid[g] = 1'b0;
    end
    ring_in_valid = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    traffic();

    while (core_cycle < CORE_CYCLES)
      @(posedge clk);
    if (unknown_count == 0) begin
      $display("no control output unknown in %0d core cycles with tck held (%0d egress beats, %0d ring frames)",
               core_cycle, egress_beats, ring_frames);
      $display("XCHECK PASS");
    end
    else begin
      $error("%0d unknown control output samples", unknown_count);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
