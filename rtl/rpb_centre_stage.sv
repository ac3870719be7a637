// Centre pass-through register (S2), with the egress flags taken from the length.
module rpb_centre_stage
  import rpb_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_mode,
  input  logic [1:0]      configuration_in,

  input  logic [7:0]      pass_valid,
  input  logic [511:0]    pass_data,
  input  logic [7:0]      pass_first,
  input  logic [7:0]      pass_last,
  input  logic [7:0][3:0] pass_end,
  input  logic [7:0]      beat_valid,

  output logic [7:0]      centre_valid,
  output logic [7:0]      centre_first,
  output logic [7:0]      centre_last,
  /* verilator lint_off MULTIDRIVEN */
  output logic [511:0]    centre_data
  /* verilator lint_on MULTIDRIVEN */
);

  // A local copy keeps the fan-out of the configuration inside this module.
  // It changes only while the partition is re-initialized, with ready low.
  logic [1:0] configuration;

  always_ff @(posedge clk) begin
    configuration <= configuration_in;
  end

  logic [7:0] valid_next;
  logic [7:0] first_next;
  logic [7:0] last_next;
  logic [7:0] load;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [2:0] owner;
      logic [2:0] offset;
      logic [2:0] end_slice;
      owner = 3'(s) >> (2'd3 - configuration);
      offset = 3'(s) & 3'(8'hFF >> (4'd5 + 4'(configuration)));
      end_slice = pass_end[owner][3:1];
      load[s] = pass_valid[owner];
      valid_next[s] = load[s] && (!pass_last[owner] || offset <= end_slice);
      first_next[s] = load[s] && pass_first[owner] && offset == 3'd0;
      last_next[s] = load[s] && pass_last[owner] && offset == end_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      centre_valid <= '0;
      centre_first <= '0;
      centre_last <= '0;
    end else begin
      centre_valid <= valid_next;
      centre_first <= first_next;
      centre_last <= last_next;
    end
  end

  // The data counts only where valid is set, and in the cycle after a beat
  // left S1 for the writer, which then takes the beat's words from here. A
  // slice's gate therefore opens while its port has a beat taken or a beat in
  // S1, both from flops.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [2:0] owner;
    logic       gated_clk;

    assign owner = 3'(s) >> (2'd3 - configuration);

    rpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_valid[owner] || beat_valid[owner]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      centre_data[64 * s +: 64] <= pass_data[64 * s +: 64];
    end
  end

endmodule
