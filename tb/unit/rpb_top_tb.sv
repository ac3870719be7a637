// Smoke bench of the whole top: resets, the ring through all five nodes,
// one pass-through TLP with its ACK, and the memory test of all 48 macros
// run and read through the TAP.
`timescale 1ns/1ps

module rpb_top_tb;

  import rpb_pkg::*;

  logic clk;
  logic ring_clk;
  logic tck;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
  end

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic         rst_n;
  logic         ring_rst_n;
  logic [3:0][7:0]   ingress_valid;
  logic [3:0][7:0]   ingress_ready;
  logic [3:0][511:0] ingress_data;
  logic [3:0][23:0]  ingress_port;
  logic [3:0][7:0]   ingress_first;
  logic [3:0][7:0]   ingress_last;
  logic [3:0][7:0]   egress_valid;
  logic [3:0][23:0]  egress_port;
  logic [3:0][7:0]   egress_first;
  logic [3:0][7:0]   egress_last;
  logic [511:0]      egress_data;

  // Only group 0 carries a TLP here, so the other groups' data is not looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:1][511:0] idle_egress_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        dllp_valid;
  logic [3:0]        dllp_ready;
  logic [3:0]        dllp_nak;
  logic [3:0][2:0]   dllp_port;
  logic [3:0][11:0]  dllp_sequence;
  logic [31:0]  link_up;
  logic [31:0]  link_reset;
  logic [31:0]  retrain_request;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_enable;
  logic         test_mode;
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;

  rpb_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ingress0_valid  (ingress_valid[0]),
    .ingress0_ready  (ingress_ready[0]),
    .ingress0_data   (ingress_data[0]),
    .ingress0_port   (ingress_port[0]),
    .ingress0_first  (ingress_first[0]),
    .ingress0_last   (ingress_last[0]),
    .ingress1_valid  (ingress_valid[1]),
    .ingress1_ready  (ingress_ready[1]),
    .ingress1_data   (ingress_data[1]),
    .ingress1_port   (ingress_port[1]),
    .ingress1_first  (ingress_first[1]),
    .ingress1_last   (ingress_last[1]),
    .ingress2_valid  (ingress_valid[2]),
    .ingress2_ready  (ingress_ready[2]),
    .ingress2_data   (ingress_data[2]),
    .ingress2_port   (ingress_port[2]),
    .ingress2_first  (ingress_first[2]),
    .ingress2_last   (ingress_last[2]),
    .ingress3_valid  (ingress_valid[3]),
    .ingress3_ready  (ingress_ready[3]),
    .ingress3_data   (ingress_data[3]),
    .ingress3_port   (ingress_port[3]),
    .ingress3_first  (ingress_first[3]),
    .ingress3_last   (ingress_last[3]),
    .egress0_valid   (egress_valid[0]),
    .egress0_data    (egress_data),
    .egress0_port    (egress_port[0]),
    .egress0_first   (egress_first[0]),
    .egress0_last    (egress_last[0]),
    .egress1_valid   (egress_valid[1]),
    .egress1_data    (idle_egress_data[1]),
    .egress1_port    (egress_port[1]),
    .egress1_first   (egress_first[1]),
    .egress1_last    (egress_last[1]),
    .egress2_valid   (egress_valid[2]),
    .egress2_data    (idle_egress_data[2]),
    .egress2_port    (egress_port[2]),
    .egress2_first   (egress_first[2]),
    .egress2_last    (egress_last[2]),
    .egress3_valid   (egress_valid[3]),
    .egress3_data    (idle_egress_data[3]),
    .egress3_port    (egress_port[3]),
    .egress3_first   (egress_first[3]),
    .egress3_last    (egress_last[3]),
    .dllp0_valid     (dllp_valid[0]),
    .dllp0_ready     (dllp_ready[0]),
    .dllp0_nak       (dllp_nak[0]),
    .dllp0_port      (dllp_port[0]),
    .dllp0_sequence  (dllp_sequence[0]),
    .dllp1_valid     (dllp_valid[1]),
    .dllp1_ready     (dllp_ready[1]),
    .dllp1_nak       (dllp_nak[1]),
    .dllp1_port      (dllp_port[1]),
    .dllp1_sequence  (dllp_sequence[1]),
    .dllp2_valid     (dllp_valid[2]),
    .dllp2_ready     (dllp_ready[2]),
    .dllp2_nak       (dllp_nak[2]),
    .dllp2_port      (dllp_port[2]),
    .dllp2_sequence  (dllp_sequence[2]),
    .dllp3_valid     (dllp_valid[3]),
    .dllp3_ready     (dllp_ready[3]),
    .dllp3_nak       (dllp_nak[3]),
    .dllp3_port      (dllp_port[3]),
    .dllp3_sequence  (dllp_sequence[3]),
    .link_up         (link_up),
    .link_reset      (link_reset),
    .retrain_request (retrain_request),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int errors = 0;
  int cycle;
  int start_cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) if (dut.partition_mbist_start) start_cycle <= cycle;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // JTAG
  task automatic clock_tck(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #9;
    tdo_value = tdo;
    #1 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock_tck(tms_value, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic [3:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      clock_tck(index == 3, code[index], captured[index]);
    end
    move(1'b1);
    move(1'b0);
    check(captured == 4'b0001, "IR capture value");
  endtask

  task automatic shift_dr(input int length, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      clock_tck(index == length - 1, 1'b0, bit_out);
      data_out[index] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // ring
  task automatic ring_read(input logic [2:0] node, input logic [3:0] register, output logic [15:0] value, output int latency);
    int sent;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, node, register, 24'd0};
    @(posedge ring_clk);
    sent = 0;
    #1 ring_in_valid = 1'b0;
    while (!ring_out_valid) begin
      @(posedge ring_clk);
      #1;
      sent++;
    end
    latency = sent;
    value = ring_out_data[15:0];
    check(ring_out_data[31:16] == {1'b1, node, register, 8'd0}, "ring frame header unchanged");
  endtask

  logic [63:0] status;
  logic [15:0] value;
  int          latency;
  int          egress_cycle;
  int          ingress_cycle;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    ingress_valid = '0;
    ingress_data = '0;
    ingress_port = '0;
    ingress_first = '0;
    ingress_last = '0;
    dllp_valid = '0;
    dllp_nak = '0;
    dllp_port = '0;
    dllp_sequence = '0;
    link_up = '0;
    link_reset = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // resets, with tck stopped
    #100;
    check(!$isunknown({ingress_ready, dllp_ready, ring_in_ready, tdo, retrain_request, egress_valid, ring_out_valid}),
          "no control output unknown in reset");
    check(ingress_ready == '0 && dllp_ready == '0 && !ring_in_ready, "readies low in reset");
    check(scan_out == 64'd0, "chain outputs low in functional use");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    link_up = '1;
    #400;
    check(!$isunknown({ingress_ready, dllp_ready, ring_in_ready, tdo, retrain_request, egress_valid, ring_out_valid}),
          "no control output unknown after reset");
    check(dllp_ready == 4'hF, "DLLP readies high after initialization");
    check(ingress_ready[0][0], "ingress ready high after initialization");

    // ring through every node
    ring_read(0, 1, value, latency);
    check(value == 16'h5250, "IDENTITY");
    check(latency == 6, $sformatf("ring frame leaves six cycles after it was taken (%0d)", latency));
    ring_read(3, 3, value, latency);
    check(value == 16'd254, $sformatf("FREE_BLOCKS of partition 2 (%0d)", value));

    // one TLP of 16 DW through partition 0 in 1x16, then its ACK
    @(posedge clk);
    #0.1;
    ingress_valid[0] = 8'hFF;
    ingress_first[0] = 8'h01;
    ingress_last[0] = 8'h80;
    ingress_data[0] = {32'h600D_F00D, {14{32'hC0DE_0001}}, 32'h0000_0010};
    @(posedge clk);
    ingress_cycle = cycle;
    #0.1;
    ingress_valid[0] = 8'h00;
    while (egress_valid[0] == 8'h00 && cycle < ingress_cycle + 20) @(posedge clk);
    egress_cycle = cycle;
    check(egress_valid[0] == 8'hFF, "TLP leaves the egress");
    check(egress_cycle - ingress_cycle <= 4, $sformatf("pass-through within four cycles (%0d)", egress_cycle - ingress_cycle));
    check(egress_data == {32'h600D_F00D, {14{32'hC0DE_0001}}, 32'h0000_0010}, "egress data unchanged");
    check(egress_first[0] == 8'h01 && egress_last[0] == 8'h80 && egress_port[0] == 24'd0, "egress flags and tags");
    check(egress_valid[3:1] == '0 && egress_first[3:1] == '0 && egress_last[3:1] == '0 && egress_port[3:1] == '0,
          "other groups idle");
    repeat (10) @(posedge clk);
    #0.1;
    check(dut.g_group[0].u_engine.last_transmit[0] == 12'd0, "NEXT_TRANSMIT_SEQ moved on");
    dllp_valid[0] = 1'b1;
    dllp_sequence[0] = 12'd0;
    @(posedge clk);
    #0.1;
    dllp_valid[0] = 1'b0;
    repeat (10) @(posedge clk);
    check(dut.g_group[0].u_engine.acknowledged[0] == 12'd0, "ACK accepted");
    check(dut.u_registers.dllp_dropped[0] == 16'd0, "nothing dropped");

    // memory test of all 48 macros through the TAP
    repeat (5) move(1'b1);
    move(1'b0);
    shift_ir(IR_MBIST_START);
    move(1'b0);
    repeat (10) move(1'b0);
    check(dllp_ready == 4'h0, "DLLP readies low in memory test");
    while (!dut.core_done) move(1'b0);
    $display("FIGURE mbist_cycles %0d", cycle - start_cycle);
    check(cycle - start_cycle <= 10000, "memory test within 10,000 cycles");
    repeat (10) move(1'b0);
    shift_ir(IR_MBIST_STATUS);
    shift_dr(49, status);
    check(status[0] == 1'b1, "done through the TAP");
    check(status[48:1] == 48'd0, $sformatf("all 48 macros pass (%h)", status[48:1]));
    check(status[63:49] == '0, "status register is 49 bits");
    #1000;
    check(dllp_ready == 4'hF, "DLLP readies back after the memory test");

    if (errors == 0) begin
      $display("rpb_top_tb PASS");
    end else begin
      $display("rpb_top_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #300000;
    $display("rpb_top_tb FAIL (watchdog)");
    $finish;
  end

endmodule
