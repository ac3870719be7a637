// The top's ring node and its registers, with their crossings into the core.
// Each write of REPLAY_TIMEOUT flips a toggle that the core synchronizes
// before it copies the held value. After its own reset the core holds a
// request high until it has seen a flip, and the ring flips the toggle every
// fourth ring cycle while it sees the request. The core ignores the toggle
// while the ring is in reset, so a ring reset alone leaves the timeout in
// force. DLLP_DROPPED comes the other way through a request and acknowledge
// loop of toggles.
module rpb_top_registers (
  // ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_reset_early_n,
  input  logic             ring_reset_n,
  input  logic             ring_in_valid,
  output logic             ring_in_ready,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,

  // core side
  input  logic             clk,
  input  logic             reset_n,
  output logic [15:0]      replay_timeout,
  input  logic [3:0][15:0] dllp_dropped
);

  localparam logic [15:0] TIMEOUT_RESET = 16'd3000;
  localparam logic [15:0] IDENTITY = 16'h5250;

  // ring domain
  logic             frame_valid;
  logic [31:0]      frame_data;
  logic             write_valid;
  logic [3:0]       write_register;
  logic [15:0]      write_data;
  logic [3:0]       read_register;
  logic [15:0]      read_data;
  logic [15:0]      timeout_held;
  logic             timeout_toggle;
  logic             refresh_sync;
  logic [1:0]       refresh_wait;
  logic             sample_sync;
  logic             sample_acknowledge;
  logic [3:0][15:0] dropped_copy;

  // core domain
  logic             ring_running;
  logic             toggle_sync;
  logic             toggle_seen;
  logic             refresh_request;
  logic             refresh_done;
  logic             sample_request;
  logic             acknowledge_sync;
  logic [3:0][15:0] dropped_held;

  // ring input
  // Frames are refused until the stage that resets the ring logic has risen
  // too, so the first frame taken is never lost to the reset.
  assign ring_in_ready = ring_reset_early_n && ring_reset_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      frame_valid <= 1'b0;
      frame_data <= 32'd0;
    end else begin
      frame_valid <= ring_in_valid && ring_in_ready;
      frame_data <= ring_in_data;
    end
  end

  rpb_ring_node #(
    .READABLE (16'h00F3)
  ) u_node (
    .ring_clk       (ring_clk),
    .reset_n        (ring_reset_n),
    .node           (3'd0),
    .in_valid       (frame_valid),
    .in_data        (frame_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .write_valid    (write_valid),
    .write_register (write_register),
    .write_data     (write_data),
    .read_register  (read_register),
    .read_data      (read_data)
  );

  always_comb begin
    case (read_register)
      4'd0: read_data = timeout_held;
      4'd1: read_data = IDENTITY;
      4'd4: read_data = dropped_copy[0];
      4'd5: read_data = dropped_copy[1];
      4'd6: read_data = dropped_copy[2];
      4'd7: read_data = dropped_copy[3];
      default: read_data = 16'd0;
    endcase
  end

  // REPLAY_TIMEOUT, ring side
  rpb_sync u_refresh_sync (
    .clk      (ring_clk),
    .data_in  (refresh_request),
    .data_out (refresh_sync)
  );

  // A request is answered again for as long as it stays high, not once per
  // rising edge. A core reset can swallow an answer and raise the request
  // again before we have seen it fall, so an edge would never come.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      timeout_held <= TIMEOUT_RESET;
      timeout_toggle <= 1'b0;
      refresh_wait <= 2'd0;
    end else begin
      if (refresh_wait != 2'd0) begin
        refresh_wait <= refresh_wait - 2'd1;
      end
      if (write_valid && write_register == 4'd0) begin
        timeout_held <= write_data;
        timeout_toggle <= !timeout_toggle;
      end else if (refresh_sync && refresh_wait == 2'd0) begin
        timeout_toggle <= !timeout_toggle;
        refresh_wait <= 2'd3;
      end
    end
  end

  // REPLAY_TIMEOUT, core side
  rpb_sync #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk      (clk),
    .data_in  ({ring_rst_n, timeout_toggle}),
    .data_out ({ring_running, toggle_sync})
  );

  // The request rises only once the core is out of reset and stays high
  // until a flip arrives, since flips seen in reset are dropped. Any flip
  // will do, because the ring's value is stable from its flip on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_timeout <= TIMEOUT_RESET;
      toggle_seen <= toggle_sync;
      refresh_request <= 1'b0;
      refresh_done <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      refresh_request <= !refresh_done;
      if (ring_running && toggle_sync != toggle_seen) begin
        replay_timeout <= timeout_held;
        refresh_request <= 1'b0;
        refresh_done <= 1'b1;
      end
    end
  end

  // DLLP_DROPPED, core side
  rpb_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (sample_acknowledge),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_request <= 1'b0;
    end else if (acknowledge_sync == sample_request) begin
      sample_request <= !sample_request;
    end
  end

  always_ff @(posedge clk) begin
    if (acknowledge_sync == sample_request) begin
      dropped_held <= dllp_dropped;
    end
  end

  // DLLP_DROPPED, ring side
  rpb_sync u_sample_sync (
    .clk      (ring_clk),
    .data_in  (sample_request),
    .data_out (sample_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      sample_acknowledge <= 1'b0;
      dropped_copy <= '0;
    end else if (sample_sync != sample_acknowledge) begin
      sample_acknowledge <= sample_sync;
      dropped_copy <= dropped_held;
    end
  end

endmodule
