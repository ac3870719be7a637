// Reset synchronizer with an early stage for the readies.
module rpb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_early_n,
  output logic reset_n
);

  // The pin is sampled like any other asynchronous input, because ASAP7 has
  // no scan flop with an asynchronous reset.
  rpb_sync u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_early_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= reset_early_n;
  end

endmodule
