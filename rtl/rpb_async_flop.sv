// Flop with an asynchronous reset, for the TAP, with its own scan multiplexer.
module rpb_async_flop #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,
  input  logic scan_in,
  input  logic d,
  output logic q
);

  logic captured;
  logic q_n;
  logic set_pin_n;
  logic reset_pin_n;

  // ASAP7 has no scan flop with an asynchronous reset, so the scan path is a
  // multiplexer in front of the plain cell.
  assign captured = scan_enable ? scan_in : d;

  assign set_pin_n = RESET_VALUE ? reset_n : 1'b1;
  assign reset_pin_n = RESET_VALUE ? 1'b1 : reset_n;

  DFFASRHQNx1_ASAP7_75t_R u_cell (
    .QN     (q_n),
    .D      (captured),
    .RESETN (reset_pin_n),
    .SETN   (set_pin_n),
    .CLK    (clk)
  );

  assign q = ~q_n;

endmodule
