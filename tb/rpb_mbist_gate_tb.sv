`timescale 1ns/1ps

// Memory test of all 48 macros through the TAP, on netlists with the SRAM models
module rpb_mbist_gate_tb;

  localparam int MACROS = 48;
  localparam int CYCLE_LIMIT = 10000;
  localparam int INIT_LIMIT = 2000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire [7:0] ready [4];

  int cycle = 0;
  int error_count = 0;

  rpb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ingress0_valid('0),
    .ingress0_ready(ready[0]),
    .ingress0_data('0),
    .ingress0_port('0),
    .ingress0_first('0),
    .ingress0_last('0),
    .ingress1_valid('0),
    .ingress1_ready(ready[1]),
    .ingress1_data('0),
    .ingress1_port('0),
    .ingress1_first('0),
    .ingress1_last('0),
    .ingress2_valid('0),
    .ingress2_ready(ready[2]),
    .ingress2_data('0),
    .ingress2_port('0),
    .ingress2_first('0),
    .ingress2_last('0),
    .ingress3_valid('0),
    .ingress3_ready(ready[3]),
    .ingress3_data('0),
    .ingress3_port('0),
    .ingress3_first('0),
    .ingress3_last('0),
    .egress0_valid(),
    .egress0_data(),
    .egress0_port(),
    .egress0_first(),
    .egress0_last(),
    .egress1_valid(),
    .egress1_data(),
    .egress1_port(),
    .egress1_first(),
    .egress1_last(),
    .egress2_valid(),
    .egress2_data(),
    .egress2_port(),
    .egress2_first(),
    .egress2_last(),
    .egress3_valid(),
    .egress3_data(),
    .egress3_port(),
    .egress3_first(),
    .egress3_last(),
    .dllp0_valid(1'b0),
    .dllp0_ready(),
    .dllp0_nak(1'b0),
    .dllp0_port('0),
    .dllp0_sequence('0),
    .dllp1_valid(1'b0),
    .dllp1_ready(),
    .dllp1_nak(1'b0),
    .dllp1_port('0),
    .dllp1_sequence('0),
    .dllp2_valid(1'b0),
    .dllp2_ready(),
    .dllp2_nak(1'b0),
    .dllp2_port('0),
    .dllp2_sequence('0),
    .dllp3_valid(1'b0),
    .dllp3_ready(),
    .dllp3_nak(1'b0),
    .dllp3_port('0),
    .dllp3_sequence('0),
    .link_up('1),
    .link_reset('0),
    .retrain_request(),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // clocks
  // The three clocks start at odd offsets so that no two edges coincide.
  always #0.5 clk = ~clk;

  initial begin
    #2.2;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #3.7;
    forever #10.0 tck = ~tck;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void report_error(input string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  `include "rpb_tb_jtag.svh"

  // Macro m as the status register numbers it, by its instance in the netlists
  function automatic string macro_path(input int m);
    if (m >= 40)
      return $sformatf("g_group[%0d].u_store.g_macro[%0d].u_sram.u_macro", (m - 40) / 2, (m - 40) % 2);
    if (m % 10 < 8)
      return $sformatf("u_partition%0d.g_bank[%0d].u_bank.u_macro", m / 10, m % 10);
    return $sformatf("u_partition%0d.u_link_manager.g_link[%0d].u_link.u_macro", m / 10, m % 10 - 8);
  endfunction

  task automatic wait_ready();
    for (int group = 0; group < 4; group++) begin
      while (ready[group][0] !== 1'b1) begin
        if (cycle > INIT_LIMIT) begin
          report_error($sformatf("partition %0d not ready by cycle %0d", group, INIT_LIMIT));
          return;
        end
        @(posedge clk);
      end
    end
  endtask

  // hang guard
  initial begin
    #200us;
    $display("MBIST FAIL: simulation stopped at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    int start_cycle;
    int done_cycle;
    int start_errors;
    int planted;
    string planted_path;
    string failing;
    logic [48:0] status;
    logic [63:0] value;

    // resets, ring first, then the TAP and the core
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();

    tap_go(1'b0);
    tap_expect_idcode("after reset");
    if (error_count == 0)
      $display("IDCODE read 0x%h after reset", IDCODE_VALUE);
    start_errors = error_count;
    tap_check_bypass();
    if (error_count == start_errors)
      $display("BYPASS shifted a 16-bit pattern through with one bit of delay");
    tap_mbist_start(start_cycle);
    tap_load(IR_MBIST_STATUS);
    tap_mbist_poll(start_cycle + CYCLE_LIMIT, done_cycle);
    tap_shift_dr(MACROS + 1, 64'h0, value);
    status = value[MACROS:0];
    check_mbist_status(status, "on the netlists");

    if (done_cycle < 0) begin
      report_error("memory test never reported done");
    end
    else begin
      $display("memory test done %0d core cycles after its start (limit %0d)", done_cycle - start_cycle, CYCLE_LIMIT);
      if (done_cycle - start_cycle > CYCLE_LIMIT)
        report_error($sformatf("memory test took %0d core cycles", done_cycle - start_cycle));
    end
    $display("MBIST done %b, failing macros %012h (bit m for macro m)", status[0], status[MACROS:1]);
    failing = "";
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %0d %s: %s", m, macro_path(m), status[1 + m] === 1'b0 ? "pass" : "FAIL");
      if (status[1 + m] !== 1'b0)
        failing = {failing, failing.len() ? " " : "", $sformatf("%0d", m)};
    end
    $display("MBIST failing macros: %s", failing.len() ? failing : "none");

    // A model made faulty with +faulty_macro must show as that macro alone.
    planted = -1;
    if ($value$plusargs("faulty_macro=%s", planted_path)) begin
      for (int m = 0; m < MACROS; m++)
        if (macro_path(m) == planted_path)
          planted = m;
      if (planted < 0)
        $display("MBIST FAULT MISSED: %s is none of the %0d macros", planted_path, MACROS);
      else if (failing == $sformatf("%0d", planted))
        $display("MBIST FAULT FOUND: macro %0d (%s) failed alone", planted, planted_path);
      else
        $display("MBIST FAULT MISSED: macro %0d (%s) planted, failing: %s", planted, planted_path,
                 failing.len() ? failing : "none");
    end

    if (error_count == 0) begin
      $display("MBIST PASS: all %0d macros passed", MACROS);
      $finish;
    end
    $display("MBIST FAIL: %0d errors", error_count);
    $fatal(1);
  end

endmodule
