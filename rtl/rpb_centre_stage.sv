// Centre pass-through register (S2), with the egress flags taken from the length.
module rpb_centre_stage
  import rpb_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic [1:0]      configuration_in,

  input  logic [7:0]      beat_advance,
  input  logic [511:0]    beat_data,
  input  logic [7:0]      beat_first,
  input  logic [7:0]      beat_last,
  input  logic [7:0][3:0] beat_end,

  output logic [7:0]      centre_valid,
  output logic [7:0]      centre_first,
  output logic [7:0]      centre_last,
  output logic [511:0]    centre_data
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
      end_slice = beat_end[owner][3:1];
      load[s] = beat_advance[owner];
      valid_next[s] = load[s] && (!beat_last[owner] || offset <= end_slice);
      first_next[s] = load[s] && beat_first[owner] && offset == 3'd0;
      last_next[s] = load[s] && beat_last[owner] && offset == end_slice;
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

  // The data follows S1 in every cycle and counts only where valid is set, so
  // the wide load does not wait for the writer's answer.
  always_ff @(posedge clk) begin
    centre_data <= beat_data;
  end

endmodule
