// Clock gate on the kit's integrated cell.
module rpb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The RVT cell is the one Vt that the kit models in Verilog, so the same
  // instance simulates in every simulator we use.
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
