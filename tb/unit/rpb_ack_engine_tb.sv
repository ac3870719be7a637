// Self-checking bench of one port group at the top: DLLP intake, ack engine,
// descriptor store and the replay timers, with a simple partition model.
`timescale 1ns/1ps

module rpb_ack_engine_tb;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic             reset_early_n;
  logic             reset_n;
  logic             testing;
  logic             initializing;
  logic [1:0]       configuration;

  logic             dllp_valid;
  logic             dllp_ready;
  logic             dllp_nak;
  logic [2:0]       dllp_port;
  logic [11:0]      dllp_sequence;

  logic [7:0]       link_up;
  logic [7:0]       link_reset;
  logic [7:0]       link_was_up;
  logic [7:0]       tlp_stored;
  logic             descriptor_valid;
  logic [2:0]       descriptor_port;
  logic [11:0]      descriptor_sequence;
  logic [28:0]      descriptor_data;
  logic [7:0]       replay_active;
  logic [7:0]       flush_pending;
  logic [15:0]      timeout;

  logic             accept_valid;
  logic             accept_nak;
  logic             accept_advance;
  logic [2:0]       accept_port;
  logic [11:0]      accept_sequence;
  logic [7:0][11:0] acknowledged;
  logic [7:0][11:0] last_transmit;
  logic [15:0]      dropped;
  logic             idle;
  logic [7:0]       outstanding;
  logic [7:0]       acknowledge_event;
  logic [7:0]       nak_event;
  logic [31:0]      replay_request;
  logic [31:0]      retrain_request;
  logic             lookup_valid;
  logic [2:0]       lookup_port;
  logic [8:0]       lookup_sequence;
  logic             lookup_accept;
  logic [28:0]      lookup_data;
  logic             purge_valid;
  logic [2:0]       purge_port;
  logic [11:0]      purge_sequence;
  logic [28:0]      purge_descriptor;
  logic             purge_flush;
  logic             replay_valid;
  logic [2:0]       replay_port;
  logic [1:0]       bist_fail;

  rpb_dllp_intake u_intake (
    .clk             (clk),
    .reset_early_n   (reset_early_n),
    .reset_n         (reset_n),
    .dllp_valid      (dllp_valid),
    .dllp_ready      (dllp_ready),
    .dllp_nak        (dllp_nak),
    .dllp_port       (dllp_port),
    .dllp_sequence   (dllp_sequence),
    .testing         (testing),
    .testing_start   (testing_start),
    .initializing    (initializing),
    .acknowledged    (acknowledged),
    .last_transmit   (last_transmit),
    .link_reset      (link_reset),
    .accept_valid    (accept_valid),
    .accept_nak      (accept_nak),
    .accept_advance  (accept_advance),
    .accept_port     (accept_port),
    .accept_sequence (accept_sequence),
    .dropped         (dropped)
  );

  rpb_ack_engine u_engine (
    .clk                 (clk),
    .reset_n             (reset_n),
    .initializing        (initializing),
    .hold                (testing),
    .idle                (idle),
    .accept_valid        (accept_valid),
    .accept_nak          (accept_nak),
    .accept_advance      (accept_advance),
    .accept_port         (accept_port),
    .accept_sequence     (accept_sequence),
    .acknowledged        (acknowledged),
    .last_transmit       (last_transmit),
    .tlp_stored          (tlp_stored),
    .descriptor_valid    (descriptor_valid),
    .descriptor_port     (descriptor_port),
    .descriptor_sequence (descriptor_sequence),
    .link_reset          (link_reset),
    .flush_pending       (flush_pending),
    .outstanding         (outstanding),
    .acknowledge_event   (acknowledge_event),
    .nak_event           (nak_event),
    .replay_request      (replay_request[7:0]),
    .lookup_valid        (lookup_valid),
    .lookup_port         (lookup_port),
    .lookup_sequence     (lookup_sequence),
    .lookup_accept       (lookup_accept),
    .lookup_data         (lookup_data),
    .purge_valid         (purge_valid),
    .purge_port          (purge_port),
    .purge_sequence      (purge_sequence),
    .purge_descriptor    (purge_descriptor),
    .purge_flush         (purge_flush),
    .replay_valid        (replay_valid),
    .replay_port         (replay_port)
  );

  rpb_descriptor_store u_store (
    .clk            (clk),
    .configuration  (configuration),
    .write_valid    (descriptor_valid),
    .write_port     (descriptor_port),
    .write_sequence (descriptor_sequence[8:0]),
    .write_data     (descriptor_data),
    .read_valid     (lookup_valid),
    .read_port      (lookup_port),
    .read_sequence  (lookup_sequence),
    .read_accept    (lookup_accept),
    .read_data      (lookup_data),
    .bist_active    (1'b0),
    .bist_enable    (1'b0),
    .bist_write     (1'b0),
    .bist_address   (8'd0),
    .bist_value     (1'b0),
    .bist_check     (1'b0),
    .bist_clear     (1'b1),
    .bist_fail      (bist_fail)
  );

  // The other three groups of the timer sit idle.
  rpb_replay_timer u_timer (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .timeout           (timeout),
    .link_up           ({24'd0, link_up}),
    .link_was_up       ({24'd0, link_was_up}),
    .link_reset        ({24'd0, link_reset}),
    .initializing      ({3'b000, initializing}),
    .outstanding       ({24'd0, outstanding}),
    .acknowledge_event ({24'd0, acknowledge_event}),
    .nak_event         ({24'd0, nak_event}),
    .replay_active     ({24'd0, replay_active}),
    .replay_request    (replay_request),
    .retrain_request   (retrain_request)
  );

  // checks and records
  int errors;
  int purges;
  int flushes;
  int replays;
  int retrains;
  int last_purge_sequence;
  int last_purge_cycle;
  int last_replay_cycle;
  int last_replay_port;
  int cycle;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [28:0] pattern(input int port, input int sequence_number);
    return 29'(port * 4096 + sequence_number) ^ 29'h0A5A5A5;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (purge_valid) begin
      if (purge_flush) begin
        flushes <= flushes + 1;
      end else begin
        purges <= purges + 1;
        last_purge_sequence <= int'(purge_sequence);
        last_purge_cycle <= cycle;
        check(purge_descriptor == pattern(int'(purge_port), int'(purge_sequence)), "purge carries the TLP's descriptor");
      end
    end
    if (replay_valid) begin
      replays <= replays + 1;
      last_replay_cycle <= cycle;
      last_replay_port <= int'(replay_port);
    end
    if (retrain_request != 32'd0) begin
      retrains <= retrains + 1;
    end
  end

  // first cycle of a memory test, as the sequencer marks it
  logic testing_before;
  logic testing_start;

  always @(posedge clk) begin
    testing_before <= testing;
  end
  assign testing_start = testing && !testing_before;

  // link_up a cycle late, low in link reset and until the flush is sent, as
  // the top gives it
  always @(posedge clk) begin
    link_was_up <= link_up & ~link_reset & ~flush_pending;
  end

  // The partition model shows each replay on replay_active for a few cycles,
  // and waits for the link and replays when it comes back.
  int active_left;
  logic link_seen;

  initial begin
    active_left = 0;
    link_seen = 1'b1;
  end

  always @(posedge clk) begin
    link_seen <= link_up[0];
    if (replay_valid || (link_up[0] && !link_seen)) begin
      active_left <= 6;
    end else if (active_left > 0) begin
      active_left <= active_left - 1;
    end
  end
  always_comb replay_active = {7'd0, !link_up[0] || (active_left > 0 && active_left < 5)};

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic store_tlp(input int port, input int sequence_number, input bit with_descriptor = 1'b1);
    descriptor_valid = with_descriptor;
    descriptor_port = 3'(port);
    descriptor_sequence = 12'(sequence_number);
    descriptor_data = pattern(port, sequence_number);
    tlp_stored = 8'd1 << port;
    tick();
    descriptor_valid = 1'b0;
    tlp_stored = 8'd0;
  endtask

  task automatic send_dllp(input logic [2:0] port, input logic [11:0] sequence_number, input bit nak);
    dllp_valid = 1'b1;
    dllp_port = port;
    dllp_sequence = sequence_number;
    dllp_nak = nak;
    tick();
    check(dllp_ready, "DLLP taken");
    dllp_valid = 1'b0;
  endtask

  initial begin
    errors = 0;
    purges = 0;
    flushes = 0;
    replays = 0;
    retrains = 0;
    last_purge_sequence = -1;
    last_purge_cycle = 0;
    last_replay_cycle = 0;
    last_replay_port = 0;
    cycle = 0;
    reset_early_n = 1'b0;
    reset_n = 1'b0;
    testing = 1'b0;
    initializing = 1'b0;
    configuration = 2'd0;
    dllp_valid = 1'b0;
    dllp_nak = 1'b0;
    dllp_port = 3'd0;
    dllp_sequence = 12'd0;
    link_up = 8'hFF;
    link_reset = 8'd0;
    tlp_stored = 8'd0;
    descriptor_valid = 1'b0;
    descriptor_port = 3'd0;
    descriptor_sequence = 12'd0;
    descriptor_data = 29'd0;
    timeout = 16'd3000;

    // reset and initialization
    tick(5);
    reset_early_n = 1'b1;
    tick();
    reset_n = 1'b1;
    tick(3);
    check(!dllp_ready, "ready low before initialization");
    initializing = 1'b1;
    tick(10);
    check(!dllp_ready, "ready low during initialization");
    initializing = 1'b0;
    tick(2);
    check(dllp_ready, "ready high after initialization");
    check(acknowledged[0] == 12'hFFF && last_transmit[0] == 12'hFFF, "sequence numbers after reset");
    check(idle && bist_fail == 2'b00, "engine idle and no memory test failure after reset");

    // ten TLPs on port 0
    for (int sequence_number = 0; sequence_number < 10; sequence_number++) begin
      store_tlp(0, sequence_number);
    end
    tick(2);
    check(last_transmit[0] == 12'd9, "NEXT_TRANSMIT_SEQ follows tlp_stored");
    check(outstanding[0], "port 0 has TLPs outstanding");

    // ACK inside the window
    send_dllp(0, 4, 1'b0);
    tick(6);
    check(acknowledged[0] == 12'd4, "ACK moves ACKD_SEQ");
    check(purges == 1 && last_purge_sequence == 4, "ACK gives one purge");

    // DLLPs outside the window
    send_dllp(0, 2, 1'b0);
    send_dllp(0, 20, 1'b0);
    tick(4);
    check(dropped == 16'd2, "two DLLPs dropped and counted");
    check(purges == 1, "no purge for dropped DLLPs");

    // NAK with progress: purge, then replay
    send_dllp(0, 6, 1'b1);
    tick(10);
    check(purges == 2 && last_purge_sequence == 6, "NAK purges first");
    check(replays == 1 && last_replay_cycle > last_purge_cycle, "replay after the purge");
    check(last_replay_port == 0, "replay for port 0");

    // NAK equal to ACKD_SEQ: replay only; ACK equal to ACKD_SEQ: nothing
    tick(10);
    send_dllp(0, 6, 1'b1);
    tick(10);
    check(purges == 2 && replays == 2, "NAK equal to ACKD_SEQ replays with no purge");
    send_dllp(0, 6, 1'b0);
    tick(10);
    check(purges == 2 && replays == 2 && dropped == 16'd2, "ACK equal to ACKD_SEQ does nothing");

    // ACKs back to back, each checked against the one before
    send_dllp(0, 7, 1'b0);
    send_dllp(0, 8, 1'b0);
    send_dllp(0, 5, 1'b0);
    send_dllp(0, 9, 1'b0);
    tick(10);
    check(acknowledged[0] == 12'd9, "back-to-back ACKs end at the newest");
    check(last_purge_sequence == 9, "last purge is the newest ACK");
    check(dropped == 16'd3, "an ACK behind a fresh ACK is dropped");
    check(!outstanding[0], "nothing outstanding");

    // a lookup waits for its descriptor
    store_tlp(0, 10, 1'b0);
    tick(2);
    send_dllp(0, 10, 1'b0);
    tick(10);
    check(last_purge_sequence == 9, "purge waits for the descriptor");
    descriptor_valid = 1'b1;
    descriptor_port = 3'd0;
    descriptor_sequence = 12'd10;
    descriptor_data = pattern(0, 10);
    tick();
    descriptor_valid = 1'b0;
    tick(6);
    check(last_purge_sequence == 10, "purge goes once the descriptor is written");

    // replay timer: three timeouts replay, the fourth asks for retraining
    timeout = 16'd40;
    store_tlp(0, 11);
    tick(2);
    for (int round = 1; round <= 3; round++) begin
      tick(60);
      check(replays == 2 + round, $sformatf("timeout %0d replays (%0d)", round, replays));
    end
    tick(60);
    check(replays == 5 && retrains == 1, "fourth timeout raises retrain_request and no replay");
    tick(100);
    check(replays == 5 && retrains == 1, "no replay until the link has been down");
    link_up[0] = 1'b0;
    tick(10);
    link_up[0] = 1'b1;
    tick(60);
    check(replays == 6, "timer runs again after the link came back");

    // an ACK resets REPLAY_NUM
    send_dllp(0, 11, 1'b0);
    tick(10);
    check(u_timer.g_port[0].replay_num == 2'd0, "ACK clears REPLAY_NUM");

    // link reset: one flush, state back to reset values, DLLPs dropped
    store_tlp(0, 12);
    link_reset[0] = 1'b1;
    tick(6);
    check(flushes == 1, "link reset sends one flush purge");
    check(acknowledged[0] == 12'hFFF && last_transmit[0] == 12'hFFF, "link reset clears the sequence numbers");
    send_dllp(0, 12, 1'b0);
    tick(4);
    check(dropped == 16'd4, "DLLP for a port in link reset is dropped");
    link_reset[0] = 1'b0;
    tick(4);

    // TLPs that end up to the last cycle of a short link reset are still on
    // their way for two cycles after it and are not counted. Later ones are
    // the partition's new TLPs.
    link_up[0] = 1'b0;
    tick(4);
    link_reset[0] = 1'b1;
    tick();
    link_reset[0] = 1'b0;
    store_tlp(0, 13, 1'b0);
    store_tlp(0, 14, 1'b0);
    tick(2);
    check(flushes == 2, "a link reset of one cycle sends one flush purge");
    check(last_transmit[0] == 12'hFFF, "tlp_stored in the two cycles after a short link reset is not counted");
    store_tlp(0, 0, 1'b0);
    tick(2);
    check(last_transmit[0] == 12'd0, "tlp_stored three cycles after a short link reset is counted");

    // Descriptors of discarded TLPs, numbered below 0 or sent in the cycles
    // after link_reset, are not taken for the new TLP's.
    descriptor_valid = 1'b1;
    descriptor_port = 3'd0;
    descriptor_sequence = 12'hFFF;
    descriptor_data = pattern(0, 4095);
    tick();
    descriptor_valid = 1'b0;
    link_up[0] = 1'b1;
    send_dllp(0, 0, 1'b0);
    tick(10);
    check(last_purge_sequence == 11, "ACK 0 waits for the descriptor of the new TLP 0");
    descriptor_valid = 1'b1;
    descriptor_sequence = 12'd0;
    descriptor_data = pattern(0, 0);
    tick();
    descriptor_valid = 1'b0;
    tick(6);
    check(last_purge_sequence == 0, "ACK 0 purges with the new TLP 0's descriptor");
    send_dllp(0, 1, 1'b0);
    tick(6);
    check(dropped == 16'd5 && acknowledged[0] == 12'd0, "the window after the flush holds TLP 0 alone");

    // another port in 4x4, with descriptor writes on the lookup's macro
    configuration = 2'd2;
    for (int sequence_number = 0; sequence_number < 6; sequence_number++) begin
      store_tlp(3, sequence_number);
    end
    tick(2);
    dllp_valid = 1'b1;
    dllp_port = 3'd3;
    dllp_sequence = 12'd2;
    dllp_nak = 1'b0;
    descriptor_valid = 1'b1;
    descriptor_port = 3'd1;
    descriptor_sequence = 12'd0;
    descriptor_data = pattern(1, 0);
    tick();
    dllp_valid = 1'b0;
    for (int sequence_number = 2; sequence_number < 12; sequence_number += 2) begin
      descriptor_sequence = 12'(sequence_number);
      descriptor_data = pattern(1, sequence_number);
      tick();
    end
    descriptor_valid = 1'b0;
    tick(6);
    check(last_purge_sequence == 2, "lookup waits while its macro is written, then completes");

    tick(20);
    check(replay_request[31:8] == 24'd0, "idle groups of the timer stay quiet");
    if (errors == 0) begin
      $display("rpb_ack_engine_tb PASS (%0d purges, %0d replays, %0d DLLPs dropped)", purges, replays, dropped);
    end else begin
      $display("rpb_ack_engine_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("rpb_ack_engine_tb FAIL (watchdog)");
    $finish;
  end

endmodule
