// Replay timers and REPLAY_NUM counters of all 32 ports.
// A port's timer runs while it has TLPs not acknowledged, its link is up and
// no replay is pending or running, and restarts on an ACK that frees TLPs and
// when a replay ends. A timeout or a NAK replays the port and raises
// REPLAY_NUM. When REPLAY_NUM would pass 3 we pulse retrain_request instead,
// and replay nothing until link_up has fallen and risen, because the
// partition replays on that rise anyway.
module rpb_replay_timer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic [15:0] timeout,

  input  logic [31:0] link_up,
  input  logic [31:0] link_was_up,
  input  logic [31:0] link_reset,
  input  logic [3:0]  initializing,
  input  logic [31:0] outstanding,
  input  logic [31:0] acknowledge_event,
  input  logic [31:0] nak_event,
  input  logic [31:0] replay_active,

  output logic [31:0] replay_request,
  output logic [31:0] retrain_request
);

  for (genvar port = 0; port < 32; port++) begin : g_port
    logic        clear;
    logic        waiting;
    logic        suppressed;
    logic        running;
    logic        restart;
    logic        gated_clk;
    logic [15:0] timer;
    logic        expired;
    logic        trigger;
    logic [1:0]  replay_num;
    logic [1:0]  base;

    assign clear = link_reset[port] || initializing[port / 8];
    assign running = outstanding[port] && link_up[port] && !replay_active[port] && !waiting && !suppressed;
    // The timer is held at 0 for as long as a replay shows, so it counts from
    // 0 again when the replay ends.
    assign restart = acknowledge_event[port] || replay_active[port] || retrain_request[port];

    // timer
    rpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n || clear || restart || running),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n || clear || restart) begin
        timer <= 16'd0;
      end else if (running) begin
        timer <= timer + 16'd1;
      end
    end

    assign expired = running && !restart && timer >= timeout;

    // REPLAY_NUM and replay decisions
    // An ACK that frees TLPs resets REPLAY_NUM before a NAK in the same DLLP
    // raises it again. A restart wins over a timeout in the same cycle.
    assign trigger = reset_n && !clear && !suppressed && (nak_event[port] || expired);
    assign base = acknowledge_event[port] ? 2'd0 : replay_num;
    assign replay_request[port] = trigger && base != 2'd3;

    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        replay_num <= 2'd0;
        waiting <= 1'b0;
        suppressed <= 1'b0;
        retrain_request[port] <= 1'b0;
      end else begin
        retrain_request[port] <= trigger && base == 2'd3;

        if (trigger) begin
          replay_num <= base + 2'd1;
        end else if (acknowledge_event[port]) begin
          replay_num <= 2'd0;
        end

        // The partition shows every replay command on replay_active, so we
        // hold the timer from the command until then.
        if (trigger && base != 2'd3) begin
          waiting <= 1'b1;
        end else if (replay_active[port] || !outstanding[port]) begin
          waiting <= 1'b0;
        end

        // link_was_up is link_up a cycle earlier, and low in link reset and
        // until the port's flush is sent, where clear holds suppressed low
        // anyway
        if (trigger && base == 2'd3) begin
          suppressed <= 1'b1;
        end else if (link_up[port] && !link_was_up[port]) begin
          suppressed <= 1'b0;
        end
      end
    end
  end

endmodule
