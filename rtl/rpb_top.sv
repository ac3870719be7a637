module rpb_top (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // partition 0: TLP ingress, west
  input  logic [7:0]   ingress0_valid,
  output logic [7:0]   ingress0_ready,
  input  logic [511:0] ingress0_data,
  input  logic [23:0]  ingress0_port,
  input  logic [7:0]   ingress0_first,
  input  logic [7:0]   ingress0_last,

  // partition 1: TLP ingress, west
  input  logic [7:0]   ingress1_valid,
  output logic [7:0]   ingress1_ready,
  input  logic [511:0] ingress1_data,
  input  logic [23:0]  ingress1_port,
  input  logic [7:0]   ingress1_first,
  input  logic [7:0]   ingress1_last,

  // partition 2: TLP ingress, west
  input  logic [7:0]   ingress2_valid,
  output logic [7:0]   ingress2_ready,
  input  logic [511:0] ingress2_data,
  input  logic [23:0]  ingress2_port,
  input  logic [7:0]   ingress2_first,
  input  logic [7:0]   ingress2_last,

  // partition 3: TLP ingress, west
  input  logic [7:0]   ingress3_valid,
  output logic [7:0]   ingress3_ready,
  input  logic [511:0] ingress3_data,
  input  logic [23:0]  ingress3_port,
  input  logic [7:0]   ingress3_first,
  input  logic [7:0]   ingress3_last,

  // partition 0: TLP egress, east
  output logic [7:0]   egress0_valid,
  output logic [511:0] egress0_data,
  output logic [23:0]  egress0_port,
  output logic [7:0]   egress0_first,
  output logic [7:0]   egress0_last,

  // partition 1: TLP egress, east
  output logic [7:0]   egress1_valid,
  output logic [511:0] egress1_data,
  output logic [23:0]  egress1_port,
  output logic [7:0]   egress1_first,
  output logic [7:0]   egress1_last,

  // partition 2: TLP egress, east
  output logic [7:0]   egress2_valid,
  output logic [511:0] egress2_data,
  output logic [23:0]  egress2_port,
  output logic [7:0]   egress2_first,
  output logic [7:0]   egress2_last,

  // partition 3: TLP egress, east
  output logic [7:0]   egress3_valid,
  output logic [511:0] egress3_data,
  output logic [23:0]  egress3_port,
  output logic [7:0]   egress3_first,
  output logic [7:0]   egress3_last,

  // partition 0: ACK/NAK DLLP intake, south
  input  logic         dllp0_valid,
  output logic         dllp0_ready,
  input  logic         dllp0_nak,
  input  logic [2:0]   dllp0_port,
  input  logic [11:0]  dllp0_sequence,

  // partition 1: ACK/NAK DLLP intake, south
  input  logic         dllp1_valid,
  output logic         dllp1_ready,
  input  logic         dllp1_nak,
  input  logic [2:0]   dllp1_port,
  input  logic [11:0]  dllp1_sequence,

  // partition 2: ACK/NAK DLLP intake, south
  input  logic         dllp2_valid,
  output logic         dllp2_ready,
  input  logic         dllp2_nak,
  input  logic [2:0]   dllp2_port,
  input  logic [11:0]  dllp2_sequence,

  // partition 3: ACK/NAK DLLP intake, south
  input  logic         dllp3_valid,
  output logic         dllp3_ready,
  input  logic         dllp3_nak,
  input  logic [2:0]   dllp3_port,
  input  logic [11:0]  dllp3_sequence,

  // link state and retrain requests
  input  logic [31:0]  link_up,
  input  logic [31:0]  link_reset,
  output logic [31:0]  retrain_request,

  // register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // JTAG
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // scan
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

endmodule
