// Grant of one bank between the write side and the replay reader.
module rpb_bank_arbiter (
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         read_request,
  input  logic [7:0]   read_row,

  output logic         bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_write_data
);

  // Both requests come straight from flops, so the decision and the macro
  // pins settle in the same cycle. Writes win.
  assign bank_enable = write_valid || read_request;
  assign bank_write = write_valid;
  assign bank_address = write_valid ? write_row : read_row;
  assign bank_write_data = write_data;

endmodule
