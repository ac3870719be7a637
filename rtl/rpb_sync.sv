// Two-flop synchronizer for a signal from another clock domain.
module rpb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    capture <= data_in;
    data_out <= capture;
  end

endmodule
