package rpb_pkg;

  // bus geometry
  localparam int SLICES = 8;
  localparam int SLICE_BITS = 64;
  localparam int BEAT_BITS = SLICES * SLICE_BITS;
  localparam int WORD_BITS = 128;
  localparam int MAX_PORTS = 8;
  localparam int PARTITIONS = 4;

  // width configuration, as written to the ring register
  localparam logic [1:0] CONFIG_1X16 = 2'd0;
  localparam logic [1:0] CONFIG_2X8 = 2'd1;
  localparam logic [1:0] CONFIG_4X4 = 2'd2;
  localparam logic [1:0] CONFIG_8X2 = 2'd3;

  // segment pool
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int BLOCKS = 256;
  localparam int WORDS_PER_BLOCK = 8;
  localparam int DW_PER_BLOCK = 32;
  localparam int MAX_TLP_DW = 1031;
  localparam int MAX_TLP_BLOCKS = 33;

  // descriptor: last block, block before it, last block's ordinal, end DW offset
  localparam int DESCRIPTOR_BITS = 29;

  // sequence numbers
  localparam int SEQUENCE_BITS = 12;

  // scan chains of one partition and of the top
  localparam int PARTITION_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 48;

  // TAP
  localparam logic [31:0] IDCODE = 32'h1052_5001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // macros under test: ten in each partition, eight at the top
  localparam int PARTITION_MACROS = 10;
  localparam int TOP_MACROS = 8;
  localparam int ALL_MACROS = PARTITIONS * PARTITION_MACROS + TOP_MACROS;

  // Bank of word `word` (0 to 7) of a block. A segment is one row across the
  // four banks of a group, at the row of its block number. Ports rotate the
  // order of their words across a group's banks, so ports in step meet at a
  // bank at most in pairs. In 8x2, ports 4 to 7 walk the banks of a group in
  // reverse, so that ports which meet at one bank go on to different banks.
  function automatic logic [2:0] rotation_of(input logic [1:0] configuration, input logic [2:0] port);
    case (configuration)
      CONFIG_1X16: return 3'd0;
      CONFIG_2X8: return {1'b0, port[0], 1'b0};
      CONFIG_4X4: return {1'b0, port[1:0]};
      default: return port;
    endcase
  endfunction

  function automatic logic [2:0] bank_of(input logic [2:0] word, input logic [2:0] rotation);
    logic [1:0] lane;
    if (rotation[2])
      lane = rotation[1:0] - word[1:0];
    else
      lane = word[1:0] + rotation[1:0];
    return {word[2], lane};
  endfunction

endpackage
