// Segment bank: one 256x128 macro with its memory test access and comparator.
module rpb_sram_bank (
  input  logic         clk,

  // functional port
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  // memory test
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic         expected;
  logic         mismatch;

  // pin selection
  assign macro_enable = bist_active ? bist_enable : enable;
  assign macro_write = bist_active ? bist_write : write;
  assign macro_address = bist_active ? bist_address : address;
  assign macro_write_data = bist_active ? {128{bist_value}} : write_data;

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // comparator
  // The background of a read is kept here, because the controller may already
  // drive the next write's value when the check comes.
  always_ff @(posedge clk) begin
    if (bist_enable && !bist_write) begin
      expected <= bist_value;
    end
  end

  assign mismatch = |(read_data ^ {128{expected}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
