// JTAG master

  localparam logic [31:0] IDCODE_VALUE = 32'h1052_5001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms <= mode;
    tdi <= data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_go(input logic mode);
    logic ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_go(1'b1);
    tap_go(1'b0);
  endtask

  // both shifts start and end in Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    tap_go(1'b1);
    tap_go(1'b1);
    tap_go(1'b0);
    tap_go(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], captured[i]);
    tap_go(1'b1);
    tap_go(1'b0);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_go(1'b1);
    tap_go(1'b0);
    tap_go(1'b0);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_go(1'b1);
    tap_go(1'b0);
  endtask

  // A scan from Run-Test/Idle that can stop in Pause after pause_at bits and
  // go on through Exit2, and with pause_end pass Pause and Exit2 again on the
  // way to Update. A length of 0 leaves Capture for Exit1 with no shift.
  task automatic tap_scan(input bit instruction_register, input int length, input int pause_at, input bit pause_end,
                          input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_go(1'b1);
    if (instruction_register)
      tap_go(1'b1);
    tap_go(1'b0);
    if (length == 0)
      tap_go(1'b1);
    else begin
      tap_go(1'b0);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1 || i == pause_at - 1, data_in[i], data_out[i]);
        if (i == pause_at - 1 && i != length - 1) begin
          tap_go(1'b0);
          tap_go(1'b0);
          tap_go(1'b1);
          tap_go(1'b0);
        end
      end
    end
    if (pause_end) begin
      tap_go(1'b0);
      tap_go(1'b1);
    end
    tap_go(1'b1);
    tap_go(1'b0);
  endtask

  task automatic tap_load(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0001)
      report_error($sformatf("instruction register captured %b, expected 0001 (Test access port)", captured));
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] value;
    tap_shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE %s reads %h, expected %h (Test access port)", when, value[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass();
    logic [63:0] value;
    logic [15:0] pattern;
    pattern = 16'hB38D;
    tap_load(IR_BYPASS);
    tap_shift_dr(17, {47'h0, 1'b0, pattern}, value);
    if (value[0] !== 1'b0 || value[16:1] !== pattern)
      report_error($sformatf("BYPASS shifted %h out of %h, expected a one-bit delay from 0 (Test access port)",
                             value[16:0], pattern));
  endtask

  // Start the memory test and return the core cycle of the first rising
  // edge of tck in Run-Test/Idle after the update.
  task automatic tap_mbist_start(output int start_cycle);
    tap_load(IR_MBIST_START);
    tap_go(1'b0);
    start_cycle = cycle;
  endtask

  // Poll the done bit with one-bit scans from Capture-DR; end in Run-Test/Idle.
  task automatic tap_mbist_poll(input int limit, output int done_cycle);
    logic done;
    int capture_cycle;
    tap_go(1'b1);
    done = 1'b0;
    done_cycle = -1;
    while (done !== 1'b1) begin
      tap_go(1'b0);
      tap_go(1'b0);
      capture_cycle = cycle;
      tap_step(1'b1, 1'b0, done);
      tap_go(1'b1);
      if (done === 1'b1)
        done_cycle = capture_cycle;
      else if (cycle > limit) begin
        report_error($sformatf("memory test not done by cycle %0d (Memory test)", limit));
        break;
      end
      else
        tap_go(1'b1);
    end
    tap_go(1'b0);
  endtask

  task automatic tap_read_status(output logic [48:0] status);
    logic [63:0] value;
    tap_load(IR_MBIST_STATUS);
    tap_shift_dr(49, 64'h0, value);
    status = value[48:0];
  endtask

  function automatic void check_mbist_status(input logic [48:0] status, input string when);
    if (status[0] !== 1'b1)
      report_error($sformatf("MBIST_STATUS %s: done bit %b (Memory test)", when, status[0]));
    for (int m = 0; m < 48; m++)
      if (status[1 + m] !== 1'b0)
        report_error($sformatf("MBIST_STATUS %s: macro %0d failed (%b) (Memory test)", when, m, status[1 + m]));
  endfunction
