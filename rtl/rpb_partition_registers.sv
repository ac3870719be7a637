// Ring registers of a partition and their crossings into and out of the core.
// CONFIGURATION travels to the core as a held value with a request and
// acknowledge pair, both through synchronizers, after every ring write and
// whenever the core asks for it with no transfer under way. The core
// acknowledges transfers in reset too, but takes only one whose request rises
// after its release. The read-only values are copied into a held snapshot
// every 64 core cycles with a toggle, which the ring side synchronizes before
// it samples the snapshot.
module rpb_partition_registers (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic [2:0]  node,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // core side
  input  logic        clk,
  input  logic        reset_n,
  input  logic        configuration_wanted,
  output logic        configuration_update,
  output logic [1:0]  configuration_request,
  input  logic        status_initializing,
  input  logic        status_memory_test,
  input  logic [1:0]  status_configuration,
  input  logic [15:0] malformed_count,
  input  logic [8:0]  free_blocks
);

  localparam logic [3:0] REGISTER_CONFIGURATION = 4'd0;
  localparam logic [3:0] REGISTER_STATUS = 4'd1;
  localparam logic [3:0] REGISTER_MALFORMED = 4'd2;
  localparam logic [3:0] REGISTER_FREE_BLOCKS = 4'd3;

  // ring node
  logic        write_valid;
  logic [3:0]  write_register;
  // CONFIGURATION has two bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  read_register;
  logic [15:0] read_data;

  rpb_ring_node u_node (
    .ring_clk       (ring_clk),
    .reset_n        (ring_reset_n),
    .node           (node),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .write_valid    (write_valid),
    .write_register (write_register),
    .write_data     (write_data),
    .read_register  (read_register),
    .read_data      (read_data)
  );

  // CONFIGURATION and its transfer to the core
  logic [1:0] configuration_register;
  logic [1:0] configuration_transfer;
  logic       transfer_pending;
  logic       transfer_request;
  logic       transfer_acknowledge;
  logic       acknowledge_seen;
  logic       wanted;
  logic       configuration_write;

  assign configuration_write = write_valid && write_register == REGISTER_CONFIGURATION;

  rpb_sync u_wanted_sync (
    .clk      (ring_clk),
    .data_in  (configuration_wanted),
    .data_out (wanted)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      configuration_register <= '0;
      configuration_transfer <= '0;
      transfer_pending <= 1'b0;
      transfer_request <= 1'b0;
    end else begin
      if (configuration_write) begin
        configuration_register <= write_data[1:0];
        transfer_pending <= 1'b1;
      end else if (!transfer_request && !acknowledge_seen) begin
        transfer_pending <= 1'b0;
      end

      // The core asks by level and drops it one cycle after it takes a
      // transfer, so the drop reaches us before the acknowledge falls and
      // no second transfer starts. No transfer starts in the cycle of a
      // write, so every transfer carries each write before it. The transfer
      // value only changes while no request is out.
      if (!transfer_request && !acknowledge_seen && !configuration_write && (transfer_pending || wanted)) begin
        configuration_transfer <= configuration_register;
        transfer_request <= 1'b1;
      end else if (transfer_request && acknowledge_seen) begin
        transfer_request <= 1'b0;
      end
    end
  end

  rpb_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (transfer_acknowledge),
    .data_out (acknowledge_seen)
  );

  logic request_seen;
  logic request_taken;

  rpb_sync u_request_sync (
    .clk      (clk),
    .data_in  (transfer_request),
    .data_out (request_seen)
  );

  // The acknowledge follows the request in reset as well, so a transfer
  // requested before the release is never taken as new after it. The core
  // then asks again, and the answer carries every write made in its reset.
  always_ff @(posedge clk) begin
    request_taken <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configuration_update <= 1'b0;
      configuration_request <= '0;
    end else begin
      configuration_update <= request_seen && !request_taken;
      if (request_seen && !request_taken) begin
        configuration_request <= configuration_transfer;
      end
    end
  end

  assign transfer_acknowledge = request_taken;

  // snapshot of the read-only values
  logic [5:0]  snapshot_timer;
  logic        snapshot_toggle;
  logic [3:0]  snapshot_status;
  logic [15:0] snapshot_malformed;
  logic [8:0]  snapshot_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_timer <= '0;
      snapshot_toggle <= 1'b0;
      snapshot_status <= '0;
      snapshot_malformed <= '0;
      snapshot_free <= '0;
    end else begin
      snapshot_timer <= snapshot_timer + 6'd1;
      if (snapshot_timer == 6'd63) begin
        snapshot_toggle <= !snapshot_toggle;
        snapshot_status <= {status_configuration, status_memory_test, status_initializing};
        snapshot_malformed <= malformed_count;
        snapshot_free <= free_blocks;
      end
    end
  end

  logic       toggle_seen;
  logic       toggle_taken;
  logic       written;
  logic       written_taken;
  logic [1:0] written_snapshots;
  logic [3:0] ring_status;
  logic [15:0] ring_malformed;
  logic [8:0] ring_free;

  rpb_sync u_toggle_sync (
    .clk      (ring_clk),
    .data_in  (snapshot_toggle),
    .data_out (toggle_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      toggle_taken <= 1'b0;
      written <= 1'b0;
      written_taken <= 1'b0;
      written_snapshots <= '0;
      ring_status <= '0;
      ring_malformed <= '0;
      ring_free <= 9'd256;
    end else begin
      toggle_taken <= toggle_seen;

      // A CONFIGURATION write reads as initializing until the second snapshot
      // after the core took it, because a snapshot can be older than the write.
      if (configuration_write) begin
        written <= 1'b1;
        written_taken <= 1'b0;
        written_snapshots <= '0;
      end else if (written && !written_taken) begin
        written_taken <= transfer_request && acknowledge_seen && !transfer_pending;
      end else if (written && toggle_seen != toggle_taken) begin
        written_snapshots <= written_snapshots + 2'd1;
        written <= written_snapshots == 2'd0;
      end

      if (toggle_seen != toggle_taken) begin
        ring_status <= snapshot_status;
        ring_malformed <= snapshot_malformed;
        ring_free <= snapshot_free;
      end
    end
  end

  // read answers
  always_comb begin
    case (read_register)
      REGISTER_CONFIGURATION: read_data = {14'd0, configuration_register};
      REGISTER_STATUS: read_data = {10'd0, ring_status[3:2], 2'b00, ring_status[1], ring_status[0] || written};
      REGISTER_MALFORMED: read_data = ring_malformed;
      REGISTER_FREE_BLOCKS: read_data = {7'd0, ring_free};
      default: read_data = '0;
    endcase
  end

endmodule
