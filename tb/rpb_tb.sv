`timescale 1ns/1ps

// Top-level testbench of rpb_top
module rpb_tb;

  localparam int GROUPS = 4;
  localparam int PORTS = 8;
  localparam int KEYS = GROUPS * PORTS;
  localparam int RECORDS = 1024;
  localparam int BEAT_SLOTS = 8192;
  localparam int FOREVER = 32'h7fff_ffff;
  // The logic enters the power-up reset two to three cycles of its clock after the pin
  // (Clocks and resets), so outputs are judged only after that.
  localparam int RESET_ENTRY = 3;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // ingress and egress, one entry per group
  logic [7:0] in_valid [GROUPS];
  logic [7:0] in_ready [GROUPS];
  logic [511:0] in_data [GROUPS];
  logic [23:0] in_port [GROUPS];
  logic [7:0] in_first [GROUPS];
  logic [7:0] in_last [GROUPS];
  logic [7:0] out_valid [GROUPS];
  logic [511:0] out_data [GROUPS];
  logic [23:0] out_port [GROUPS];
  logic [7:0] out_first [GROUPS];
  logic [7:0] out_last [GROUPS];

  // DLLP intake
  logic dllp_valid [GROUPS];
  logic dllp_ready [GROUPS];
  logic dllp_nak [GROUPS];
  logic [2:0] dllp_port [GROUPS];
  logic [11:0] dllp_sequence [GROUPS];

  // link state
  logic [31:0] link_up = '1;
  logic [31:0] link_reset = '0;
  logic [31:0] retrain_request;

  // ring
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  // JTAG and scan
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  // Outputs are taken on the falling edge and inputs change there too, so the
  // bench never races a clock that passes through gate cells inside the design.
  logic [7:0] pin_in_ready [GROUPS];
  logic [7:0] pin_out_valid [GROUPS];
  logic [511:0] pin_out_data [GROUPS];
  logic [23:0] pin_out_port [GROUPS];
  logic [7:0] pin_out_first [GROUPS];
  logic [7:0] pin_out_last [GROUPS];
  logic pin_dllp_ready [GROUPS];
  logic [31:0] pin_retrain_request;
  logic pin_ring_in_ready;
  logic pin_ring_out_valid;
  logic [31:0] pin_ring_out_data;

  rpb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ingress0_valid(in_valid[0]),
    .ingress0_ready(pin_in_ready[0]),
    .ingress0_data(in_data[0]),
    .ingress0_port(in_port[0]),
    .ingress0_first(in_first[0]),
    .ingress0_last(in_last[0]),
    .ingress1_valid(in_valid[1]),
    .ingress1_ready(pin_in_ready[1]),
    .ingress1_data(in_data[1]),
    .ingress1_port(in_port[1]),
    .ingress1_first(in_first[1]),
    .ingress1_last(in_last[1]),
    .ingress2_valid(in_valid[2]),
    .ingress2_ready(pin_in_ready[2]),
    .ingress2_data(in_data[2]),
    .ingress2_port(in_port[2]),
    .ingress2_first(in_first[2]),
    .ingress2_last(in_last[2]),
    .ingress3_valid(in_valid[3]),
    .ingress3_ready(pin_in_ready[3]),
    .ingress3_data(in_data[3]),
    .ingress3_port(in_port[3]),
    .ingress3_first(in_first[3]),
    .ingress3_last(in_last[3]),
    .egress0_valid(pin_out_valid[0]),
    .egress0_data(pin_out_data[0]),
    .egress0_port(pin_out_port[0]),
    .egress0_first(pin_out_first[0]),
    .egress0_last(pin_out_last[0]),
    .egress1_valid(pin_out_valid[1]),
    .egress1_data(pin_out_data[1]),
    .egress1_port(pin_out_port[1]),
    .egress1_first(pin_out_first[1]),
    .egress1_last(pin_out_last[1]),
    .egress2_valid(pin_out_valid[2]),
    .egress2_data(pin_out_data[2]),
    .egress2_port(pin_out_port[2]),
    .egress2_first(pin_out_first[2]),
    .egress2_last(pin_out_last[2]),
    .egress3_valid(pin_out_valid[3]),
    .egress3_data(pin_out_data[3]),
    .egress3_port(pin_out_port[3]),
    .egress3_first(pin_out_first[3]),
    .egress3_last(pin_out_last[3]),
    .dllp0_valid(dllp_valid[0]),
    .dllp0_ready(pin_dllp_ready[0]),
    .dllp0_nak(dllp_nak[0]),
    .dllp0_port(dllp_port[0]),
    .dllp0_sequence(dllp_sequence[0]),
    .dllp1_valid(dllp_valid[1]),
    .dllp1_ready(pin_dllp_ready[1]),
    .dllp1_nak(dllp_nak[1]),
    .dllp1_port(dllp_port[1]),
    .dllp1_sequence(dllp_sequence[1]),
    .dllp2_valid(dllp_valid[2]),
    .dllp2_ready(pin_dllp_ready[2]),
    .dllp2_nak(dllp_nak[2]),
    .dllp2_port(dllp_port[2]),
    .dllp2_sequence(dllp_sequence[2]),
    .dllp3_valid(dllp_valid[3]),
    .dllp3_ready(pin_dllp_ready[3]),
    .dllp3_nak(dllp_nak[3]),
    .dllp3_port(dllp_port[3]),
    .dllp3_sequence(dllp_sequence[3]),
    .link_up(link_up),
    .link_reset(link_reset),
    .retrain_request(pin_retrain_request),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(pin_ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(pin_ring_out_valid),
    .ring_out_data(pin_ring_out_data),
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

  // clock generators
  // The three clocks start at odd offsets so that no two edges ever coincide.
  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  initial begin
    #2.2;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  initial begin
    #3.7;
    forever begin
      if (tck_running)
        tck = ~tck;
      #10.0;
    end
  end

  // run selection
  string test_name = "workload";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    if (period_ns < 0.1)
      period_ns = 1.0;
  end

  // failures, printed three of a kind and counted by kind at the end
  int error_count = 0;
  int cycle = 0;
  int error_kinds [string];

  // the kind of an error is its text without the words that hold digits
  function automatic string kind_of(input string text);
    string kind;
    string word;
    bit digits;
    kind = "";
    word = "";
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (!digits)
          kind = {kind, word, " "};
        word = "";
        digits = 1'b0;
      end
      else begin
        word = {word, text.substr(i, i)};
        if (text[i] >= "0" && text[i] <= "9")
          digits = 1'b1;
      end
    end
    return kind;
  endfunction

  function automatic void report_error(input string text);
    string kind;
    kind = kind_of(text);
    error_count++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == 20000) begin
      $display("too many errors, run stopped");
      print_summary();
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // bench random numbers
  // An own generator keeps every run repeatable whatever the simulator does with its seeds.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  `include "rpb_tb_traffic.svh"
  `include "rpb_tb_ring.svh"
  `include "rpb_tb_jtag.svh"
  `include "rpb_tb_tests.svh"
  `include "rpb_tb_directed.svh"

endmodule
