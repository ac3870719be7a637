// Self-checking bench of the TAP and the memory test sequencing at the top,
// with a simple model of the four partitions' memory test.
`timescale 1ns/1ps

module rpb_tap_tb;

  import rpb_pkg::*;

  logic clk;
  logic tck;

  initial begin
    clk = 1'b0;
    tck = 1'b0;
  end

  always #0.5 clk = ~clk;

  logic        reset_n;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_out;

  logic        request;
  logic        acknowledge;
  logic        core_done;
  logic [47:0] core_fail;
  logic        testing;
  logic        partition_start;
  logic [3:0]  partition_done;
  logic [3:0][9:0] partition_fail;
  logic        controller_start;
  logic        controller_busy;
  logic        controller_done;
  logic        bist_active;
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_value;
  logic        bist_check;
  logic        bist_clear;
  logic [1:0]  store_fail;
  logic        read_valid;
  logic [8:0]  read_sequence;
  logic [28:0] read_data;
  logic        read_accept;

  rpb_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .scan_enable       (1'b0),
    .scan_in           (1'b0),
    .scan_out          (scan_out),
    .mbist_request     (request),
    .mbist_acknowledge (acknowledge),
    .mbist_done        (core_done),
    .mbist_fail        (core_fail)
  );

  rpb_mbist_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .request          (request),
    .acknowledge      (acknowledge),
    .done             (core_done),
    .fail             (core_fail),
    .testing          (testing),
    .engine_idle      (4'hF),
    .partition_start  (partition_start),
    .partition_done   (partition_done),
    .partition_fail   (partition_fail),
    .controller_start (controller_start),
    .controller_done  (controller_done),
    .controller_fail  ({6'd0, store_fail})
  );

  rpb_mbist_controller u_controller (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (controller_start),
    .busy         (controller_busy),
    .done         (controller_done),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear)
  );

  rpb_descriptor_store u_store (
    .clk            (clk),
    .configuration  (2'd0),
    .write_valid    (1'b0),
    .write_port     (3'd0),
    .write_sequence (9'd0),
    .write_data     (29'd0),
    .read_valid     (read_valid),
    .read_port      (3'd0),
    .read_sequence  (read_sequence),
    .read_accept    (read_accept),
    .read_data      (read_data),
    .bist_active    (bist_active),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_value     (bist_value),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (store_fail)
  );

  // partition model: done falls after the start and rises 2,600 cycles later,
  // with partition 2 reporting link RAM 1 failed
  int partition_count;
  always @(posedge clk) begin
    if (!reset_n) begin
      partition_done <= 4'd0;
      partition_count <= 0;
      partition_fail <= '0;
    end else if (partition_start) begin
      partition_done <= 4'd0;
      partition_count <= 2600;
      partition_fail <= '0;
    end else if (partition_count > 1) begin
      partition_count <= partition_count - 1;
    end else if (partition_count == 1) begin
      partition_count <= 0;
      partition_done <= 4'hF;
      partition_fail[2] <= 10'b10_0000_0000;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // JTAG driver: inputs change on the falling edge, tdo is sampled before
  // the rising edge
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

  task automatic go_idle();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      clock_tck(index == 3, code[index], bit_out);
      captured[index] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      clock_tck(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  logic [3:0]  captured_ir;
  logic [63:0] captured_dr;
  int          start_cycle;
  int          run_cycles;
  int          cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) if (partition_start) start_cycle <= cycle;

  initial begin
    reset_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    read_valid = 1'b0;
    read_sequence = 9'd0;
    #50;
    check(tdo === 1'b0, "tdo known in reset with tck stopped");
    check(scan_out === 1'b0, "scan chain end known in reset");
    check(request === 1'b0, "no request in reset");
    reset_n = 1'b1;
    trst_n = 1'b1;
    #40;

    // IDCODE after reset, and the IR capture value
    go_idle();
    shift_dr(32, 64'd0, captured_dr);
    check(captured_dr[31:0] == IDCODE, $sformatf("IDCODE after reset (%h)", captured_dr[31:0]));
    check(captured_dr[63:32] == 32'd0, "IDCODE is 32 bits");
    shift_ir(IR_BYPASS, captured_ir);
    check(captured_ir == 4'b0001, "IR captures 0001");
    shift_dr(8, 64'hA5, captured_dr);
    check(captured_dr[7:0] == 8'h4A, $sformatf("BYPASS delays by one (%h)", captured_dr[7:0]));
    shift_ir(4'b0110, captured_ir);
    shift_dr(4, 64'h6, captured_dr);
    check(captured_dr[3:0] == 4'hC, "unused code selects BYPASS");

    // status before any test
    shift_ir(IR_MBIST_STATUS, captured_ir);
    shift_dr(49, 64'd0, captured_dr);
    check(captured_dr[48:0] == 49'd0, "status reads zero before a test");

    // start a test and fault one row of the odd descriptor macro while it runs
    shift_ir(IR_MBIST_START, captured_ir);
    move(1'b0);
    check(request === 1'b1, "request rises in Run-Test/Idle");
    wait (testing);
    wait (u_controller.element == 3'd1);
    #50;
    check(controller_busy, "descriptor macro test running");
    u_store.g_macro[1].u_sram.u_macro.memory[200][3] = 1'b1;
    repeat (4) move(1'b0);
    check(request === 1'b0, "request falls once acknowledged");

    // a TAP reset during the test must not stop it
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    go_idle();
    check(testing, "test runs on through a TAP reset");

    wait (core_done);
    run_cycles = cycle - start_cycle;
    #100;
    shift_ir(IR_MBIST_STATUS, captured_ir);
    shift_dr(49, 64'd0, captured_dr);
    check(captured_dr[0] == 1'b1, "done reads back");
    check(captured_dr[1 + 29] == 1'b1, "partition 2 link RAM 1 reported");
    check(captured_dr[1 + 41] == 1'b1, "faulted descriptor macro reported");
    check(captured_dr[1 + 40] == 1'b0, "good descriptor macro passes");
    check($countones(captured_dr[48:1]) == 2, "no other failures");
    check(run_cycles <= 10000, $sformatf("memory test within 10,000 cycles (%0d)", run_cycles));

    // a clean second run clears the fault
    u_store.g_macro[1].u_sram.u_macro.memory[200][3] = 1'b0;
    shift_ir(IR_MBIST_START, captured_ir);
    move(1'b0);
    wait (testing);
    wait (core_done);
    #100;
    shift_ir(IR_MBIST_STATUS, captured_ir);
    shift_dr(49, 64'd0, captured_dr);
    check(captured_dr[0] == 1'b1 && captured_dr[1 + 41] == 1'b0, "second run passes the descriptor macro");

    // March C- leaves every row at zero
    @(posedge clk);
    #0.1;
    read_valid = 1'b1;
    read_sequence = 9'd10;
    check(read_accept, "lookup accepted with no write");
    @(posedge clk);
    #0.1;
    read_valid = 1'b0;
    check(read_data == 29'd0, "descriptor macro reads zero after the test");

    // test mode: tdo follows the rising-edge shift register
    test_mode = 1'b1;
    #1;
    check(tdo === u_tap.dr_shift[0], "tdo from the rising-edge path in test mode");
    test_mode = 1'b0;

    // a core reset clears the results
    reset_n = 1'b0;
    #20;
    reset_n = 1'b1;
    #20;
    shift_dr(49, 64'd0, captured_dr);
    check(captured_dr[48:0] == 49'd0, "core reset clears the results");

    if (errors == 0) begin
      $display("rpb_tap_tb PASS (memory test %0d cycles)", run_cycles);
    end else begin
      $display("rpb_tap_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("rpb_tap_tb FAIL (watchdog)");
    $finish;
  end

endmodule
