// Register ring node: answers reads and decodes writes for one node number.
// A frame takes one ring_clk cycle from in to out. A write is decoded in the
// cycle it arrives, so the owner updates its register at the same edge that
// the frame moves on, and a read right behind it sees the new value. A read
// of a register that READABLE leaves out passes unchanged.
module rpb_ring_node #(
  parameter logic [15:0] READABLE = 16'h000F
) (
  input  logic        ring_clk,
  input  logic        reset_n,
  input  logic [2:0]  node,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        write_valid,
  output logic [3:0]  write_register,
  output logic [15:0] write_data,
  output logic [3:0]  read_register,
  input  logic [15:0] read_data
);

  logic is_read;
  logic for_node;
  logic answer;

  assign is_read = in_data[31];
  assign for_node = in_data[30:28] == node;
  assign read_register = in_data[27:24];
  assign answer = in_valid && for_node && is_read && READABLE[read_register];

  // decoded write
  assign write_valid = in_valid && for_node && !is_read;
  assign write_register = in_data[27:24];
  assign write_data = in_data[15:0];

  // frame out
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= in_valid;
      out_data <= answer ? {in_data[31:16], read_data} : in_data;
    end
  end

endmodule
