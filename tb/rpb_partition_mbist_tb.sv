`timescale 1ns/1ps

// Memory test of rpb_partition's ten macros from its own ports, on netlists with the SRAM models
module rpb_partition_mbist_tb;

  localparam int MACROS = 10;
  localparam int CYCLE_LIMIT = 10000;
  localparam int INIT_LIMIT = 2000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire [9:0] mbist_fail;
  wire [7:0] ingress_ready;
  wire initializing;

  int cycle = 0;
  int error_count = 0;

  rpb_partition dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .partition_id        (2'd0),
    .ingress_valid       ('0),
    .ingress_ready       (ingress_ready),
    .ingress_data        ('0),
    .ingress_port        ('0),
    .ingress_first       ('0),
    .ingress_last        ('0),
    .egress_valid        (),
    .egress_data         (),
    .egress_port         (),
    .egress_first        (),
    .egress_last         (),
    .descriptor_valid    (),
    .descriptor_port     (),
    .descriptor_sequence (),
    .descriptor_data     (),
    .tlp_stored          (),
    .purge_valid         (1'b0),
    .purge_port          ('0),
    .purge_sequence      ('0),
    .purge_descriptor    ('0),
    .purge_flush         (1'b0),
    .replay_valid        (1'b0),
    .replay_port         ('0),
    .replay_active       (),
    .port_enable         ('1),
    .link_reset          ('0),
    .configuration       (),
    .initializing        (initializing),
    .mbist_start         (mbist_start),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .ring_in_valid       (1'b0),
    .ring_in_data        ('0),
    .ring_out_valid      (),
    .ring_out_data       (),
    .scan_enable         (1'b0),
    .test_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            ()
  );

  // clocks
  always #0.5 clk = ~clk;

  initial begin
    #2.2;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void report_error(input string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Bit m of mbist_fail, by its instance in the netlist: banks 0 to 7, then link RAMs 0 and 1
  function automatic string macro_path(input int m);
    if (m < 8)
      return $sformatf("g_bank[%0d].u_bank.u_macro", m);
    return $sformatf("u_link_manager.g_link[%0d].u_link.u_macro", m - 8);
  endfunction

  // hang guard
  initial begin
    #100us;
    $display("MBIST FAIL: simulation stopped at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    int start_cycle;
    int done_cycle;
    int planted;
    string planted_path;
    string failing;

    // resets, ring first, then the core
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;

    // The partition takes its configuration from the ring and rebuilds its free list first.
    while (ingress_ready[0] !== 1'b1 || initializing !== 1'b0) begin
      if (cycle > INIT_LIMIT) begin
        report_error($sformatf("partition not ready by cycle %0d", INIT_LIMIT));
        break;
      end
      @(posedge clk);
    end

    // start pulse of one cycle
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    start_cycle = cycle;

    done_cycle = -1;
    while (cycle < start_cycle + CYCLE_LIMIT + 100) begin
      @(posedge clk);
      #0.1;
      if (mbist_done === 1'b1) begin
        done_cycle = cycle;
        break;
      end
    end

    if (done_cycle < 0) begin
      report_error("memory test never reported done");
    end
    else begin
      $display("memory test done %0d core cycles after its start (limit %0d)", done_cycle - start_cycle, CYCLE_LIMIT);
      if (done_cycle - start_cycle > CYCLE_LIMIT)
        report_error($sformatf("memory test took %0d core cycles", done_cycle - start_cycle));
    end

    // mbist_fail is valid from the rise of mbist_done
    failing = "";
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %0d %s: %s", m, macro_path(m), mbist_fail[m] === 1'b0 ? "pass" : "FAIL");
      if (mbist_fail[m] !== 1'b0) begin
        report_error($sformatf("macro %0d failed (%b)", m, mbist_fail[m]));
        failing = {failing, failing.len() ? " " : "", $sformatf("%0d", m)};
      end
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
