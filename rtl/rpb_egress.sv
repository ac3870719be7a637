// East-edge egress register (S3): each slice from the pool or from S2.
// A port whose link is down is muted, and stays muted to the end of the
// pass-through TLP or the replay it was sending, so the PCS never sees the
// tail of a TLP. A cut replay runs out unseen and is then replayed again.
module rpb_egress
  import rpb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_early_n,
  input  logic         test_mode,
  input  logic [1:0]   configuration_in,
  input  logic [7:0]   port_enable,

  // pass-through
  input  logic [7:0]   centre_valid,
  input  logic [7:0]   centre_first,
  input  logic [7:0]   centre_last,
  input  logic [511:0] centre_data,

  // pool
  input  logic [7:0]   pool_valid,
  input  logic [7:0]   pool_first,
  input  logic [7:0]   pool_last,
  input  logic [511:0] pool_data,
  input  logic [7:0]   pool_sending,

  output logic [7:0]   egress_valid,
  /* verilator lint_off MULTIDRIVEN */
  output logic [511:0] egress_data,
  /* verilator lint_on MULTIDRIVEN */
  output logic [23:0]  egress_port,
  output logic [7:0]   egress_first,
  output logic [7:0]   egress_last
);

  // A local copy keeps the fan-out of the configuration inside this module.
  // It changes only while the partition is re-initialized, with ready low.
  logic [1:0] configuration;

  always_ff @(posedge clk) begin
    configuration <= configuration_in;
  end

  logic [7:0]      from_pool;
  logic [7:0]      valid_next;
  logic [7:0][2:0] owner;
  logic [7:0]      muted;
  logic [7:0]      open;
  logic [7:0]      open_next;
  logic [7:0]      mute_now;
  logic [7:0]      pool_muted;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      owner[s] = 3'(s) >> (2'd3 - configuration);
    end
  end

  // pass-through TLP boundaries of each port
  always_comb begin
    open_next = open;
    for (int s = 0; s < SLICES; s++) begin
      if (centre_valid[s] && centre_first[s]) begin
        open_next[owner[s]] = 1'b1;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (centre_valid[s] && centre_last[s]) begin
        open_next[owner[s]] = 1'b0;
      end
    end
    for (int p = 0; p < MAX_PORTS; p++) begin
      mute_now[p] = !port_enable[p] || muted[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_early_n) begin
      open <= '0;
      muted <= '0;
    end else begin
      open <= open_next;
      muted <= mute_now & open_next;
    end
  end

  // replay cut by the link
  always_ff @(posedge clk) begin
    if (!reset_early_n) begin
      pool_muted <= '0;
    end else begin
      pool_muted <= pool_sending & (pool_muted | ~port_enable);
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      from_pool[s] = pool_sending[owner[s]];
      if (from_pool[s]) begin
        valid_next[s] = port_enable[owner[s]] && !pool_muted[owner[s]] && pool_valid[s];
      end else begin
        valid_next[s] = !mute_now[owner[s]] && centre_valid[s];
      end
    end
  end

  // The valid flags clear with the early reset, so the egress is idle from
  // the first cycle in which the rest of the core is in reset.
  always_ff @(posedge clk) begin
    if (!reset_early_n) begin
      egress_valid <= '0;
      egress_first <= '0;
      egress_last <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        egress_valid[s] <= valid_next[s];
        egress_first[s] <= valid_next[s] && (from_pool[s] ? pool_first[s] : centre_first[s]);
        egress_last[s] <= valid_next[s] && (from_pool[s] ? pool_last[s] : centre_last[s]);
      end
    end
  end

  // Owner port of each slice. Each of its bits is zero or one of seven functions
  // of the configuration, so we keep one flop per function and fan it out. Bit
  // j of the owner of slice s is bit j + 3 - configuration of s, and a
  // function's index marks the configurations 2x8, 4x4 and 8x2 that set it.
  logic [7:0] port_bit;

  // The bits that are zero in every configuration come from a flop too, since
  // every partition output comes from a register.
  always_ff @(posedge clk) begin
    port_bit[0] <= 1'b0;
    for (int f = 1; f < 8; f++) begin
      port_bit[f] <= f[0] && configuration == CONFIG_2X8 || f[1] && configuration == CONFIG_4X4
                     || f[2] && configuration == CONFIG_8X2;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_owner
    for (genvar j = 0; j < 3; j++) begin : g_bit
      localparam logic [4:0] SLICE_NUMBER = 5'(s);
      localparam logic [2:0] FUNCTION_INDEX = {SLICE_NUMBER[j], SLICE_NUMBER[j + 1], SLICE_NUMBER[j + 2]};

      assign egress_port[3 * s + j] = port_bit[FUNCTION_INDEX];
    end
  end

  // The data counts only where valid is set, so a slice's gate opens whenever
  // either source offers it a beat. Both flags come from flops.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic gated_clk;

    rpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (pool_valid[s] || centre_valid[s]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      egress_data[64 * s +: 64] <= from_pool[s] ? pool_data[64 * s +: 64] : centre_data[64 * s +: 64];
    end
  end

endmodule
