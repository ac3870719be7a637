// Simulation model of the 256x32 single-port macro, with plain writes.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];
  integer    row;

  // An access with an unknown enable, write enable or address may have hit
  // any row, so every row and the read data become unknown.
  always @(posedge clk) begin
    if (^ce_in === 1'bx || (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (row = 0; row < 256; row = row + 1) begin
        memory[row] <= 32'bx;
      end
      rd_out <= 32'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
