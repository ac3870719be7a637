// Descriptor store of one port group: two 256x32 macros split by sequence parity.
// Each port owns 512 / ports entries, half in each macro. A write from the
// partition always goes ahead, and a lookup proceeds only when its macro has
// no write in the same cycle.
module rpb_descriptor_store (
  input  logic        clk,
  input  logic [1:0]  configuration,

  // descriptor writes from the partition
  input  logic        write_valid,
  input  logic [2:0]  write_port,
  input  logic [8:0]  write_sequence,
  input  logic [28:0] write_data,

  // lookups
  input  logic        read_valid,
  input  logic [2:0]  read_port,
  input  logic [8:0]  read_sequence,
  output logic        read_accept,
  output logic [28:0] read_data,

  // memory test
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  import rpb_pkg::*;

  // Bit 0 of the sequence number picks the macro, and the window of a port
  // is 512 / ports, so bits 8:1 are all an address can use.
  function automatic logic [7:0] address_of(input logic [1:0] ports_code, input logic [2:0] port,
                                            input logic [7:0] index);
    case (ports_code)
      CONFIG_1X16: return index;
      CONFIG_2X8: return {port[0], index[6:0]};
      CONFIG_4X4: return {port[1:0], index[5:0]};
      default: return {port, index[4:0]};
    endcase
  endfunction

  logic [7:0]       write_address;
  logic [7:0]       read_address;
  logic [1:0]       macro_write;
  logic [1:0]       macro_read;
  logic             read_parity;
  logic [1:0][31:0] macro_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][2:0]  spare_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_address = address_of(configuration, write_port, write_sequence[8:1]);
  assign read_address = address_of(configuration, read_port, read_sequence[8:1]);
  assign read_accept = !(write_valid && write_sequence[0] == read_sequence[0]);

  always_ff @(posedge clk) begin
    if (read_valid && read_accept) begin
      read_parity <= read_sequence[0];
    end
  end

  // macros, even sequence numbers first
  for (genvar half = 0; half < 2; half++) begin : g_macro
    assign macro_write[half] = write_valid && write_sequence[0] == half[0];
    assign macro_read[half] = read_valid && read_sequence[0] == half[0] && !macro_write[half];

    rpb_sram_link u_sram (
      .clk          (clk),
      .enable       (macro_write[half] || macro_read[half]),
      .write        (macro_write[half]),
      .address      (macro_write[half] ? write_address : read_address),
      .write_data   ({3'd0, write_data}),
      .read_data    (macro_data[half]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_value   (bist_value),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[half])
    );

    // The macro is 32 bits wide and a descriptor 29, so the top three bits
    // are written as zero and never read.
    assign spare_bits[half] = macro_data[half][31:29];
  end

  assign read_data = read_parity ? macro_data[1][28:0] : macro_data[0][28:0];

endmodule
