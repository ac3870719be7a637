// Unit testbench of rpb_partition with a behavioural top: ACK purges, replays and link state.

// The bench keeps its model in plain variables of clocked blocks and narrows
// integers freely, so those lint rules for synthesizable code are off here.
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

module rpb_partition_tb;
  import rpb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  // partition ports
  logic [7:0]   ingress_valid;
  logic [7:0]   ingress_ready;
  logic [511:0] ingress_data;
  logic [23:0]  ingress_port;
  logic [7:0]   ingress_first;
  logic [7:0]   ingress_last;
  logic [7:0]   egress_valid;
  logic [511:0] egress_data;
  logic [23:0]  egress_port;
  logic [7:0]   egress_first;
  logic [7:0]   egress_last;
  logic         descriptor_valid;
  logic [2:0]   descriptor_port;
  logic [11:0]  descriptor_sequence;
  logic [28:0]  descriptor_data;
  logic [7:0]   tlp_stored;
  logic         purge_valid;
  logic [2:0]   purge_port;
  logic [11:0]  purge_sequence;
  logic [28:0]  purge_descriptor;
  logic         purge_flush;
  logic         replay_valid;
  logic [2:0]   replay_port;
  logic [7:0]   replay_active;
  logic [7:0]   port_enable;
  logic [7:0]   link_reset = '0;
  logic [1:0]   configuration;
  logic         initializing;
  logic         mbist_start;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  rpb_partition dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .partition_id        (2'd2),
    .ingress_valid       (ingress_valid),
    .ingress_ready       (ingress_ready),
    .ingress_data        (ingress_data),
    .ingress_port        (ingress_port),
    .ingress_first       (ingress_first),
    .ingress_last        (ingress_last),
    .egress_valid        (egress_valid),
    .egress_data         (egress_data),
    .egress_port         (egress_port),
    .egress_first        (egress_first),
    .egress_last         (egress_last),
    .descriptor_valid    (descriptor_valid),
    .descriptor_port     (descriptor_port),
    .descriptor_sequence (descriptor_sequence),
    .descriptor_data     (descriptor_data),
    .tlp_stored          (tlp_stored),
    .purge_valid         (purge_valid),
    .purge_port          (purge_port),
    .purge_sequence      (purge_sequence),
    .purge_descriptor    (purge_descriptor),
    .purge_flush         (purge_flush),
    .replay_valid        (replay_valid),
    .replay_port         (replay_port),
    .replay_active       (replay_active),
    .port_enable         (port_enable),
    .link_reset          (link_reset),
    .configuration       (configuration),
    .initializing        (initializing),
    .mbist_start         (mbist_start),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_enable         (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  localparam logic [2:0] NODE = 3'd3;

  // bench state
  string       test;
  bit          verbose;
  int          trace_from;
  int          trace_to;
  int          cycle;
  int          errors;
  int          bench_configuration;
  int          ports;
  int          epoch;
  bit          traffic_on;
  bit          purges_on;
  bit          replays_on;
  bit          link_toggle_on;
  int          gap_percent;
  int          max_length;
  int          min_length;
  int          rate_cycles;
  int          rate_beats;
  int          rate_inside;
  int          rate_boundary;
  int          malformed_inject;
  int          malformed_sent;
  int          latency_worst;
  int          latency_late;
  int          latency_count;
  int          grant_stalls;
  int          writer_stalls;
  int          span_stalls;
  int          slot_stalls;

  // TLPs taken per port, since the last re-initialization
  int          taken_length[8][$];
  int          taken_start_word[8][$];
  bit          taken_bad[8][$];
  int          taken_words[8];
  int          acked[8];
  int          delivered[8];
  int          stored_count[8];
  int          descriptor_seen[8];
  logic [28:0] descriptor_of[8][$];

  function automatic int dw_per_beat();
    return 16 >> bench_configuration;
  endfunction

  function automatic int slices_per_port();
    return 8 >> bench_configuration;
  endfunction

  function automatic int words_of(input int length);
    int unit_dw;
    unit_dw = (bench_configuration == 0) ? 16 : (bench_configuration == 1) ? 8 : 4;
    return ((length + unit_dw - 1) / unit_dw) * (unit_dw / 4);
  endfunction

  function automatic logic [31:0] content(input int port, input int index, input int dw, input int length);
    if (dw == 0) begin
      return {4'd0, 12'(index), 5'd0, 11'(length)};
    end
    return {3'(port), 12'(index), 11'(dw), 6'(epoch)};
  endfunction

  // ingress driver
  int          send_index[8];
  int          send_beat[8];
  int          send_length[8];
  int          send_error[8];
  bit          offering[8];
  int          accept_cycle[8][$];
  int          first_unsent[8];

  function automatic int beats_of(input int length);
    return (length + dw_per_beat() - 1) / dw_per_beat();
  endfunction

  task automatic offer(input int port);
    int first;
    int last_dw;
    int beat_dw_first;
    first = port * slices_per_port();
    beat_dw_first = send_beat[port] * dw_per_beat();
    last_dw = send_length[port] - 1;
    for (int i = 0; i < slices_per_port(); i++) begin
      int s;
      int dw_low;
      int dw_high;
      logic [31:0] low;
      logic [31:0] high;
      s = first + i;
      dw_low = beat_dw_first + 2 * i;
      dw_high = dw_low + 1;
      low = content(port, send_index[port], dw_low, send_length[port]);
      high = content(port, send_index[port], dw_high, send_length[port]);
      if (dw_low == 0) begin
        case (send_error[port])
          2: low[27:16] = low[27:16] + 12'd5;
          5: low[10:0] = 11'd1;
          default: ;
        endcase
      end
      ingress_data[64 * s +: 64] <= {high, low};
      ingress_valid[s] <= dw_low <= last_dw;
      ingress_port[3 * s +: 3] <= (send_error[port] == 1 && i == 0) ? 3'(port + 1) : 3'(port);
      ingress_first[s] <= dw_low == 0 && send_error[port] != 3;
      ingress_last[s] <= (dw_low == last_dw || dw_high == last_dw)
                      || (send_error[port] == 4 && dw_low == 0);
    end
  endtask

  task automatic next_tlp(input int port);
    send_index[port] = taken_length[port].size();
    send_beat[port] = 0;
    send_length[port] = min_length + ($urandom % (max_length - min_length + 1));
    send_error[port] = 0;
    if (malformed_inject > 0 && ($urandom % 4) == 0) begin
      send_error[port] = 1 + ($urandom % 5);
      malformed_inject--;
      malformed_sent++;
      if (send_error[port] == 5) begin
        send_length[port] = 2;
      end
      // a last flag on the first slice is only wrong if the TLP goes on
      if (send_error[port] == 4 && send_length[port] < 3) begin
        send_length[port] = 3;
      end
    end
  endtask

  task automatic clear_port_model(input int port);
    taken_length[port].delete();
    taken_start_word[port].delete();
    taken_bad[port].delete();
    descriptor_of[port].delete();
    accept_cycle[port].delete();
    taken_words[port] = 0;
    acked[port] = 0;
    delivered[port] = 0;
    stored_count[port] = 0;
    descriptor_seen[port] = 0;
    first_unsent[port] = 0;
    offering[port] = 1'b0;
  endtask

  // egress checker state
  int          receive_index[8];
  int          receive_dw[8];
  int          receive_length[8];
  bit          receive_fresh[8];
  bit          rewind_allowed[8];
  int          rewind_low[8];
  bit          link_cut[8];

  function automatic void fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // one DW arriving at the egress of a port; returns whether the TLP ended
  function automatic bit receive(input int port, input logic [31:0] value, input bit first_flag);
    bit ended;
    if (receive_dw[port] == 0) begin
      int index;
      // A replay cut by a link going down may have rewound the model behind
      // TLPs that were acknowledged since, and those are never sent again.
      if (link_cut[port]) begin
        link_cut[port] = 1'b0;
        if (receive_index[port] < acked[port]) begin
          receive_index[port] = acked[port];
        end
      end
      index = receive_index[port] - ((receive_index[port] - 32'(value[27:16])) & 4095);
      if (!first_flag) begin
        fail($sformatf("port %0d: TLP start without first flag", port));
      end
      if (receive_index[port] < taken_bad[port].size() && taken_bad[port][receive_index[port]]) begin
        index = receive_index[port];
      end else if (index != receive_index[port]) begin
        if (rewind_allowed[port] && index >= rewind_low[port] && index < receive_index[port]) begin
          rewind_allowed[port] = 1'b0;
        end else begin
          fail($sformatf("port %0d: TLP %0d on egress, %0d expected", port, index, receive_index[port]));
        end
      end
      receive_index[port] = index;
      if (index >= taken_length[port].size()) begin
        fail($sformatf("port %0d: TLP %0d on egress was never taken", port, index));
        receive_length[port] = 2;
      end else begin
        receive_length[port] = taken_length[port][index];
      end
      receive_fresh[port] = index >= first_unsent[port];
    end else begin
      if (first_flag) begin
        fail($sformatf("port %0d: first flag inside TLP %0d", port, receive_index[port]));
      end
      if (!taken_bad[port][receive_index[port]]
          && value != content(port, receive_index[port], receive_dw[port], receive_length[port])) begin
        fail($sformatf("port %0d: TLP %0d DW %0d is %h", port, receive_index[port], receive_dw[port], value));
      end
    end
    receive_dw[port]++;
    ended = receive_dw[port] == receive_length[port];
    if (ended) begin
      if (receive_fresh[port]) begin
        first_unsent[port] = receive_index[port] + 1;
      end
      receive_index[port]++;
      if (receive_index[port] > delivered[port]) begin
        delivered[port] = receive_index[port];
      end
      receive_dw[port] = 0;
    end
    return ended;
  endfunction

  // ingress drive, after the handshake of this edge
  task automatic drive_ingress();
    if (!dut.reset_n) begin
      ingress_valid <= '0;
      for (int p = 0; p < 8; p++) begin
        offering[p] = 1'b0;
      end
    end else begin
      for (int p = 0; p < ports; p++) begin
        if (!offering[p] && traffic_on && ($urandom % 100) >= gap_percent) begin
          next_tlp(p);
          offering[p] = 1'b1;
        end
        if (offering[p] && (send_beat[p] == 0 || ($urandom % 100) >= gap_percent / 4)) begin
          offer(p);
        end else begin
          for (int i = 0; i < slices_per_port(); i++) begin
            ingress_valid[p * slices_per_port() + i] <= 1'b0;
          end
        end
      end
    end
  endtask

  // sample at every rising edge, drive with nonblocking assignments
  logic [7:0] port_enable_previous;
  int         down_countdown[8];
  int         replay_wait[8];
  logic [7:0] flush_wanted = '0;
  int         reset_low_cycles;
  int         ready_after_reset = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < 8; p++) begin
      if (dut.u_ingress.s1_valid[p] && dut.u_ingress.s1_first[p] && !dut.u_ingress.granted[p] && !dut.start_grant[p]) begin
        grant_stalls++;
      end
      if (dut.u_ingress.s1_valid[p] && !dut.writer_ready[p]) begin
        writer_stalls++;
        if (!dut.u_writer.block_ready[p]) begin
          span_stalls++;
        end
        // a word that lost its bank found no staging slot
        if (dut.u_writer.block_ready[p]) begin
          slot_stalls++;
        end
      end
    end
    if (verbose && cycle >= trace_from && cycle < trace_to) begin
      $display("c%0d flush_done %b purge %b %b %0d quiet %b", cycle, dut.discard_ready, dut.purge_valid_q, dut.purge_flush_q, dut.purge_port_q, dut.port_quiet);
      $display("c%0d pe %b peq %b muted %b open %b s2v %b s2f %b s2l %b eg %b egf %b egl %b pool %b ps %b busy %b quiet %b rdw %0d ri %0d",
        cycle, port_enable, dut.port_enable_q, dut.u_egress.muted, dut.u_egress.open, dut.centre_valid, dut.centre_first, dut.centre_last,
        egress_valid, egress_first, egress_last, dut.pool_valid, dut.pool_sending, dut.replay_busy, dut.port_quiet, receive_dw[2], receive_index[2]);
    end
    if (verbose && cycle >= trace_from && cycle < trace_to) begin
      for (int b = 0; b < 8; b++) begin
        if (1) begin
          $display("   bank %0d read %b row %h write %b row %h xdata %b wnext %b data %h", b, dut.read_request[b], dut.read_row[b],
                   dut.write_valid[b], dut.write_row[b], $isunknown(dut.read_data[b]), dut.bank_write_next[b], dut.read_data[b]);
        end
      end
    end
    // The pass-through sends every new beat from the skid's copy, which only
    // holds if no beat is ever taken while the skid is full.
    for (int p = 0; p < 8; p++) begin
      if (dut.reset_n && dut.u_ingress.accept[p] && dut.u_ingress.skid_valid[p]) begin
        fail($sformatf("port %0d: beat taken while its skid entry is full", p));
      end
    end
    if (dut.reset_n && ($isunknown(dut.write_valid) || $isunknown(dut.read_request))) begin
      fail($sformatf("bank request unknown: write %b read %b", dut.write_valid, dut.read_request));
    end
    for (int b = 0; b < 8; b++) begin
      if (dut.reset_n && ((dut.write_valid[b] && $isunknown(dut.write_row[b]))
                          || (dut.read_request[b] && $isunknown(dut.read_row[b])))) begin
        fail($sformatf("bank %0d row unknown: write %b %h read %b %h", b, dut.write_valid[b], dut.write_row[b],
                       dut.read_request[b], dut.read_row[b]));
      end
    end
    if (verbose && cycle >= trace_from - 3000 && cycle < trace_to) begin
      for (int b = 0; b < 8; b++) begin
        if (dut.write_valid[b] && dut.write_row[b] == 8'hc0) begin
          $display("   write bank %0d row c0 at %0d", b, cycle);
        end
      end
      if (dut.block_take[2]) begin
        $display("   port 2 takes block %h ordinal %h at %0d", dut.block_number[2], dut.block_ordinal[2], cycle);
      end
    end
    if (verbose && cycle % 500 == 0) begin
      $display("cycle %0d ready %b valid %b egress %b offering %0d%0d%0d%0d taken %0d delivered %0d s1 %b grant %b wready %b budget %0d assured %b busy %b",
               cycle, ingress_ready, ingress_valid, egress_valid, offering[0], offering[1], offering[2], offering[3],
               taken_length[0].size(), delivered[0], dut.u_ingress.s1_valid, dut.start_grant, dut.writer_ready,
               dut.start_budget, dut.start_assured, dut.replay_busy);
    end

    // every replay command shows on replay_active
    for (int p = 0; p < 8; p++) begin
      if (replay_active[p]) begin
        replay_wait[p] = 0;
      end else if (replay_wait[p] > 0) begin
        replay_wait[p]++;
        if (replay_wait[p] > 8) begin
          fail($sformatf("port %0d: replay command not seen on replay_active", p));
          replay_wait[p] = 0;
        end
      end
    end
    if (replay_valid) begin
      replay_wait[replay_port] = 1;
    end
    if (scan_out != 0) begin
      fail("scan outputs not low");
    end
    if (dut.reset_n && cycle > 100
        && $isunknown({ingress_ready, egress_valid, egress_first, egress_last, egress_port, descriptor_valid,
                       tlp_stored, replay_active, configuration, initializing, mbist_done, mbist_fail})) begin
      fail("a control output is unknown");
    end

    // nothing is taken or sent while the core is in reset
    if (!dut.reset_n) begin
      if (ingress_ready != 0) begin
        fail($sformatf("ready %b during core reset", ingress_ready));
      end
      if (egress_valid != 0) begin
        fail($sformatf("egress valid %b during core reset", egress_valid));
      end
      reset_low_cycles++;
      ready_after_reset = 0;
    end else if (ready_after_reset >= 0) begin
      if (ingress_ready != 0 && ready_after_reset < 256) begin
        fail($sformatf("ready %0d cycles after core reset", ready_after_reset));
      end
      ready_after_reset++;
    end

    for (int p = 0; p < 8; p++) begin
      if (down_countdown[p] > 0) begin
        down_countdown[p]--;
        if (down_countdown[p] == 0) begin
          receive_dw[p] = 0;
          link_cut[p] = 1'b1;
          accept_cycle[p].delete();
          first_unsent[p] = taken_length[p].size() + 1000000;
        end
      end
    end

    if (dut.reset_n) begin
      // line rate: beats taken, and ready low while a beat is offered
      if (traffic_on) begin
        rate_cycles++;
        for (int p = 0; p < ports; p++) begin
          int first;
          first = p * slices_per_port();
          if (offering[p] && ingress_valid[first]) begin
            if (ingress_ready[first]) begin
              rate_beats++;
            end else if (send_beat[p] == 0) begin
              rate_boundary++;
            end else begin
              rate_inside++;
            end
          end
        end
      end

      // ingress handshake
      for (int p = 0; p < ports; p++) begin
        int first;
        first = p * slices_per_port();
        if (offering[p] && ingress_valid[first] && ingress_ready[first]) begin
          if (send_beat[p] == 0) begin
            taken_length[p].push_back(send_length[p] == 1 ? 2 : send_length[p]);
            taken_start_word[p].push_back(taken_words[p]);
            taken_bad[p].push_back(send_error[p] != 0);
            taken_words[p] += words_of(send_length[p]);
          end
          accept_cycle[p].push_back(cycle);
          send_beat[p]++;
          if (send_beat[p] == beats_of(send_length[p])) begin
            offering[p] = 1'b0;
          end
        end
      end

      // egress
      for (int s = 0; s < 8; s++) begin
        int p;
        int offset;
        p = s / slices_per_port();
        offset = s % slices_per_port();
        if (egress_valid[s]) begin
          bit ended;
          bit fresh_beat;
          if (egress_port[3 * s +: 3] != 3'(p)) begin
            fail($sformatf("slice %0d carries tag %0d", s, egress_port[3 * s +: 3]));
          end
          ended = receive(p, egress_data[64 * s +: 32], egress_first[s]);
          fresh_beat = receive_fresh[p];
          if (!ended) begin
            ended = receive(p, egress_data[64 * s + 32 +: 32], 1'b0);
          end
          if (egress_last[s] != ended) begin
            fail($sformatf("port %0d: last flag %0d on slice %0d", p, egress_last[s], s));
          end
          if (offset == 0 && fresh_beat && accept_cycle[p].size() > 0) begin
            int latency;
            latency = cycle - accept_cycle[p].pop_front();
            latency_count++;
            if (latency > latency_worst) begin
              latency_worst = latency;
            end
            if (latency != 3) begin
              latency_late++;
              if (verbose && latency_late < 10) begin
                $display("cycle %0d port %0d latency %0d", cycle, p, latency);
              end
            end
          end
        end else if (egress_first[s] || egress_last[s]) begin
          fail($sformatf("slice %0d: flags without valid", s));
        end
      end
    end

    // A port that goes down loses what it was sending. The egress stops two
    // edges after the pin, behind the input register and S3.
    for (int p = 0; p < 8; p++) begin
      if (port_enable_previous[p] && !port_enable[p]) begin
        down_countdown[p] = 2;
      end
    end
    port_enable_previous <= port_enable;
    drive_ingress();

    // top: TLPs taken and their descriptors
    for (int p = 0; p < 8; p++) begin
      if (tlp_stored[p]) begin
        stored_count[p]++;
      end
    end
    if (descriptor_valid) begin
      int p;
      int index;
      int end_dw;
      logic [28:0] expected;
      p = int'(descriptor_port);
      index = descriptor_seen[p];
      if (descriptor_sequence != 12'(index)) begin
        fail($sformatf("port %0d: descriptor sequence %0d, %0d expected", p, descriptor_sequence, index));
      end
      if (index < taken_length[p].size()) begin
        end_dw = taken_start_word[p][index] * 4 + taken_length[p][index] - 1;
        if (descriptor_data[4:0] != 5'(end_dw % 32) || descriptor_data[12:5] != 8'(end_dw / 32)) begin
          fail($sformatf("port %0d: descriptor %0d offset %0d ordinal %0d, %0d and %0d expected", p, index,
                         descriptor_data[4:0], descriptor_data[12:5], end_dw % 32, end_dw / 32));
        end
      end else begin
        fail($sformatf("port %0d: descriptor %0d for a TLP not taken", p, index));
      end
      expected = descriptor_data;
      descriptor_of[p].push_back(expected);
      descriptor_seen[p]++;
    end
  end

  // top: ACKs, replays and link state
  always @(posedge clk) begin
    purge_valid <= 1'b0;
    purge_flush <= 1'b0;
    replay_valid <= 1'b0;
    if (flush_wanted != 0) begin
      for (int p = 7; p >= 0; p--) begin
        if (flush_wanted[p]) begin
          purge_valid <= 1'b1;
          purge_flush <= 1'b1;
          purge_port <= 3'(p);
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (flush_wanted[p]) begin
          flush_wanted[p] = 1'b0;
          break;
        end
      end
    end else if (dut.reset_n && !initializing) begin
      int p;
      p = $urandom % ports;
      if (replays_on && ($urandom % 400) == 0 && acked[p] < taken_length[p].size() && port_enable[p]) begin
        replay_valid <= 1'b1;
        replay_port <= 3'(p);
        // Purges that come during a running replay wait for its end, so a
        // replay that restarts it may begin as early as the running one.
        if (!replay_active[p]) begin
          rewind_low[p] = acked[p];
        end
        rewind_allowed[p] = 1'b1;
        if (verbose) begin
          $display("c%0d replay port %0d from %0d, receiving %0d dw %0d", cycle, p, acked[p], receive_index[p], receive_dw[p]);
        end
      end else if (purges_on) begin
        int limit;
        p = cycle % ports;
        limit = delivered[p] < descriptor_seen[p] ? delivered[p] : descriptor_seen[p];
        if (acked[p] < limit) begin
          int target;
          target = ($urandom % 2 == 0) ? limit - 1 : acked[p] + ($urandom % (limit - acked[p]));
          purge_valid <= 1'b1;
          purge_port <= 3'(p);
          purge_sequence <= 12'(target);
          purge_descriptor <= descriptor_of[p][target];
          acked[p] = target + 1;
        end
      end
      if (link_toggle_on && ($urandom % 2000) == 0) begin
        port_enable[p] <= !port_enable[p];
        if (!port_enable[p]) begin
          replay_valid <= 1'b1;
          replay_port <= 3'(p);
          if (!replay_active[p]) begin
            rewind_low[p] = acked[p];
          end
          rewind_allowed[p] = 1'b1;
        end
      end
    end
  end

  // register ring
  logic [31:0] ring_answer;

  // Ring frames change on the falling edge, away from the node's sampling edge.
  task automatic ring_access(input bit read, input int register, input int value);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {read, NODE, 4'(register), 8'd0, 16'(value)};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    if (!ring_out_valid) begin
      fail($sformatf("ring frame lost (out %b %h)", ring_out_valid, ring_out_data));
    end
    ring_answer = ring_out_data;
  endtask

  // common tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_initialized();
    int limit;
    limit = 0;
    while (!initializing && limit < 100) begin
      @(posedge clk);
      limit++;
    end
    while (initializing) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic drain_traffic();
    traffic_on = 1'b0;
    while (1) begin
      bit busy;
      busy = 1'b0;
      for (int p = 0; p < 8; p++) begin
        busy |= offering[p];
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
    end
    wait_cycles(200);
  endtask

  task automatic check_delivered(input string name);
    for (int p = 0; p < ports; p++) begin
      if (port_enable[p] && delivered[p] != taken_length[p].size()) begin
        fail($sformatf("%s: port %0d delivered %0d of %0d TLPs", name, p, delivered[p],
                       taken_length[p].size()));
      end
      if (stored_count[p] != taken_length[p].size()) begin
        fail($sformatf("%s: port %0d reported %0d of %0d TLPs taken", name, p, stored_count[p],
                       taken_length[p].size()));
      end
      if (descriptor_seen[p] != taken_length[p].size()) begin
        fail($sformatf("%s: port %0d sent %0d of %0d descriptors", name, p, descriptor_seen[p],
                       taken_length[p].size()));
      end
    end
  endtask

  task automatic start_configuration(input int value);
    bench_configuration = value;
    ports = 1 << value;
    epoch++;
    for (int p = 0; p < 8; p++) begin
      clear_port_model(p);
      receive_index[p] = 0;
      receive_dw[p] = 0;
      receive_fresh[p] = 1'b0;
      rewind_allowed[p] = 1'b0;
      link_cut[p] = 1'b0;
    end
  endtask

  task automatic run_traffic(input string name, input int cycles);
    int total;
    traffic_on = 1'b1;
    wait_cycles(cycles);

    // links come back up, and each port that was down replays
    link_toggle_on = 1'b0;
    @(posedge clk);
    for (int p = 0; p < 8; p++) begin
      if (!port_enable[p]) begin
        if (!replay_active[p]) begin
          rewind_low[p] = acked[p];
        end
        rewind_allowed[p] = 1'b1;
      end
    end
    port_enable <= '1;
    if (verbose) begin
      $display("%s: drain from cycle %0d", name, cycle);
    end
    drain_traffic();
    port_enable <= '1;
    wait_cycles(400);
    check_delivered(name);
    total = 0;
    for (int p = 0; p < ports; p++) begin
      total += taken_length[p].size();
    end
    $display("%s: configuration %0d, %0d TLPs, worst fresh latency %0d, %0d late of %0d, stalls: grant %0d, writer %0d, block %0d, slot %0d",
             name, bench_configuration, total, latency_worst, latency_late, latency_count, grant_stalls, writer_stalls,
             span_stalls, slot_stalls);
    span_stalls = 0;
    slot_stalls = 0;
    grant_stalls = 0;
    writer_stalls = 0;
    if (total == 0) begin
      fail($sformatf("%s: no traffic", name));
    end
  endtask

  task automatic change_configuration(input int value);
    drain_traffic();
    ring_access(1'b0, 0, value);
    wait_initialized();
    if (configuration != 2'(value)) begin
      fail($sformatf("configuration %0d in force, %0d written", configuration, value));
    end
    start_configuration(value);
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = 0;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = 0;
    end
    errors = 0;
    cycle = 0;
    epoch = 0;
    traffic_on = 1'b0;
    purges_on = 1'b1;
    replays_on = 1'b0;
    link_toggle_on = 1'b0;
    gap_percent = 10;
    max_length = 40;
    min_length = 2;
    malformed_inject = 0;
    malformed_sent = 0;
    latency_worst = 0;
    latency_late = 0;
    latency_count = 0;
    ingress_valid = '0;
    ingress_data = '0;
    ingress_port = '0;
    ingress_first = '0;
    ingress_last = '0;
    purge_valid = 1'b0;
    purge_port = '0;
    purge_sequence = '0;
    purge_descriptor = '0;
    purge_flush = 1'b0;
    replay_valid = 1'b0;
    replay_port = '0;
    port_enable = '1;
    port_enable_previous = '1;
    mbist_start = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    start_configuration(0);

    // Both resets are held for more than four cycles of the ring clock, and the
    // ring leaves reset first, so the core takes a defined configuration.
    repeat (50) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait_initialized();
    $display("initialized at cycle %0d", cycle);

    // pass-through and replay in every configuration
    if (test == "all" || test == "traffic") begin
      for (int c = 0; c < 4; c++) begin
        if (c != bench_configuration) begin
          change_configuration(c);
        end
        replays_on = 1'b0;
        latency_late = 0;
        run_traffic("pass_through", 3000);
        if (latency_late != 0) begin
          fail($sformatf("%0d fresh beats left later than three cycles", latency_late));
        end
        replays_on = 1'b1;
        run_traffic("replay", 6000);
        replays_on = 1'b0;
        gap_percent = 0;
        max_length = 20;
        run_traffic("line_rate", 3000);

        // TLPs of 64 bytes and more, back to back on every port
        min_length = 16;
        max_length = 64;
        rate_cycles = 0;
        rate_beats = 0;
        rate_inside = 0;
        rate_boundary = 0;
        run_traffic("line_rate_64", 5000);
        $display("line_rate_64: configuration %0d, %0d beats in %0d port cycles, ready low %0d inside TLPs, %0d at TLP starts",
                 bench_configuration, rate_beats, rate_cycles * ports, rate_inside, rate_boundary);
        if (rate_inside + rate_boundary != 0) begin
          fail($sformatf("line rate missed: ready low %0d times inside TLPs and %0d times at TLP starts",
                         rate_inside, rate_boundary));
        end
        min_length = 2;
        gap_percent = 10;
        max_length = 40;
      end
    end

    // link down and up with replays
    if (test == "all" || test == "link_down") begin
      change_configuration(2);
      replays_on = 1'b1;
      link_toggle_on = 1'b1;
      run_traffic("link_down", 20000);
      link_toggle_on = 1'b0;
      replays_on = 1'b0;
    end

    // malformed TLPs
    if (test == "all" || test == "malformed") begin
      int count_before;
      ring_access(1'b1, 2, 0);
      count_before = 32'(ring_answer[15:0]);
      change_configuration(1);
      malformed_sent = 0;
      malformed_inject = 20;
      purges_on = 1'b1;
      run_traffic("malformed", 3000);
      malformed_inject = 0;
      wait_cycles(400);
      ring_access(1'b1, 2, 0);
      if (32'(ring_answer[15:0]) - count_before != malformed_sent) begin
        fail($sformatf("MALFORMED counted %0d, %0d sent", ring_answer[15:0] - 16'(count_before), malformed_sent));
      end else begin
        $display("malformed: %0d counted", malformed_sent);
      end
    end

    // memory test, then traffic again
    if (test == "all" || test == "mbist") begin
      int start_cycle;
      traffic_on = 1'b1;
      wait_cycles(200);
      traffic_on = 1'b0;
      @(posedge clk);
      mbist_start <= 1'b1;
      start_cycle = cycle;
      @(posedge clk);
      mbist_start <= 1'b0;
      drain_traffic();
      while (mbist_done) begin
        @(posedge clk);
      end
      while (!mbist_done) begin
        @(posedge clk);
      end
      $display("mbist: done after %0d cycles, fail %b", cycle - start_cycle, mbist_fail);
      if (mbist_fail != 0) begin
        fail("memory test failed");
      end
      if (cycle - start_cycle > 10000) begin
        fail("memory test too slow");
      end
      wait_initialized();
      start_configuration(bench_configuration);
      run_traffic("after_mbist", 2000);
    end

    // core reset in mid-traffic
    if (test == "all" || test == "core_reset") begin
      int configuration_before;
      configuration_before = bench_configuration;
      traffic_on = 1'b1;
      wait_cycles(500);
      @(negedge clk);
      rst_n = 1'b0;
      while (dut.reset_n) begin
        @(posedge clk);
      end
      wait_cycles(2);
      start_configuration(configuration_before);
      wait_cycles(4);
      @(negedge clk);
      rst_n = 1'b1;
      while (!dut.reset_n) begin
        @(posedge clk);
      end
      start_configuration(configuration_before);
      wait_initialized();
      if (configuration != 2'(configuration_before)) begin
        fail("configuration lost across a core reset");
      end
      if (reset_low_cycles == 0) begin
        fail("core reset not seen");
      end
      run_traffic("core_reset", 3000);
    end

    // ring reset alone leaves traffic running
    if (test == "all" || test == "ring_reset") begin
      int configuration_before;
      configuration_before = bench_configuration;
      traffic_on = 1'b1;
      wait_cycles(300);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (5) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (5) @(negedge ring_clk);
      ring_access(1'b1, 0, 0);
      if (ring_answer[15:0] != 16'd0) begin
        fail($sformatf("CONFIGURATION reads %0d after a ring reset", ring_answer[15:0]));
      end
      if (configuration != 2'(configuration_before) || initializing) begin
        fail("a ring reset disturbed the core");
      end
      run_traffic("ring_reset", 2000);
      wait_cycles(300);
      ring_access(1'b1, 1, 0);
      if (ring_answer[5:4] != 2'(configuration_before)) begin
        fail($sformatf("STATUS reads %h after a ring reset", ring_answer[15:0]));
      end
    end

    // every port flushed gives the pool back whole, and traffic starts again at 0
    if (test == "all" || test == "flush") begin
      run_traffic("before_flush", 2000);
      port_enable <= '0;
      wait_cycles(2);
      link_reset <= '1;
      wait_cycles(1);
      link_reset <= '0;
      wait_cycles(17);
      for (int p = 0; p < ports; p++) begin
        flush_wanted[p] = 1'b1;
      end
      wait_cycles(400);
      start_configuration(bench_configuration);
      ring_access(1'b1, 3, 0);
      wait_cycles(2000);
      ring_access(1'b1, 3, 0);
      // every port holds one run of two blocks ahead of its need
      if (ring_answer[15:0] != 16'(256 - 2 * ports)) begin
        fail($sformatf("FREE_BLOCKS reads %0d after flushing every port, %0d expected", ring_answer[15:0],
                       256 - 2 * ports));
      end
      port_enable <= '1;
      wait_cycles(20);
      run_traffic("after_flush", 2000);
    end

    $display("pass_through_latency_cycles %0d", latency_worst);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

  int limit_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", limit_cycles)) begin
      limit_cycles = 400000;
    end
    #(1.0 * limit_cycles);
    $display("ERROR: time limit");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
