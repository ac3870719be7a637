module rpb_partition #(
  parameter int BANK_GROUPS = 2
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   partition_id,

  // TLP ingress, west
  input  logic [7:0]   ingress_valid,
  output logic [7:0]   ingress_ready,
  input  logic [511:0] ingress_data,
  input  logic [23:0]  ingress_port,
  input  logic [7:0]   ingress_first,
  input  logic [7:0]   ingress_last,

  // TLP egress, east
  output logic [7:0]   egress_valid,
  output logic [511:0] egress_data,
  output logic [23:0]  egress_port,
  output logic [7:0]   egress_first,
  output logic [7:0]   egress_last,

  // descriptors to the top
  output logic         descriptor_valid,
  output logic [2:0]   descriptor_port,
  output logic [11:0]  descriptor_sequence,
  output logic [28:0]  descriptor_data,
  output logic [7:0]   tlp_stored,

  // purge and replay commands from the top
  input  logic         purge_valid,
  input  logic [2:0]   purge_port,
  input  logic [11:0]  purge_sequence,
  input  logic [28:0]  purge_descriptor,
  input  logic         purge_flush,
  input  logic         replay_valid,
  input  logic [2:0]   replay_port,
  output logic [7:0]   replay_active,
  input  logic [7:0]   port_enable,
  output logic [1:0]   configuration,
  output logic         initializing,

  // memory test
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [9:0]   mbist_fail,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

endmodule
