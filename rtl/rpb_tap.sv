// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory test.
// The control flops reset asynchronously from trst_n, which test_mode holds
// off. MBIST_START raises a request level in Run-Test/Idle that the core
// answers with an acknowledge level, so a TAP reset never starts a test.
// MBIST_STATUS captures the held fail bits only once done is seen in tck.
module rpb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        scan_in,
  output logic        scan_out,

  // memory test
  output logic        mbist_request,
  input  logic        mbist_acknowledge,
  input  logic        mbist_done,
  input  logic [47:0] mbist_fail
);

  import rpb_pkg::*;

  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  localparam int CONTROL_FLOPS = 11;

  logic                     reset_n;
  logic                     tck_n;
  logic [3:0]               state;
  logic [3:0]               state_next;
  logic [3:0]               instruction;
  logic [3:0]               instruction_next;
  logic                     armed;
  logic                     armed_next;
  logic                     request_next;
  logic                     tdo_falling;
  logic                     serial_out;
  logic                     acknowledge_sync;
  logic                     done_sync;
  logic [3:0]               ir_shift;
  logic [48:0]              dr_shift;
  logic [CONTROL_FLOPS:0]   chain;

  // test_mode keeps trst_n away from the flops during scan
  assign reset_n = trst_n || test_mode;
  assign tck_n = ~tck;

  // state machine
  always_comb begin
    case (state)
      RESET: state_next = tms ? RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  // instruction and memory test start
  always_comb begin
    instruction_next = instruction;
    armed_next = armed;
    request_next = mbist_request;
    if (state == RESET) begin
      instruction_next = IR_IDCODE;
      armed_next = 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
      armed_next = ir_shift == IR_MBIST_START;
    end else if (state == RUN_IDLE && armed && instruction == IR_MBIST_START && !acknowledge_sync) begin
      armed_next = 1'b0;
      request_next = 1'b1;
    end
    if (acknowledge_sync) begin
      request_next = 1'b0;
    end
  end

  // control flops, chained for scan
  assign chain[0] = scan_in;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_state
    rpb_async_flop #(
      .RESET_VALUE (RESET[bit_index])
    ) u_state (
      .clk         (tck),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .scan_in     (chain[bit_index]),
      .d           (state_next[bit_index]),
      .q           (state[bit_index])
    );

    rpb_async_flop #(
      .RESET_VALUE (IR_IDCODE[bit_index])
    ) u_instruction (
      .clk         (tck),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .scan_in     (chain[4 + bit_index]),
      .d           (instruction_next[bit_index]),
      .q           (instruction[bit_index])
    );
  end

  assign chain[4:1] = state;
  assign chain[8:5] = instruction;

  rpb_async_flop u_armed (
    .clk         (tck),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .scan_in     (chain[8]),
    .d           (armed_next),
    .q           (armed)
  );

  assign chain[9] = armed;

  rpb_async_flop u_request (
    .clk         (tck),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .scan_in     (chain[9]),
    .d           (request_next),
    .q           (mbist_request)
  );

  assign chain[10] = mbist_request;

  // The falling-edge flop ends the chain, so the shift path keeps one edge
  // until the last bit.
  rpb_async_flop u_tdo (
    .clk         (tck_n),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .scan_in     (chain[10]),
    .d           (serial_out),
    .q           (tdo_falling)
  );

  assign chain[11] = tdo_falling;
  assign scan_out = chain[CONTROL_FLOPS];

  // core status into tck
  rpb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (tck),
    .data_in  ({mbist_acknowledge, mbist_done}),
    .data_out ({acknowledge_sync, done_sync})
  );

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // data registers, sharing one shift register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift[31:0] <= IDCODE;
        IR_MBIST_STATUS: dr_shift <= {mbist_fail & {48{done_sync}}, done_sync};
        default: dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[48:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // TDO
  // In test mode TDO comes straight from the rising-edge shift registers,
  // so that the JTAG output budget also holds with tck at 10 ns.
  assign serial_out = state == SHIFT_IR ? ir_shift[0] : dr_shift[0];
  assign tdo = test_mode ? serial_out : tdo_falling;

endmodule
