// Sequence state, purges and replays of one port group.
// An accepted ACK or NAK that moves a port's ACKD_SEQ leaves a purge pending
// for the new ACKD_SEQ, and a newer one replaces it. Once its descriptor has
// been written, the purge is taken into a held lookup that keeps its sequence
// number until its macro has no write, and the descriptor read a cycle later
// leaves as the purge command. A replay leaves only when no purge of its port
// is pending or in flight. After a link_reset the partition drops the
// tlp_stored of every TLP that it discards and ends later than the link_reset,
// and we drop the ones still on their way.
module rpb_ack_engine (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             initializing,
  input  logic             hold,
  output logic             idle,

  // accepted DLLP
  input  logic             accept_valid,
  input  logic             accept_nak,
  input  logic             accept_advance,
  input  logic [2:0]       accept_port,
  input  logic [11:0]      accept_sequence,
  output logic [7:0][11:0] acknowledged,
  output logic [7:0][11:0] last_transmit,

  // partition progress
  input  logic [7:0]       tlp_stored,
  input  logic             descriptor_valid,
  input  logic [2:0]       descriptor_port,
  input  logic [11:0]      descriptor_sequence,
  input  logic [7:0]       link_reset,
  output logic [7:0]       flush_pending,

  // replay timer
  output logic [7:0]       outstanding,
  output logic [7:0]       acknowledge_event,
  output logic [7:0]       nak_event,
  input  logic [7:0]       replay_request,

  // descriptor lookup
  output logic             lookup_valid,
  output logic [2:0]       lookup_port,
  output logic [8:0]       lookup_sequence,
  input  logic             lookup_accept,
  input  logic [28:0]      lookup_data,

  // commands to the partition
  output logic             purge_valid,
  output logic [2:0]       purge_port,
  output logic [11:0]      purge_sequence,
  output logic [28:0]      purge_descriptor,
  output logic             purge_flush,
  output logic             replay_valid,
  output logic [2:0]       replay_port
);

  logic [7:0]       clear;
  logic [7:0]       link_reset_seen;
  logic [7:0][3:0]  unwritten;
  logic [7:0]       purge_pending;
  logic [7:0]       replay_pending;
  logic [7:0][1:0]  link_reset_after;
  logic [7:0]       stored;
  logic [7:0]       arrived;

  logic [7:0]       advance_port;
  logic [7:0]       written;
  logic [7:0]       candidate;
  logic [7:0]       masked_candidate;
  logic [7:0]       chosen;
  logic [2:0]       chosen_port;
  logic             chosen_valid;
  logic [2:0]       last_port;

  logic             held_valid;
  logic [2:0]       held_port;
  logic [11:0]      held_sequence;
  logic             held_load;
  logic             issue;
  logic             read_valid;
  logic [2:0]       read_port;
  logic [11:0]      read_sequence;
  logic             read_done;

  logic             flush_waiting;
  logic             flush_go;
  logic [2:0]       flush_port;
  logic [7:0]       flush_chosen;

  logic [7:0]       purge_busy;
  logic [7:0]       replay_candidate;
  logic [7:0]       replay_chosen;
  logic [2:0]       replay_chosen_port;

  // per-port clear
  assign clear = link_reset | {8{initializing}};

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      advance_port[port] = accept_advance && accept_port == 3'(port);
    end
  end

  // TLPs taken, less those that a flush discards
  // An old TLP that ends by the last edge with link_reset high shows its
  // tlp_stored here up to three cycles after that edge, and the partition
  // drops the tlp_stored of the ones that end later. Old descriptors arrive up
  // to a cycle later still or carry a number below 0, so only a descriptor
  // with the number expected next counts as written.
  logic [2:0]  expected_port;
  logic [11:0] expected_sequence;

  assign expected_port = descriptor_port;
  assign expected_sequence = last_transmit[expected_port] - 12'(unwritten[expected_port]) + 12'd1;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      stored[port] = tlp_stored[port] && !link_reset_seen[port] && link_reset_after[port][0] == 1'b0;
      arrived[port] = descriptor_valid && descriptor_port == 3'(port) && descriptor_sequence == expected_sequence
                      && !link_reset_seen[port] && link_reset_after[port] == 2'b00;
    end
  end

  // sequence numbers, with NEXT_TRANSMIT_SEQ kept as the last one taken
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!reset_n || clear[port]) begin
        acknowledged[port] <= 12'hFFF;
        last_transmit[port] <= 12'hFFF;
      end else begin
        if (advance_port[port]) begin
          acknowledged[port] <= accept_sequence;
        end
        if (stored[port]) begin
          last_transmit[port] <= last_transmit[port] + 12'd1;
        end
      end
    end
  end

  // TLPs taken whose descriptor has not been written yet. A descriptor always
  // reaches us after its tlp_stored, and the descriptor credit of the ingress
  // keeps this count well under 16. The newest written sequence number is then
  // last_transmit less this count, so we keep no copy of it.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!reset_n || clear[port]) begin
        unwritten[port] <= 4'd0;
      end else if (stored[port] && !arrived[port]) begin
        unwritten[port] <= unwritten[port] + 4'd1;
      end else if (!stored[port] && arrived[port] && unwritten[port] != 4'd0) begin
        unwritten[port] <= unwritten[port] - 4'd1;
      end
    end
  end

  // TLPs taken and not acknowledged
  logic [7:0][11:0] outstanding_count;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      outstanding_count[port] = last_transmit[port] - acknowledged[port];
      outstanding[port] = last_transmit[port] != acknowledged[port];
    end
  end

  // events for the replay timer

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!reset_n) begin
        acknowledge_event[port] <= 1'b0;
        nak_event[port] <= 1'b0;
      end else begin
        acknowledge_event[port] <= advance_port[port] && !clear[port];
        nak_event[port] <= accept_valid && accept_nak && accept_port == 3'(port) && !clear[port];
      end
    end
  end

  // pending purges
  // A pending purge is for the port's ACKD_SEQ. Its descriptor has been
  // written when every TLP still without one lies past ACKD_SEQ.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      written[port] = outstanding_count[port] >= 12'(unwritten[port]);
    end
  end

  assign candidate = purge_pending & written & ~clear & {8{!hold}};

  // round-robin choice, starting after the port served last
  always_comb begin
    masked_candidate = candidate & ~((8'd2 << last_port) - 8'd1);
    chosen = 8'd0;
    chosen_port = 3'd0;
    for (int port = 7; port >= 0; port--) begin
      if (candidate[port]) begin
        chosen = 8'd1 << port;
        chosen_port = 3'(port);
      end
    end
    for (int port = 7; port >= 0; port--) begin
      if (masked_candidate[port]) begin
        chosen = 8'd1 << port;
        chosen_port = 3'(port);
      end
    end
  end

  assign chosen_valid = |candidate;
  assign held_load = (!held_valid || issue) && chosen_valid;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!reset_n || clear[port]) begin
        purge_pending[port] <= 1'b0;
      end else if (advance_port[port]) begin
        purge_pending[port] <= 1'b1;
      end else if (held_load && chosen[port]) begin
        purge_pending[port] <= 1'b0;
      end
    end
  end

  // held lookup
  assign flush_waiting = |flush_pending;
  assign lookup_valid = held_valid && !flush_waiting && !clear[held_port];
  assign lookup_port = held_port;
  assign lookup_sequence = held_sequence[8:0];
  assign issue = lookup_valid && lookup_accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      last_port <= 3'd0;
    end else if (held_load) begin
      held_valid <= 1'b1;
      last_port <= chosen_port;
    end else if (issue || clear[held_port]) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_port <= chosen_port;
      held_sequence <= acknowledged[chosen_port];
    end
  end

  // descriptor read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_port <= held_port;
      read_sequence <= held_sequence;
    end
  end

  assign read_done = read_valid && !clear[read_port];

  // flushes
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!reset_n || initializing) begin
        link_reset_seen[port] <= 1'b0;
        link_reset_after[port] <= 2'b00;
        flush_pending[port] <= 1'b0;
      end else begin
        link_reset_seen[port] <= link_reset[port];
        link_reset_after[port] <= {link_reset_after[port][0], link_reset_seen[port]};
        if (link_reset[port] && !link_reset_seen[port]) begin
          flush_pending[port] <= 1'b1;
        end else if (flush_go && flush_chosen[port]) begin
          flush_pending[port] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    flush_chosen = 8'd0;
    flush_port = 3'd0;
    for (int port = 7; port >= 0; port--) begin
      if (flush_pending[port]) begin
        flush_chosen = 8'd1 << port;
        flush_port = 3'(port);
      end
    end
  end

  assign flush_go = flush_waiting && !read_valid && !hold;

  // purge command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      purge_valid <= 1'b0;
    end else begin
      purge_valid <= read_done || flush_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done || flush_go) begin
      purge_port <= flush_go ? flush_port : read_port;
      purge_flush <= flush_go;
      purge_sequence <= read_sequence;
      purge_descriptor <= lookup_data;
    end
  end

  // replay command
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      purge_busy[port] = purge_pending[port]
                       || (held_valid && held_port == 3'(port))
                       || (read_valid && read_port == 3'(port));
    end
  end

  assign replay_candidate = replay_pending & ~purge_busy & ~clear & {8{!hold}};

  always_comb begin
    replay_chosen = 8'd0;
    replay_chosen_port = 3'd0;
    for (int port = 7; port >= 0; port--) begin
      if (replay_candidate[port]) begin
        replay_chosen = 8'd1 << port;
        replay_chosen_port = 3'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!reset_n || clear[port]) begin
        replay_pending[port] <= 1'b0;
      end else if (replay_request[port]) begin
        replay_pending[port] <= 1'b1;
      end else if (replay_chosen[port]) begin
        replay_pending[port] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= |replay_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (|replay_candidate) begin
      replay_port <= replay_chosen_port;
    end
  end

  assign idle = !held_valid && !read_valid;

endmodule
