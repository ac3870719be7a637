// ACK/NAK DLLP intake of one port group.
// The DLLP is registered at the pins, then checked in one cycle against the
// port's ACKD_SEQ and NEXT_TRANSMIT_SEQ, modulo 4096. The ack engine updates
// ACKD_SEQ at the edge that ends the check, so a DLLP right behind it for the
// same port is already checked against the new value. DLLPs outside the
// window, and every DLLP for a port in link reset, are dropped and counted.
module rpb_dllp_intake (
  input  logic             clk,
  input  logic             reset_early_n,
  input  logic             reset_n,

  // pins
  input  logic             dllp_valid,
  output logic             dllp_ready,
  input  logic             dllp_nak,
  input  logic [2:0]       dllp_port,
  input  logic [11:0]      dllp_sequence,

  // group state
  input  logic             testing,
  input  logic             testing_start,
  input  logic             initializing,
  input  logic [7:0][11:0] acknowledged,
  input  logic [7:0][11:0] last_transmit,
  input  logic [7:0]       link_reset,

  // accepted DLLP
  output logic             accept_valid,
  output logic             accept_nak,
  output logic             accept_advance,
  output logic [2:0]       accept_port,
  output logic [11:0]      accept_sequence,

  output logic [15:0]      dropped
);

  logic        initialized;
  logic        taken;
  logic        held_valid;
  logic        held_nak;
  logic [2:0]  held_port;
  logic [11:0] held_sequence;
  logic [11:0] offset;
  logic [11:0] limit;
  logic        in_window;
  logic        drop;

  // ready
  // We wait to see initialization start and end, after a reset and after a
  // memory test, because the partition raises its flag some cycles later.
  // testing_start is high in the first cycle of a memory test.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initialized <= 1'b0;
    end else begin
      if (testing_start) begin
        initialized <= 1'b0;
      end else if (initializing) begin
        initialized <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_early_n) begin
      dllp_ready <= 1'b0;
    end else begin
      dllp_ready <= initialized && !initializing && !testing;
    end
  end

  // pin register
  assign taken = dllp_valid && dllp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      held_nak <= dllp_nak;
      held_port <= dllp_port;
      held_sequence <= dllp_sequence;
    end
  end

  // window check
  assign offset = held_sequence - acknowledged[held_port];
  assign limit = last_transmit[held_port] - acknowledged[held_port];
  assign in_window = offset <= limit;

  assign accept_valid = held_valid && in_window && !link_reset[held_port];
  assign accept_nak = held_nak;
  assign accept_advance = accept_valid && offset != 12'd0;
  assign accept_port = held_port;
  assign accept_sequence = held_sequence;
  assign drop = held_valid && !accept_valid;

  // drop counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= 16'd0;
    end else if (drop && dropped != 16'hFFFF) begin
      dropped <= dropped + 16'd1;
    end
  end

endmodule
