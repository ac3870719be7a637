// Simulation model of the 256x128 single-port macro, with plain writes.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];
  integer     row;

  // An access with an unknown enable, write enable or address may have hit
  // any row, so every row and the read data become unknown.
  always @(posedge clk) begin
    if (^ce_in === 1'bx || (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (row = 0; row < 256; row = row + 1) begin
        memory[row] <= 128'bx;
      end
      rd_out <= 128'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
