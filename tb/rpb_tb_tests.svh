// Runs, chosen with +test=NAME

  localparam int WORKLOAD_CYCLES = 6000;

  int watchdog_cycles = 40000;

  function automatic void print_summary();
    $display("run %s ended at cycle %0d with %0d errors", test_name, cycle, error_count);
    foreach (error_kinds[kind])
      $display("  %0d times: %s", error_kinds[kind], kind);
  endfunction

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      report_error($sformatf("watchdog, run %s did not end", test_name));
      print_summary();
      $display("BENCH FAIL");
      $finish;
    end

  function automatic int seed_of(input string name);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ name[i]) * 32'd16777619;
    return (hash == 0) ? 1 : hash;
  endfunction

  // Reset every domain, set the group widths through the ring while the core
  // is still in reset, and let the core come up with them.
  task automatic bring_up(input int c0, input int c1, input int c2, input int c3);
    int widths [GROUPS];
    widths[0] = c0;
    widths[1] = c1;
    widths[2] = c2;
    widths[3] = c3;
    repeat (4) @(posedge ring_clk);
    ring_rst_n_want = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_checks_on = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      if (widths[g] != 0)
        ring_write(g + 1, 0, widths[g]);
      configuration[g] = widths[g];
    end
    wait_cycles(4);
    rst_n_want = 1'b1;
    wait_cycles(8);
    checks_on = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      wait_ready(g, 1000, "after the first reset");
  endtask

  task automatic wait_ready(input int group, input int limit, input string what);
    int waited;
    waited = 0;
    while (in_ready[group] !== 8'hff) begin
      if (waited == limit) begin
        report_error($sformatf("group %0d: readies %b not all high %s within %0d cycles (Ingress ready and admission)",
                               group, in_ready[group], what, limit));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  // every port sends TLPs back to back, port p starting p cycles after port 0
  function automatic void start_traffic(input int group, input int min_length, input int max_length, input bit staggered);
    sources(group, 1'b1, min_length, max_length);
    for (int port = 0; port < ports_of(group); port++)
      source_not_before[8 * group + port] = cycle + (staggered ? port : 0);
  endfunction

  function automatic void send(input int key, input int count, input int length);
    source_min_length[key] = length;
    source_max_length[key] = length;
    source_left[key] = count;
    source_on[key] = 1'b1;
  endfunction

  // wait until a port's counted TLPs have all been sent
  task automatic wait_source_done(input int key, input int limit);
    int waited;
    waited = 0;
    while (source_left[key] != 0 || !port_idle(key)) begin
      if (waited == limit) begin
        report_error($sformatf("group %0d port %0d: TLPs not all taken and sent within %0d cycles (taken %0d, sent up to %0d)",
                               key / 8, key % 8, limit, sequence_of(key, taken[key]), sequence_of(key, egress_cursor[key])));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_taken(input int key, input int index, input int limit);
    int waited;
    waited = 0;
    while (taken[key] <= index) begin
      if (waited == limit) begin
        report_error($sformatf("group %0d port %0d: TLP %0d not taken whole within %0d cycles", key / 8, key % 8,
                               sequence_of(key, index), limit));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  // Every port keeps a run of two blocks ahead and the block of its last
  // acknowledged TLP, so a whole pool reads a little under 256.
  task automatic expect_free_blocks(input int group, input int low, input int high, input string when);
    int value;
    repeat (18) @(posedge ring_clk);
    ring_read(group + 1, 3, value);
    if (value < low || value > high)
      report_error($sformatf("FREE_BLOCKS of group %0d %s reads %0d, expected %0d to %0d (Register ring)",
                             group, when, value, low, high));
  endtask

  // Stop, drain, acknowledge everything and check that the pool is whole
  // and that the counters match the bench's own count.
  task automatic finish_run();
    for (int g = 0; g < GROUPS; g++) begin
      ack_mode[g] = ACK_NEWEST;
      ack_filler[g] = 1'b0;
      for (int port = 0; port < 8; port++)
        ack_hold[8 * g + port] = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++)
      stop_sources(g);
    for (int g = 0; g < GROUPS; g++)
      wait_settled(g, all_ports(g), 1'b1, 4000, "the final drain");
    wait_cycles(200);
    for (int g = 0; g < GROUPS; g++)
      expect_free_blocks(g, 256 - 3 * ports_of(g), 256 - 2 * ports_of(g), "at the end");
    for (int g = 0; g < GROUPS; g++) begin
      ring_expect(g + 1, 2, malformed_expected[g], $sformatf("MALFORMED of group %0d", g));
      ring_expect(0, 4 + g, dropped_expected[g], $sformatf("DLLP_DROPPED of group %0d", g));
    end
  endtask

  task automatic end_run();
    print_summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // group widths of every run but pool_limits: 1x16, 2x8, 4x4, 8x2
  task automatic bring_up_mixed();
    bring_up(0, 1, 2, 3);
  endtask

  // workload

  task automatic workload_naks(input int group);
    int third;
    third = WORKLOAD_CYCLES / 3;
    case (configuration[group])
      0: begin
        wait_cycles(WORKLOAD_CYCLES / 2);
        corrupt_next[8 * group] = 1'b1;
      end
      1: begin
        wait_cycles(third);
        corrupt_next[8 * group] = 1'b1;
        corrupt_next[8 * group + 1] = 1'b1;
      end
      2: begin
        wait_cycles(third);
        for (int port = 0; port < 3; port++)
          corrupt_next[8 * group + port] = 1'b1;
        wait_cycles(third);
        corrupt_next[8 * group + 3] = 1'b1;
      end
      default: begin
        wait_cycles(third);
        for (int port = 0; port < 8; port += 2)
          corrupt_next[8 * group + port] = 1'b1;
        wait_cycles(third);
        for (int port = 1; port < 8; port += 2)
          corrupt_next[8 * group + port] = 1'b1;
      end
    endcase
  endtask

  // Heavy workload: the link partner drops the TLP that follows every `spacing`
  // good ones, so each NAK also acknowledges at least one TLP and REPLAY_NUM
  // never climbs to a rollover. A NAK that arrives during a replay is held
  // until it ends, and the partner takes nothing more until the next replay
  // starts, so every NAK gives exactly one restart.
  bit heavy_running = 1'b0;
  int heavy_naks [KEYS];

  task automatic heavy_port_naks(input int key, input int spacing);
    int mark;
    while (heavy_running) begin
      mark = receive_next[key];
      while (heavy_running && receive_next[key] < mark + spacing)
        @(posedge clk);
      if (!heavy_running)
        break;
      corrupt_next[key] = 1'b1;
      while (heavy_running && corrupt_next[key])
        @(posedge clk);
      if (corrupt_next[key])
        corrupt_next[key] = 1'b0;
      else
        heavy_naks[key]++;
    end
  endtask

  task automatic heavy_group_naks(input int group, input int spacing);
    for (int port = 0; port < ports_of(group); port++)
      fork
        automatic int key = 8 * group + port;
        heavy_port_naks(key, spacing);
      join_none
    wait fork;
  endtask

  // Every group in 8x2 with the eight ports in step at line rate, one TLP
  // length at a time, a quarter of the lengths in each group. The lengths of
  // 16 DW and more that need a padded last word or crowd the staging come in
  // runs (17 DW is the worst case of the pad), so the sweep takes every
  // length from 16 to 35 DW and those from 60 to 63 and 100 to 103 DW.
  localparam int SWEEP_WARM_UP = 200;
  localparam int SWEEP_CYCLES = 1000;
  int sweep_lengths [$];
  real sweep_ingress_low [GROUPS];
  real sweep_egress_low [GROUPS];

  task automatic length_sweep(input int group);
    real ingress;
    real egress;
    sweep_ingress_low[group] = 1.0e9;
    sweep_egress_low[group] = 1.0e9;
    // A filler ACK still offered when the group is cleared would be judged
    // against the old sequence numbers, so the group settles without them.
    ack_filler[group] = 1'b0;
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 4000, "traffic before the change to 8x2");
    wait_cycles(4);
    reconfigure(group, 3);
    for (int i = group; i < sweep_lengths.size(); i += GROUPS) begin
      start_traffic(group, sweep_lengths[i], sweep_lengths[i], 1'b0);
      wait_cycles(SWEEP_WARM_UP);
      measure_start(group);
      wait_cycles(SWEEP_CYCLES);
      measure_stop(group);
      ingress = per_kcycle(ingress_eighths[group], group);
      egress = per_kcycle(egress_eighths[group], group);
      $display("group %0d, 8x2 at %0d DW: ingress %0.1f, egress %0.1f per 1000 cycles", group, sweep_lengths[i], ingress,
               egress);
      if (ingress < 990.0 || egress < 990.0)
        report_error($sformatf("group %0d, 8x2 at %0d DW: ingress %0.1f, egress %0.1f beats per 1000 cycles, below 990 (Throughput figures)",
                               group, sweep_lengths[i], ingress, egress));
      if (ingress < sweep_ingress_low[group])
        sweep_ingress_low[group] = ingress;
      if (egress < sweep_egress_low[group])
        sweep_egress_low[group] = egress;
    end
    stop_sources(group);
  endtask

  // Every group in 8x2 again, each port offering TLPs back to back with a new
  // random length for every TLP, and each TLP acknowledged 20 to 120 cycles
  // after it left. Two groups draw 16 to 64 DW and two 16 to 255 DW. Line rate
  // is judged per group and per port, and so is the time a start waits.
  localparam int MIXED_WARM_UP = 1000;
  localparam int MIXED_CYCLES = 10000;
  localparam int MIXED_SPAN = 1000;
  // A start may wait this long for words in the staging, for another port's
  // reservation or for descriptors on their way to the top.
  localparam int START_WAIT_LIMIT = 16;

  // TLPs not acknowledged hold at most half of the pool, which leaves far more
  // than the 34 free blocks that a start needs beside each port's run of two.
  function automatic bit pool_has_room(input int group);
    int words;
    int key;
    words = 0;
    for (int port = 0; port < ports_of(group); port++) begin
      key = 8 * group + port;
      for (int index = acked[key] + 1; index < started[key]; index++)
        words += words_in(group, record_length[record_at(key, index)]);
    end
    return words <= 4 * 128;
  endfunction

  task automatic mixed_lengths(input int group, input int longest);
    int key;
    int longest_wait [8];
    int span_start;
    real span_low;
    real span_high;
    real span_sum;
    real span_squares;
    real deviation;
    real value;
    real ingress;
    real egress;
    wait_settled(group, all_ports(group), 1'b1, 2000, "the last length of the sweep");
    ack_mode[group] = ACK_LATE;
    late_low[group] = 20;
    late_high[group] = 120;
    start_traffic(group, 16, longest, 1'b0);
    wait_cycles(MIXED_WARM_UP);
    measure_start(group);
    for (int port = 0; port < 8; port++)
      longest_wait[port] = 0;
    span_low = 1.0e9;
    span_high = 0.0;
    span_sum = 0.0;
    span_squares = 0.0;
    span_start = 0;
    for (int i = 1; i <= MIXED_CYCLES; i++) begin
      @(negedge clk);
      for (int port = 0; port < 8; port++) begin
        key = 8 * group + port;
        if (start_wait[key] > longest_wait[port])
          longest_wait[port] = start_wait[key];
        if (start_wait[key] == START_WAIT_LIMIT + 1 && pool_has_room(group))
          report_error($sformatf("group %0d port %0d: TLP start held for more than %0d cycles while the pool has room, 8x2 at 16 to %0d DW (Ingress ready and admission)",
                                 group, port, START_WAIT_LIMIT, longest));
      end
      // the spread of the group figure over spans of 1,000 cycles
      if (i % MIXED_SPAN == 0) begin
        value = real'(ingress_eighths[group] - span_start) / 8.0 * 1000.0 / real'(MIXED_SPAN);
        span_start = ingress_eighths[group];
        span_sum += value;
        span_squares += value * value;
        if (value < span_low)
          span_low = value;
        if (value > span_high)
          span_high = value;
      end
    end
    measure_stop(group);

    ingress = per_kcycle(ingress_eighths[group], group);
    egress = per_kcycle(egress_eighths[group], group);
    // standard error of the whole window, from the spread of its spans
    value = real'(MIXED_CYCLES / MIXED_SPAN);
    deviation = (span_squares - span_sum * span_sum / value) / (value - 1.0);
    deviation = (deviation > 0.0) ? $sqrt(deviation / value) : 0.0;
    $display("group %0d, 8x2 at 16 to %0d DW: ingress %0.1f, egress %0.1f per 1000 cycles over %0d cycles, spans of %0d from %0.1f to %0.1f, standard error %0.1f",
             group, longest, ingress, egress, measure_cycles[group], MIXED_SPAN, span_low, span_high, deviation);
    if (ingress < 990.0 || egress < 990.0)
      report_error($sformatf("group %0d, 8x2 at 16 to %0d DW: ingress %0.1f, egress %0.1f beats per 1000 cycles, below 990 (Throughput figures)",
                             group, longest, ingress, egress));
    for (int port = 0; port < 8; port++) begin
      key = 8 * group + port;
      ingress = real'(port_beats_in[key]) * 1000.0 / real'(measure_cycles[group]);
      egress = real'(port_beats_out[key]) * 1000.0 / real'(measure_cycles[group]);
      $display("group %0d port %0d, 8x2 at 16 to %0d DW: ingress %0.1f, egress %0.1f per 1000 cycles, longest start wait %0d cycles",
               group, port, longest, ingress, egress, longest_wait[port]);
      if (ingress < 990.0 || egress < 990.0)
        report_error($sformatf("group %0d port %0d, 8x2 at 16 to %0d DW: ingress %0.1f, egress %0.1f of its beats per 1000 cycles, below 990 (Ingress ready and admission)",
                               group, port, longest, ingress, egress));
    end
    stop_sources(group);
    ack_mode[group] = ACK_NEWEST;
    wait_settled(group, all_ports(group), 1'b1, 3000, "TLPs of mixed lengths");
  endtask

  // Line rate of an 8x2 group and of each of its ports over the last
  // measurement
  function automatic void judge_line_rate(input int group, input string what);
    int key;
    real ingress;
    real egress;
    ingress = per_kcycle(ingress_eighths[group], group);
    egress = per_kcycle(egress_eighths[group], group);
    $display("group %0d, 8x2 %s: ingress %0.1f, egress %0.1f per 1000 cycles over %0d cycles", group, what, ingress,
             egress, measure_cycles[group]);
    if (ingress < 990.0 || egress < 990.0)
      report_error($sformatf("group %0d, 8x2 %s: ingress %0.1f, egress %0.1f beats per 1000 cycles, below 990 (Throughput figures)",
                             group, what, ingress, egress));
    for (int port = 0; port < 8; port++) begin
      key = 8 * group + port;
      ingress = real'(port_beats_in[key]) * 1000.0 / real'(measure_cycles[group]);
      egress = real'(port_beats_out[key]) * 1000.0 / real'(measure_cycles[group]);
      $display("group %0d port %0d, 8x2 %s: ingress %0.1f, egress %0.1f per 1000 cycles", group, port, what, ingress,
               egress);
      if (ingress < 990.0 || egress < 990.0)
        report_error($sformatf("group %0d port %0d, 8x2 %s: ingress %0.1f, egress %0.1f of its beats per 1000 cycles, below 990 (Ingress ready and admission)",
                               group, port, what, ingress, egress));
    end
  endfunction

  // Every group in 8x2 with the eight ports in step at one length, 16, 17,
  // 18 or 20 DW by group, and ACKs 20 to 120 cycles late. Then every port
  // sends one TLP longer by twice its shift in DW, which puts port p shift
  // cycles out of step, and goes on at the first length. The first shift
  // vector is 5, 0, 6, 7, 1, 6, 0, 4 in every group, the others are drawn.
  // Each case starts from a re-initialization, so that the words of every
  // port fall on the same banks whatever ran before.
  localparam int STEP_LEAD = 1000;
  localparam int STEP_SETTLE = 600;
  localparam int STEP_CYCLES = 3000;
  localparam int STEP_VECTORS = 4;
  int step_length [GROUPS] = '{16, 17, 18, 20};
  int step_shift [GROUPS][STEP_VECTORS][8];

  task automatic shift_port(input int key, input int length, input int shift);
    source_min_length[key] = length + 2 * shift;
    source_max_length[key] = length + 2 * shift;
    while (!(source_busy[key] && source_length[key] == length + 2 * shift))
      @(posedge clk);
    source_min_length[key] = length;
    source_max_length[key] = length;
  endtask

  function automatic void late_acks(input int group);
    ack_mode[group] = ACK_LATE;
    late_low[group] = 20;
    late_high[group] = 120;
  endfunction

  task automatic out_of_step(input int group, input int vector);
    int length;
    string shifts;
    length = step_length[group];
    shifts = $sformatf("%0d", step_shift[group][vector][0]);
    for (int port = 1; port < 8; port++)
      shifts = {shifts, $sformatf(",%0d", step_shift[group][vector][port])};
    wait_cycles(4);
    reconfigure(group, 3);
    late_acks(group);
    start_traffic(group, length, length, 1'b0);
    wait_cycles(STEP_LEAD);
    for (int port = 0; port < 8; port++)
      fork
        automatic int key = 8 * group + port;
        automatic int shift = step_shift[group][vector][port];
        shift_port(key, length, shift);
      join_none
    wait fork;
    wait_cycles(STEP_SETTLE);
    measure_start(group);
    wait_cycles(STEP_CYCLES);
    measure_stop(group);
    judge_line_rate(group, $sformatf("at %0d DW, ports out of step by %s cycles", length, shifts));
    stop_sources(group);
    ack_mode[group] = ACK_NEWEST;
    wait_settled(group, all_ports(group), 1'b1, 3000, "TLPs out of step");
  endtask

  // The ports of every 8x2 group in step at 16 DW with ACKs 20 to 120 cycles
  // late, then a NAK of ACKD_SEQ to each port, two cycles apart. The replays
  // end at different times and leave the ports out of step.
  task automatic naks_out_of_step(input int group, input int round);
    int key;
    int restarts [8];
    wait_cycles(4);
    reconfigure(group, 3);
    late_acks(group);
    start_traffic(group, 16, 16, 1'b0);
    wait_cycles(STEP_LEAD);

    // ACKs held, so each NAK names ACKD_SEQ when it is taken
    for (int port = 0; port < 8; port++)
      ack_hold[8 * group + port] = 1'b1;
    wait_cycles(4);
    for (int port = 0; port < 8; port++) begin
      key = 8 * group + port;
      restarts[port] = restart_count[key];
      inject_dllp(group, 1'b1, port, sequence_of(key, acked[key]));
      wait_cycles(2);
    end
    while (forced_dllp[group].size() > 0 || dllp_offered[group])
      @(posedge clk);

    // The partner takes the replayed TLPs again, so ACKs drawn before the
    // NAKs would free TLPs that it has not yet taken back.
    for (int port = 0; port < 8; port++) begin
      key = 8 * group + port;
      late_index[key].delete();
      late_due[key].delete();
      ack_hold[key] = 1'b0;
    end
    for (int port = 0; port < 8; port++)
      wait_restart(8 * group + port, restarts[port], 1000, "NAK of ACKD_SEQ at 16 DW");

    wait_cycles(STEP_SETTLE);
    measure_start(group);
    wait_cycles(STEP_CYCLES);
    measure_stop(group);
    judge_line_rate(group, $sformatf("at 16 DW after a NAK to every port, round %0d", round));
    stop_sources(group);
    ack_mode[group] = ACK_NEWEST;
    wait_settled(group, all_ports(group), 1'b1, 3000, "TLPs after the NAKs");
  endtask

  task automatic out_of_step_group(input int group);
    for (int vector = 0; vector < STEP_VECTORS; vector++)
      out_of_step(group, vector);
  endtask

  task automatic run_workload();
    real ingress_low;
    real egress_low;
    real purge_low;
    real replay_low;
    real value;
    bit heavy;
    int spacing;
    int restarts_before [KEYS];
    watchdog_cycles = 80000;
    heavy = $test$plusargs("heavy");
    spacing = 1;
    void'($value$plusargs("heavy=%d", spacing));
    bring_up_mixed();
    for (int g = 0; g < GROUPS; g++) begin
      ack_filler[g] = 1'b1;
      start_traffic(g, 16, 16, 1'b1);
    end
    wait_cycles(100);
    for (int g = 0; g < GROUPS; g++)
      measure_start(g);
    if (heavy) begin
      for (int k = 0; k < KEYS; k++) begin
        heavy_naks[k] = 0;
        restarts_before[k] = restart_count[k];
      end
      heavy_running = 1'b1;
      fork
        heavy_group_naks(0, spacing);
        heavy_group_naks(1, spacing);
        heavy_group_naks(2, spacing);
        heavy_group_naks(3, spacing);
        begin
          wait_cycles(WORKLOAD_CYCLES);
          heavy_running = 1'b0;
        end
      join
    end
    else
      fork
        workload_naks(0);
        workload_naks(1);
        workload_naks(2);
        workload_naks(3);
        wait_cycles(WORKLOAD_CYCLES);
      join
    for (int g = 0; g < GROUPS; g++)
      measure_stop(g);

    ingress_low = 1.0e9;
    egress_low = 1.0e9;
    purge_low = 1.0e9;
    replay_low = 1.0e9;
    for (int g = 0; g < GROUPS; g++) begin
      $display("group %0d (%0d ports): ingress %0.1f, egress %0.1f, purges %0.1f, replay %0.1f per 1000 cycles over %0d cycles",
               g, ports_of(g), per_kcycle(ingress_eighths[g], g), per_kcycle(egress_eighths[g], g),
               real'(purge_count[g]) * 1000.0 / real'(measure_cycles[g]), per_kcycle(replay_eighths[g], g),
               measure_cycles[g]);
      value = per_kcycle(ingress_eighths[g], g);
      if (value < ingress_low)
        ingress_low = value;
      value = per_kcycle(egress_eighths[g], g);
      if (value < egress_low)
        egress_low = value;
      value = real'(purge_count[g]) * 1000.0 / real'(measure_cycles[g]);
      if (value < purge_low)
        purge_low = value;
      value = per_kcycle(replay_eighths[g], g);
      if (value < replay_low)
        replay_low = value;
      if (!heavy)
        for (int port = 0; port < ports_of(g); port++)
          if (restart_count[8 * g + port] == 0)
            report_error($sformatf("group %0d port %0d: the NAK of the workload gave no replay", g, port));
    end

    if (!heavy) begin
      for (int length = 16; length <= 35; length++)
        sweep_lengths.push_back(length);
      for (int length = 60; length <= 63; length++)
        sweep_lengths.push_back(length);
      for (int length = 100; length <= 103; length++)
        sweep_lengths.push_back(length);
      fork
        begin
          length_sweep(0);
          mixed_lengths(0, 64);
        end
        begin
          length_sweep(1);
          mixed_lengths(1, 64);
        end
        begin
          length_sweep(2);
          mixed_lengths(2, 255);
        end
        begin
          length_sweep(3);
          mixed_lengths(3, 255);
        end
      join
      for (int g = 0; g < GROUPS; g++) begin
        if (sweep_ingress_low[g] < ingress_low)
          ingress_low = sweep_ingress_low[g];
        if (sweep_egress_low[g] < egress_low)
          egress_low = sweep_egress_low[g];
      end

      // ports out of step, by longer TLPs and by replays
      for (int g = 0; g < GROUPS; g++) begin
        step_shift[g][0] = '{5, 0, 6, 7, 1, 6, 0, 4};
        for (int vector = 1; vector < STEP_VECTORS; vector++)
          for (int port = 0; port < 8; port++)
            step_shift[g][vector][port] = random_range(0, 7);
      end
      fork
        out_of_step_group(0);
        out_of_step_group(1);
        out_of_step_group(2);
        out_of_step_group(3);
      join
      for (int round = 0; round < 2; round++)
        fork
          naks_out_of_step(0, round);
          naks_out_of_step(1, round);
          naks_out_of_step(2, round);
          naks_out_of_step(3, round);
        join
    end
    $display("FIGURE ingress_beats_per_kcycle %0.1f", ingress_low);
    $display("FIGURE egress_beats_per_kcycle %0.1f", egress_low);
    $display("FIGURE purges_per_kcycle %0.1f", purge_low);
    $display("FIGURE replay_beats_per_kcycle %0.1f", replay_low);
    $display("FIGURE pass_through_latency_cycles %0d", latency_max);
    // Under replay load only the latency is bounded. A replaying port takes
    // no TLP, so ingress and the purges that follow it fall, and replay
    // beats may leave with idle cycles between them.
    if (!heavy) begin
      if (ingress_low < 990.0)
        report_error($sformatf("ingress %0.1f beats per 1000 cycles, below 990 (Throughput figures)", ingress_low));
      if (egress_low < 990.0)
        report_error($sformatf("egress %0.1f beats per 1000 cycles, below 990 (Throughput figures)", egress_low));
      if (purge_low < 990.0)
        report_error($sformatf("%0.1f purges per 1000 cycles, below 990 (Throughput figures)", purge_low));
    end
    if (latency_max > 4 || latency_beats == 0)
      report_error($sformatf("pass-through latency %0d cycles over %0d beats, bound 4 (Throughput figures)",
                             latency_max, latency_beats));
    finish_run();

    // one restart for every NAK
    if (heavy)
      for (int g = 0; g < GROUPS; g++)
        for (int port = 0; port < ports_of(g); port++) begin
          int key;
          key = 8 * g + port;
          $display("group %0d port %0d: %0d NAKs, %0d replays", g, port, heavy_naks[key],
                   restart_count[key] - restarts_before[key]);
          if (heavy_naks[key] == 0 || restart_count[key] - restarts_before[key] != heavy_naks[key])
            report_error($sformatf("group %0d port %0d: %0d NAKs of the heavy workload gave %0d replays",
                                   g, port, heavy_naks[key], restart_count[key] - restarts_before[key]));
        end
  endtask

  // memory test

  task automatic memory_test(input bit with_tap_reset, input bit with_replays = 1'b0);
    int start_cycle;
    int done_cycle;
    int boundary;
    logic [48:0] status;
    logic [63:0] value;
    bit busy;
    for (int g = 0; g < GROUPS; g++)
      ack_mode[g] = ACK_OFF;
    wait_cycles(4);
    tap_mbist_start(start_cycle);
    start_block_from = start_cycle + 10;
    start_block_until = FOREVER;

    // every ready low once the TLPs on the way have ended
    busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      for (int key = 0; key < KEYS; key++)
        busy = busy | (source_busy[key] && source_dw[key] > 0);
    end
    boundary = cycle;
    for (int g = 0; g < GROUPS; g++) begin
      quiet_from[g] = ((boundary > start_cycle + 10) ? boundary : start_cycle + 10) + 30;
      quiet_until[g] = FOREVER;
    end

    if (with_tap_reset) begin
      wait_cycles(600);
      @(negedge tck);
      trst_n = 1'b0;
      repeat (3) @(negedge tck);
      trst_n = 1'b1;
      tap_go(1'b0);
      tap_expect_idcode("after trst_n during the memory test");
    end

    // Ready may rise 256 cycles after done, and a status scan takes longer,
    // so the bench forgets the stored TLPs as soon as it sees done.
    tap_load(IR_MBIST_STATUS);
    tap_mbist_poll(start_cycle + 12000, done_cycle);
    start_block_until = cycle;
    for (int g = 0; g < GROUPS; g++)
      quiet_until[g] = cycle;
    // A replay cut by the test leaves the cursor behind, so only first transmissions count then.
    for (int key = 0; key < KEYS; key++)
      if (key % 8 < ports_of(key / 8) && (with_replays ? egress_next_new[key] < beats_in[key] : !port_sent(key)))
        report_error($sformatf("group %0d port %0d: TLPs taken before the memory test were not all sent (Memory test)",
                               key / 8, key % 8));
    for (int key = 0; key < KEYS; key++)
      port_discard(key);
    tap_shift_dr(49, 64'h0, value);
    status = value[48:0];
    check_mbist_status(status, "at the end");
    if (done_cycle >= 0) begin
      $display("memory test from cycle %0d to %0d", start_cycle, done_cycle);
      $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);
      if (done_cycle - start_cycle > 10000)
        report_error($sformatf("memory test took %0d cycles, bound 10000 (Memory test)", done_cycle - start_cycle));
    end
    tap_read_status(status);
    check_mbist_status(status, "read again");
    for (int g = 0; g < GROUPS; g++) begin
      ack_mode[g] = ACK_NEWEST;
      wait_ready(g, 1000, "after the memory test");
    end
  endtask

  // The bench sees the test from the pins only: from 30 cycles after the last TLP on the way
  // has ended until the TAP reports done, every group must be quiet.
  function automatic bit macros_under_test(input int group);
    return cycle >= quiet_from[group] && cycle < quiet_until[group];
  endfunction

  // NAK cycles against the start of the memory test, by port
  int nak_offsets [2][8] = '{'{-1, -4, -12, -40, -2, -8, -24, -80},
                            '{0, -3, -6, -20, -60, -1, -16, -120}};
  bit replay_step_on = 1'b0;
  int replays_at_start [GROUPS];

  // No egress beat may leave while a partition's macros are under test, since a
  // replay would then send words read from banks that March C- is writing.
  always @(posedge clk)
    if (replay_step_on)
      for (int g = 0; g < GROUPS; g++)
        if (macros_under_test(g))
          for (int port = 0; port < ports_of(g); port++)
            if (out_valid[g][port * width_of(g)] === 1'b1)
              report_error($sformatf("group %0d port %0d: egress beat (first %b, last %b) while the macros are under test (Memory test)",
                                     g, port, out_first[g][port * width_of(g)], out_last[g][port * width_of(g)]));

  // Replays that have not begun when the core enters the test are held back,
  // so none may start on the egress once the start has reached every partition.
  int restarts_seen [KEYS];

  always @(posedge clk)
    if (replay_step_on)
      for (int key = 0; key < KEYS; key++) begin
        if (restart_count[key] != restarts_seen[key] && cycle >= start_block_from + 10 && cycle < start_block_until)
          report_error($sformatf("group %0d port %0d: replay started %0d cycles after the memory test start was taken (Memory test, Where requests meet)",
                                 key / 8, key % 8, cycle - start_block_from + 10));
        restarts_seen[key] = restart_count[key];
      end

  // The NAKs are placed from the TAP's clock, whose eleventh rising edge after
  // the instruction scan begins is the start.
  task automatic replay_naks(input int round);
    int edge_cycle;
    int period;
    int start_cycle;
    int key;
    int restarts_before [KEYS];
    wait_cycles(4);
    @(negedge tck);
    repeat (4) @(posedge tck);
    edge_cycle = cycle;
    @(posedge tck);
    period = cycle - edge_cycle;
    start_cycle = cycle + 6 * period;
    for (int g = 0; g < GROUPS; g++)
      replays_at_start[g] = 0;
    for (int k = 0; k < KEYS; k++)
      restarts_before[k] = restart_count[k];
    while (cycle <= start_cycle + 2) begin
      for (int g = 0; g < GROUPS; g++)
        for (int port = 0; port < ports_of(g); port++)
          if (cycle == start_cycle + nak_offsets[round][port]) begin
            key = 8 * g + port;
            forced_dllp[g].push_back((1 << 16) | (port << 12) | sequence_of(key, acked[key]));
          end
      if (cycle == start_cycle)
        for (int k = 0; k < KEYS; k++)
          if (restart_count[k] != restarts_before[k])
            replays_at_start[k / 8]++;
      @(posedge clk);
    end
    $display("replay round %0d: memory test due at cycle %0d, replays begun by then by group %0d %0d %0d %0d",
             round, start_cycle, replays_at_start[0], replays_at_start[1], replays_at_start[2], replays_at_start[3]);
  endtask

  // The poll scans done every five tck cycles, behind a two-flop synchronizer,
  // so done can have risen up to seven tck cycles (140 clk cycles) before the
  // scan that reads it. Only a ready seen high 200 cycles or more before that
  // scan was surely high before done.
  localparam int POLL_SPAN = 200;

  bit twice_watch = 1'b0;
  int twice_first_high [GROUPS];
  logic [7:0] twice_ingress_seen [GROUPS];
  logic twice_dllp_seen [GROUPS];

  // The watch reads the pins on the falling edge, where neither they nor the
  // cycle count move.
  always @(negedge clk)
    if (twice_watch)
      for (int g = 0; g < GROUPS; g++)
        if (twice_first_high[g] < 0 && (pin_in_ready[g] !== 8'h00 || pin_dllp_ready[g] !== 1'b0)) begin
          twice_first_high[g] = cycle;
          twice_ingress_seen[g] = pin_in_ready[g];
          twice_dllp_seen[g] = pin_dllp_ready[g];
        end

  // A second MBIST_START while the first test runs, with no traffic offered.
  // Every ready must stay low until done is reported, and once done is
  // reported no test may be running, so the readies rise and stay high.
  task automatic mbist_twice();
    int first_start;
    int second_start;
    int done_cycle;
    int ingress_rose [GROUPS];
    int dllp_rose [GROUPS];
    bit fell [GROUPS];
    logic [48:0] status;
    tap_mbist_start(first_start);
    for (int g = 0; g < GROUPS; g++)
      twice_first_high[g] = -1;
    wait_cycles(40);
    twice_watch = 1'b1;
    wait_cycles(1200);
    tap_mbist_start(second_start);
    tap_load(IR_MBIST_STATUS);
    tap_mbist_poll(second_start + 12000, done_cycle);
    twice_watch = 1'b0;
    if (done_cycle < 0)
      end_run();
    $display("memory test started at cycles %0d and %0d, done read at cycle %0d", first_start, second_start, done_cycle);

    // low until done
    for (int g = 0; g < GROUPS; g++)
      if (twice_first_high[g] >= 0 && twice_first_high[g] < done_cycle - POLL_SPAN)
        report_error($sformatf("group %0d: ready high at cycle %0d (ingress %b, dllp%0d_ready %b), before the memory test reported done at cycle %0d (Memory test)",
                               g, twice_first_high[g], twice_ingress_seen[g], g, twice_dllp_seen[g], done_cycle));

    // Once done is reported no test may be running, so with no traffic
    // offered every ready rises and stays high.
    for (int key = 0; key < KEYS; key++)
      port_discard(key);
    for (int g = 0; g < GROUPS; g++) begin
      ingress_rose[g] = -1;
      dllp_rose[g] = -1;
      fell[g] = 1'b0;
    end
    repeat (4000) begin
      @(negedge clk);
      for (int g = 0; g < GROUPS; g++) begin
        if (ingress_rose[g] < 0 && pin_in_ready[g] === 8'hff)
          ingress_rose[g] = cycle;
        if (dllp_rose[g] < 0 && pin_dllp_ready[g] === 1'b1)
          dllp_rose[g] = cycle;
        if (!fell[g] && (ingress_rose[g] >= 0 && pin_in_ready[g] !== 8'hff || dllp_rose[g] >= 0 && pin_dllp_ready[g] !== 1'b1)) begin
          report_error($sformatf("group %0d: ready fell at cycle %0d (ingress %b, dllp%0d_ready %b), %0d cycles after MBIST_STATUS reported done, so a memory test run was still going (Memory test)",
                                 g, cycle, pin_in_ready[g], g, pin_dllp_ready[g], cycle - done_cycle));
          fell[g] = 1'b1;
        end
      end
    end
    for (int g = 0; g < GROUPS; g++)
      if (ingress_rose[g] < 0 || dllp_rose[g] < 0)
        report_error($sformatf("group %0d: readies not all high within 4000 cycles of the memory test reporting done (Memory test)", g));

    tap_read_status(status);
    check_mbist_status(status, "after two starts");
    for (int g = 0; g < GROUPS; g++)
      start_traffic(g, 2, 64, 1'b1);
    wait_cycles(300);
  endtask

  task automatic run_mbist();
    bring_up_mixed();
    tap_go(1'b0);
    tap_expect_idcode("after trst_n");
    tap_load(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    tap_check_bypass();
    for (int g = 0; g < GROUPS; g++)
      start_traffic(g, 2, 80, 1'b0);
    wait_cycles(400);
    memory_test(1'b0);
    wait_cycles(600);

    // replays asked for and running as the test starts
    replay_step_on = 1'b1;
    for (int round = 0; round < 2; round++) begin
      fork
        replay_naks(round);
        memory_test(1'b0, 1'b1);
      join
      wait_cycles(600);
    end
    replay_step_on = 1'b0;

    // a second start while a test runs
    for (int g = 0; g < GROUPS; g++)
      stop_sources(g);
    for (int g = 0; g < GROUPS; g++)
      wait_settled(g, all_ports(g), 1'b1, 4000, "traffic before the second start");
    mbist_twice();
    finish_run();
  endtask

  // resets of one domain

  task automatic run_core_reset();
    int release_cycle;
    int index;
    logic [48:0] status;
    watchdog_cycles = 150000;
    bring_up_mixed();
    ring_write(0, 0, 2500);
    for (int g = 0; g < GROUPS; g++) begin
      ack_filler[g] = 1'b1;
      start_traffic(g, 2, 80, 1'b0);
    end
    tap_go(1'b0);
    wait_cycles(500);

    // reset with every input offered; the ring and the TAP carry on
    ring_flood = 1'b1;
    rst_n_want = 1'b0;
    fork
      tap_expect_idcode("during a core reset");
      wait_cycles(300);
    join
    ring_expect(0, 4, 0, "DLLP_DROPPED of group 0 in core reset");
    rst_n_want = 1'b1;
    @(posedge clk);
    release_cycle = cycle;
    for (int g = 0; g < GROUPS; g++)
      wait_ready(g, 800, "after the core reset");
    ring_flood = 1'b0;

    // the first cycle with ready high takes a TLP start and a DLLP
    wait_cycles(4);
    for (int g = 0; g < GROUPS; g++) begin
      if (ready_rise[g] < release_cycle + 256)
        report_error($sformatf("group %0d: ready rose %0d cycles after the core reset ended (Ingress ready and admission)",
                               g, ready_rise[g] - release_cycle));
      for (int port = 0; port < ports_of(g); port++) begin
        index = base[8 * g + port];
        if (started[8 * g + port] <= index
            || record_take_cycle[record_at(8 * g + port, index)] != port_ready_rise[8 * g + port])
          report_error($sformatf("group %0d port %0d: no TLP taken in the first cycle of ready after the core reset (Resets of one domain)",
                                 g, port));
      end
      if (dllp_first_take[g] < 0 || dllp_first_take[g] != dllp_ready_rise[g])
        report_error($sformatf("group %0d: DLLP not taken in the first cycle of dllp_ready after the core reset (Resets of one domain)", g));
    end
    wait_cycles(600);

    // ring registers kept, memory test results cleared
    ring_expect(0, 0, 2500, "REPLAY_TIMEOUT after a core reset");
    for (int g = 1; g < GROUPS; g++) begin
      ring_expect(g + 1, 0, g, $sformatf("CONFIGURATION of group %0d after a core reset", g));
      ring_expect_settled(g + 1, 1, g << 4, $sformatf("STATUS of group %0d after a core reset", g));
    end
    tap_read_status(status);
    if (status !== '0)
      report_error($sformatf("MBIST_STATUS %h after a core reset, expected cleared (Resets of one domain)", status));

    for (int g = 0; g < GROUPS; g++)
      stop_sources(g);
    configuration_in_reset();
    timeout_in_reset();
    double_reset_sweep();
    configuration_second_reset_sweep();
    finish_run();
  endtask

  // A CONFIGURATION write while the core is in reset, with the release 0 to
  // 69 cycles after the frame came back. The steps of three cycles meet every
  // phase of ring_clk, which runs at a tenth of the core clock. With no TLP
  // offered, group 3 must come up once in the written width, and its readies
  // must then stay high.
  task automatic configuration_in_reset();
    int width;
    int rise;
    int fell;
    int dllp_rise;
    for (int delay = 0; delay < 70; delay += 3) begin
      width = (configuration[3] + 1) % 4;
      rst_n_want = 1'b0;
      wait_cycles(30);
      ring_write(4, 0, width);
      configuration[3] = width;
      wait_cycles(delay);
      rst_n_want = 1'b1;
      wait_ready(3, 800, $sformatf("after a CONFIGURATION write in core reset, released %0d cycles after it", delay));
      rise = cycle;
      fell = -1;
      dllp_rise = -1;
      // dllp3_ready rises a cycle or two after the ingress readies
      fork
        repeat (300) begin
          @(negedge clk);
          if (dllp_rise < 0 && pin_dllp_ready[3] === 1'b1)
            dllp_rise = cycle;
          if (fell < 0 && (pin_in_ready[3] !== 8'hff || dllp_rise >= 0 && pin_dllp_ready[3] !== 1'b1))
            fell = cycle;
        end
        ring_expect_settled(4, 1, width << 4, $sformatf("STATUS of group 3 after a CONFIGURATION write in core reset, released %0d cycles after it",
                                                        delay));
      join
      if (dllp_rise < 0)
        report_error($sformatf("group 3: dllp3_ready not high within 300 cycles of the ingress readies, with CONFIGURATION written in core reset and released %0d cycles after (Resets of one domain)",
                               delay));
      if (fell >= 0)
        report_error($sformatf("group 3: ready fell %0d cycles after it rose, with CONFIGURATION written in core reset and released %0d cycles after, so the group initialized twice (Where requests meet)",
                               fell - rise, delay));
    end
  endtask

  // REPLAY_TIMEOUT written while the core is in reset, in the power-on
  // order. From the first TLP on, a TLP left without an ACK must be replayed
  // at the written timeout and not at the reset value of 3000.
  task automatic timeout_in_reset();
    rst_n_want = 1'b0;
    wait_cycles(30);
    ring_write(0, 0, 501);
    rst_n_want = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      wait_ready(g, 800, "after REPLAY_TIMEOUT was written in core reset");
    first_replay("with REPLAY_TIMEOUT written in core reset");
  endtask

  // One TLP on port 0 of every group, left without an ACK, must be replayed
  // within 64 cycles of REPLAY_TIMEOUT after its last beat.
  task automatic first_replay(input string what);
    int key;
    int last_beat [GROUPS];
    int restarts [GROUPS];
    for (int g = 0; g < GROUPS; g++) begin
      key = 8 * g;
      ack_hold[key] = 1'b1;
      restarts[g] = restart_count[key];
      send(key, 1, 16);
    end
    for (int g = 0; g < GROUPS; g++) begin
      key = 8 * g;
      while (taken[key] == base[key])
        @(posedge clk);
      last_beat[g] = beat_take_cycle[key * BEAT_SLOTS + ((beats_in[key] - 1) & (BEAT_SLOTS - 1))];
    end
    for (int g = 0; g < GROUPS; g++) begin
      key = 8 * g;
      while (restart_count[key] == restarts[g] && cycle - last_beat[g] <= replay_timeout + 64)
        @(posedge clk);
      if (restart_count[key] == restarts[g])
        report_error($sformatf("group %0d port 0: no replay within %0d cycles of the first TLP, %s, REPLAY_TIMEOUT %0d (Resets of one domain)",
                               g, replay_timeout + 64, what, replay_timeout));
      else if (last_restart[key] - last_beat[g] < replay_timeout - 64)
        report_error($sformatf("group %0d port 0: replay %0d cycles after the first TLP, %s, REPLAY_TIMEOUT %0d (Resets of one domain)",
                               g, last_restart[key] - last_beat[g], what, replay_timeout));
      else
        $display("group %0d port 0: first replay %0d cycles after the TLP, %s, REPLAY_TIMEOUT %0d", g,
                 last_restart[key] - last_beat[g], what, replay_timeout);
      ack_hold[key] = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++)
      wait_settled(g, 1, 1'b1, 1000, "acknowledgement of the first TLP");
  endtask

  // Two core resets of 4 to 8 cycles with the core out of reset for `gap`
  // cycles between them, REPLAY_TIMEOUT written and read back before. The
  // steps of three cycles in the gap meet every phase of ring_clk.
  task automatic double_reset(input int gap, input int first_length, input int second_length, input int phase);
    ring_write(0, 0, 541);
    ring_expect(0, 0, 541, "REPLAY_TIMEOUT before two core resets");
    wait_cycles(phase);
    rst_n_want = 1'b0;
    wait_cycles(first_length);
    rst_n_want = 1'b1;
    wait_cycles(gap);
    rst_n_want = 1'b0;
    wait_cycles(second_length);
    rst_n_want = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      wait_ready(g, 800, "after two core resets");
    first_replay($sformatf("after core resets of %0d and %0d cycles %0d cycles apart, %0d cycles after a ring_clk edge",
                           first_length, second_length, gap, phase));
  endtask

  // 19 cycles between two resets of four at five phases of ring_clk, then
  // the gap swept at one phase
  task automatic double_reset_sweep();
    int step;
    for (int phase = 0; phase < 10; phase += 2)
      double_reset(19, 4, 4, phase);
    step = 0;
    for (int gap = 2; gap <= 30; gap += 3) begin
      double_reset(gap, 4 + step % 5, 4 + (step + 2) % 5, 0);
      step++;
    end
    double_reset(30, 6, 6, 0);
  endtask

  // Two core resets with the core out of reset for `gap` cycles between
  // them. Four cycles into the second, group 3's CONFIGURATION is written
  // with a new value, whose frame is back before the release `delay` cycles
  // later. Group 3 must initialize once, in the written width, so its
  // readies and dllp3_ready rise once and then stay high.
  localparam int SECOND_RESET_RISE = 800;
  localparam int SECOND_RESET_WATCH = 600;
  int second_reset_misses;
  string second_reset_list;

  task automatic configuration_in_second_reset(input int gap, input int first_length, input int delay);
    int width;
    int release_cycle;
    int ingress_rises;
    int dllp_rises;
    int first_rise;
    int first_fall;
    int second_rise;
    bit ingress_high;
    bit dllp_high;
    string what;
    width = (configuration[3] + 1) % 4;
    rst_n_want = 1'b0;
    wait_cycles(first_length);
    rst_n_want = 1'b1;
    wait_cycles(gap);
    rst_n_want = 1'b0;
    wait_cycles(4);
    ring_write(4, 0, width);
    configuration[3] = width;
    wait_cycles(delay);
    rst_n_want = 1'b1;
    @(posedge clk);
    release_cycle = cycle;
    what = $sformatf("CONFIGURATION written 4 cycles into the second of two core resets %0d cycles apart, released %0d cycles after the frame",
                     gap, delay);

    // rises of the readies up to the first rise and a watch after it
    ingress_rises = 0;
    dllp_rises = 0;
    first_rise = -1;
    first_fall = -1;
    second_rise = -1;
    ingress_high = 1'b0;
    dllp_high = 1'b0;
    while (first_rise < 0 ? cycle - release_cycle < SECOND_RESET_RISE : cycle - first_rise < SECOND_RESET_WATCH) begin
      @(negedge clk);
      if (!ingress_high && pin_in_ready[3] === 8'hff) begin
        ingress_rises++;
        if (first_rise < 0)
          first_rise = cycle;
        else if (second_rise < 0)
          second_rise = cycle;
      end
      if (ingress_high && pin_in_ready[3] !== 8'hff && first_fall < 0)
        first_fall = cycle;
      if (!dllp_high && pin_dllp_ready[3] === 1'b1)
        dllp_rises++;
      ingress_high = (pin_in_ready[3] === 8'hff);
      dllp_high = (pin_dllp_ready[3] === 1'b1);
    end
    if (first_rise < 0 || ingress_rises > 1 || dllp_rises > 1 || !ingress_high || !dllp_high) begin
      second_reset_misses++;
      second_reset_list = {second_reset_list, $sformatf(" %0d/%0d", gap, delay)};
    end
    if (first_rise < 0)
      report_error($sformatf("group 3: readies not all high within %0d cycles of the release, %s (Resets of one domain)",
                             SECOND_RESET_RISE, what));
    else if (ingress_rises > 1 || dllp_rises > 1)
      report_error($sformatf("group 3: readies rose %0d times and dllp3_ready %0d times after the release at cycle %0d, first at %0d, fell at %0d, rose again at %0d, %s, so the group initialized more than once (Where requests meet)",
                             ingress_rises, dllp_rises, release_cycle, first_rise, first_fall, second_rise, what));
    else if (!ingress_high || !dllp_high)
      report_error($sformatf("group 3: readies %b and dllp3_ready %b low again after they rose at cycle %0d, %s (Where requests meet)",
                             pin_in_ready[3], pin_dllp_ready[3], first_rise, what));
    ring_expect_settled(4, 1, width << 4, $sformatf("STATUS of group 3, %s", what));
  endtask

  task automatic configuration_second_reset_sweep();
    second_reset_misses = 0;
    second_reset_list = "";
    for (int gap = 2; gap <= 61; gap++)
      configuration_in_second_reset(gap, 4 + gap % 5, (8 * gap) % 21);
    $display("CONFIGURATION in the second of two core resets: group 3 did not initialize once in %0d of 60 rounds%s%s",
             second_reset_misses, (second_reset_misses > 0) ? ", at gap/delay" : "", second_reset_list);
  endtask

  task automatic run_ring_reset();
    bring_up_mixed();
    ring_write(0, 0, 2000);
    for (int g = 0; g < GROUPS; g++) begin
      ack_filler[g] = 1'b1;
      start_traffic(g, 2, 80, 1'b0);
    end
    wait_cycles(300);
    for (int g = 0; g < GROUPS; g++)
      measure_start(g);
    ring_flood = 1'b1;
    repeat (5) @(posedge ring_clk);
    ring_rst_n_want = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n_want = 1'b1;

    // The ring block clears ring_first_take where it drives the pin, so wait
    // for the pin before looking at it.
    while (ring_rst_n !== 1'b1)
      @(posedge ring_clk);
    while (ring_first_take < 0 || ring_cycle < ring_first_take + 20)
      @(posedge ring_clk);
    ring_flood = 1'b0;
    if (ring_first_take != ring_ready_rise)
      report_error("ring frame not taken in the first cycle of ring_in_ready after the ring reset (Resets of one domain)");
    for (int g = 0; g < GROUPS; g++) begin
      measure_stop(g);
      if (per_kcycle(ingress_eighths[g], g) < 900.0)
        report_error($sformatf("group %0d: %0.1f beats per 1000 cycles during the ring reset, traffic must run on (Resets of one domain)",
                               g, per_kcycle(ingress_eighths[g], g)));
    end

    // the ring is back at its reset values, the core keeps its own
    ring_expect(0, 1, 16'h5250, "IDENTITY after a ring reset");
    ring_expect(0, 0, 3000, "REPLAY_TIMEOUT after a ring reset");
    for (int g = 1; g < GROUPS; g++) begin
      ring_expect(g + 1, 0, 0, $sformatf("CONFIGURATION of group %0d after a ring reset", g));
      ring_expect_settled(g + 1, 1, g << 4, $sformatf("STATUS of group %0d after a ring reset", g));
    end
    wait_cycles(300);
    finish_run();
  endtask

  // Scans through Pause and Exit2, and scans that leave Capture at once
  task automatic tap_pauses();
    logic [63:0] value;
    logic [15:0] pattern;
    pattern = 16'h6C1B;

    tap_scan(1'b0, 32, 13, 1'b1, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE with a paused scan reads %h, expected %h (Test access port)", value[31:0],
                             IDCODE_VALUE));

    tap_scan(1'b1, 4, 2, 1'b0, {60'h0, IR_BYPASS}, value);
    if (value[3:0] !== 4'b0001)
      report_error($sformatf("instruction register captured %b in a paused scan, expected 0001 (Test access port)",
                             value[3:0]));
    tap_scan(1'b0, 17, 9, 1'b0, {47'h0, 1'b0, pattern}, value);
    if (value[0] !== 1'b0 || value[16:1] !== pattern)
      report_error($sformatf("BYPASS loaded by a paused scan shifted %h out of %h (Test access port)", value[16:0],
                             pattern));

    // Capture-IR loads 0001, which Update-IR then takes as IDCODE
    tap_scan(1'b1, 0, 0, 1'b1, 64'h0, value);
    tap_scan(1'b0, 0, 0, 1'b0, 64'h0, value);
    tap_expect_idcode("after an instruction scan with no shift");
  endtask

  task automatic run_tap_reset();
    logic [3:0] captured;
    bring_up_mixed();
    for (int g = 0; g < GROUPS; g++) begin
      ack_filler[g] = 1'b1;
      start_traffic(g, 2, 80, 1'b0);
    end
    tap_go(1'b0);
    tap_load(IR_BYPASS);
    wait_cycles(200);

    // reset with tck held, the ring busy and traffic running
    ring_flood = 1'b1;
    @(negedge tck);
    tck_running = 1'b0;
    #100;
    trst_n = 1'b0;
    #60;
    if ($isunknown(tdo))
      report_error("tdo unknown during trst_n (Test access port)");
    #60;
    trst_n = 1'b1;
    #40;
    if ($isunknown(tdo))
      report_error("tdo unknown after trst_n (Test access port)");
    tms = 1'b0;
    #100;
    tck_running = 1'b1;

    // the first rising edge of tck leaves Test-Logic-Reset
    @(posedge tck);
    tap_expect_idcode("in the first tck cycles after trst_n");
    tap_pauses();
    ring_flood = 1'b0;
    ring_expect(0, 1, 16'h5250, "IDENTITY after trst_n");
    wait_cycles(200);

    // a running memory test goes on through trst_n
    memory_test(1'b1);
    wait_cycles(400);
    for (int g = 0; g < GROUPS; g++)
      stop_sources(g);
    tap_every_instruction();
    finish_run();
  endtask

  // Every code but MBIST_START, which would start a test, after a memory
  // test has passed. Unlisted codes must select the one-bit BYPASS. Each scan
  // is a little longer than the register it expects.
  task automatic tap_every_instruction();
    logic [63:0] pattern;
    logic [63:0] value;
    int length;
    pattern = 64'h9E37_79B9_7F4A_7C15;
    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_MBIST_START)
        continue;
      tap_load(4'(code));
      length = (4'(code) == IR_IDCODE) ? 40 : (4'(code) == IR_MBIST_STATUS) ? 57 : 9;
      tap_shift_dr(length, pattern, value);
      if (4'(code) == IR_IDCODE) begin
        if (value[31:0] !== IDCODE_VALUE || value[39:32] !== pattern[7:0])
          report_error($sformatf("instruction %b shifted %h, expected IDCODE then the input (Test access port)", 4'(code),
                                 value[39:0]));
      end
      else if (4'(code) == IR_MBIST_STATUS) begin
        if (value[48:0] !== 49'h1 || value[56:49] !== pattern[7:0])
          report_error($sformatf("instruction %b shifted %h, expected 49 bits of passing status then the input (Test access port)",
                                 4'(code), value[56:0]));
      end
      else if (value[0] !== 1'b0 || value[8:1] !== pattern[7:0])
        report_error($sformatf("instruction %b shifted %h, expected BYPASS (Test access port)", 4'(code), value[8:0]));
    end
  endtask

  // CONFIGURATION writes under traffic

  task automatic reconfigure(input int group, input int width);
    int waited;
    int value;
    int written;
    reconfiguring[group] = 1'b1;
    ring_write(group + 1, 0, width);
    written = cycle;
    ack_mode[group] = ACK_OFF;
    stop_sources(group);
    quiet_from[group] = (cycle + 10 > written + 60) ? cycle + 10 : written + 60;
    // The partition's node passes the frame up to five ring cycles before it
    // comes back, so the sweep may end 200 cycles after the bench sees it.
    quiet_until[group] = written + 200;
    waited = 0;
    value = -1;
    while (value != (width << 4)) begin
      ring_read(group + 1, 1, value);
      value = value & 16'h0031;
      waited++;
      if (waited == 60) begin
        report_error($sformatf("group %0d: STATUS %h, CONFIGURATION %0d not in force (Register ring)", group, value, width));
        break;
      end
    end
    for (int port = 0; port < 8; port++)
      if (!port_sent(8 * group + port) && port < ports_of(group))
        report_error($sformatf("group %0d port %0d: TLPs taken before the CONFIGURATION write not sent (Register ring)",
                               group, port));

    // the sources are stopped, so every port of the new width is ready again
    waited = 0;
    while (in_ready[group] !== 8'hff && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (in_ready[group] !== 8'hff)
      report_error($sformatf("group %0d: readies %b with CONFIGURATION %0d in force and no TLP offered, ready must rise again (Register ring)",
                             group, in_ready[group], width));
    configuration[group] = width;
    reconfiguring[group] = 1'b0;
    for (int port = 0; port < 8; port++) begin
      port_discard(8 * group + port);
      ack_hold[8 * group + port] = 1'b0;
    end
    expect_free_blocks(group, 256 - 2 * ports_of(group), 256 - 2 * ports_of(group), "after CONFIGURATION");
    ack_mode[group] = ACK_NEWEST;
  endtask

  task automatic configuration_steps(input int group, input int first, input int second);
    start_traffic(group, 2, 64, 1'b1);
    wait_cycles(300);
    for (int port = 0; port < 8; port++)
      ack_hold[8 * group + port] = 1'b1;
    wait_cycles(150);
    reconfigure(group, first);
    start_traffic(group, 2, 64, 1'b1);
    wait_cycles(300);
    reconfigure(group, second);
    start_traffic(group, 2, 64, 1'b1);
    wait_cycles(300);
  endtask

  task automatic run_configuration();
    bring_up_mixed();
    fork
      configuration_steps(0, 3, 1);
      configuration_steps(1, 2, 2);
      configuration_steps(2, 0, 3);
      configuration_steps(3, 1, 0);
    join
    finish_run();
  endtask

  // link_up and link_reset

  task automatic link_rollover(input int group);
    int key;
    int restarts;
    int retrains;
    int pulse;
    key = 8 * group;
    ack_hold[key] = 1'b1;
    send(key, 4, 120);
    source_max_length[key] = 200;
    wait_source_done(key, 3000);
    restarts = restart_count[key];
    retrains = retrain_count[key];

    // three timeouts replay, the fourth rolls REPLAY_NUM over
    while (retrain_count[key] == retrains && cycle < watchdog_cycles - 100)
      @(posedge clk);
    pulse = cycle;
    if (restart_count[key] - restarts != 3)
      report_error($sformatf("group %0d port 0: %0d timeout replays before the retrain request, expected 3 (Replay timer, REPLAY_NUM and retraining)",
                             group, restart_count[key] - restarts));
    if (pulse - egress_replay_end[key] < replay_timeout - 64 || pulse - egress_replay_end[key] > replay_timeout + 64)
      report_error($sformatf("group %0d port 0: retrain request %0d cycles after the last replay, timeout %0d (Replay timer, REPLAY_NUM and retraining)",
                             group, pulse - egress_replay_end[key], replay_timeout));
    wait_cycles(10);

    // down for longer than the timer: nothing happens
    link_up_want[key] = 1'b0;
    restarts = restart_count[key];
    retrains = retrain_count[key];
    wait_cycles(3 * replay_timeout);
    if (restart_count[key] != restarts || retrain_count[key] != retrains)
      report_error($sformatf("group %0d port 0: replay or retrain request while link_up is low (Replay timer, REPLAY_NUM and retraining)",
                             group));

    // up again: everything not acknowledged is replayed
    expect_restart[key] = acked[key] + 1;
    link_up_want[key] = 1'b1;
    wait_replay(key, restarts, 2000, "replay on the rise of link_up");
    ack_hold[key] = 1'b0;
    wait_settled(group, 1, 1'b1, 2000, "acknowledgement after link_up");
    send(key, 20, 16);
    wait_cycles(300);
  endtask

  task automatic link_cut(input int group, input int port, input int longest);
    int key;
    int restarts;
    int others;
    int cut;
    int waited;
    key = 8 * group + port;
    start_traffic(group, 300, longest, 1'b1);
    while (!(egress_in_tlp[key] && egress_dw[key] > 100 && source_busy[key] && source_dw[key] > 0))
      @(posedge clk);
    restarts = restart_count[key];
    link_up_want[key] = 1'b0;
    others = (port == 0) ? key + 1 : key - 1;
    wait_cycles(200);
    if (cycle - egress_last_cycle[others] > 20)
      report_error($sformatf("group %0d port %0d: egress stopped while another port's link was down (Egress)",
                             group, others % 8));
    // the cut TLP must reach the partner whole
    cut = egress_cursor[key];
    link_up_want[key] = 1'b1;
    waited = 0;
    while (receive_next[key] <= cut && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (receive_next[key] <= cut)
      report_error($sformatf("group %0d port %0d: TLP %0d cut by link_up not replayed whole within 3000 cycles (Egress)",
                             group, port, sequence_of(key, cut)));
    wait_cycles(600);
  endtask

  task automatic link_discard(input int group, input int port);
    int key;
    key = 8 * group + port;
    start_traffic(group, 8, 100, 1'b1);
    wait_cycles(300);
    ack_hold[key] = 1'b1;
    source_on[key] = 1'b0;
    while (!port_idle(key))
      @(posedge clk);
    wait_cycles(20);

    // the port's start stays offered and must not be taken
    link_up_want[key] = 1'b0;
    wait_cycles(4);
    link_reset_want[key] = 1'b1;
    wait_cycles(10);
    source_on[key] = 1'b1;
    wait_cycles(20);
    inject_dllp(group, 1'b0, port, sequence_of(key, taken[key] - 1));
    wait_cycles(50);
    link_reset_want[key] = 1'b0;
    link_up_want[key] = 1'b1;
    ack_hold[key] = 1'b0;
    wait_cycles(400);
  endtask

  task automatic link_replay_cut(input int group);
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 4000, "traffic before the replay cuts");
    replay_cut_group(group);
  endtask

  // link_reset rises and falls again inside a TLP, before its last beat. The
  // TLP is taken to its end and discarded by the flush, so the port's next TLP
  // is 0 and NEXT_TRANSMIT_SEQ counts only the TLPs taken after it. A short
  // TLP is held after its first beat and released as link_reset falls, so its
  // last beat follows a few cycles after the fall.
  task automatic link_reset_inside(input int group, input int port, input int length, input int width, input bit held);
    int key;
    int waited;
    int next_number;
    int restarts;
    int dropped_before;
    int dropped_after;
    key = 8 * group + port;
    ack_hold[key] = 1'b1;
    send(key, 1, length);
    waited = 0;
    while (!(source_busy[key] && source_dw[key] >= (held ? 1 : 10) * dw_per_beat(group)) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    source_hold[key] = held;

    // link_up falls first, as the data link layer leaves DL_Active only after L0
    link_up_want[key] = 1'b0;
    wait_cycles(4);
    link_reset_want[key] = 1'b1;
    wait_cycles(width);
    if (!source_busy[key])
      report_error($sformatf("group %0d port %0d: TLP of %0d DW ended before a link_reset of %0d cycles fell, so the case was not made",
                             group, port, length, width));
    link_reset_want[key] = 1'b0;
    source_hold[key] = 1'b0;

    waited = 0;
    while (source_busy[key] && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (source_busy[key]) begin
      report_error($sformatf("group %0d port %0d: TLP of %0d DW open across a link_reset of %0d cycles stopped at DW %0d (Replay timer, REPLAY_NUM and retraining)",
                             group, port, length, width, source_dw[key]));
      end_run();
    end
    wait_cycles(40);
    link_up_want[key] = 1'b1;

    // new numbering from 0, a NAK of 0 and an ACK of the last
    send(key, 3, 20);
    wait_source_done(key, 2000);
    if (receive_next[key] != base[key] + 3)
      report_error($sformatf("group %0d port %0d: after a link_reset of %0d cycles inside a TLP of %0d DW the partner took %0d TLPs from sequence 0, expected 3 (Replay timer, REPLAY_NUM and retraining)",
                             group, port, width, length, receive_next[key] - base[key]));
    restarts = restart_count[key];
    expect_restart[key] = base[key] + 1;
    inject_dllp(group, 1'b1, port, 0);
    wait_replay(key, restarts, 2000, "NAK 0 after link_reset");
    ack_hold[key] = 1'b0;
    wait_settled(group, 1 << port, 1'b1, 2000, "acknowledgement after link_reset");

    // NEXT_TRANSMIT_SEQ is 3, so an ACK of 3 lies outside the window and is dropped
    next_number = sequence_of(key, taken[key]);
    repeat (18) @(posedge ring_clk);
    ring_read(0, 4 + group, dropped_before);
    inject_dllp(group, 1'b0, port, next_number);
    while (forced_dllp[group].size() > 0 || dllp_offered[group])
      @(posedge clk);
    repeat (18) @(posedge ring_clk);
    ring_read(0, 4 + group, dropped_after);
    $display("group %0d port %0d: link_reset of %0d cycles inside a TLP of %0d DW, ACK %0d %s",
             group, port, width, length, next_number, (dropped_after == dropped_before + 1) ? "dropped" : "accepted");
    if (dropped_after != dropped_before + 1) begin
      report_error($sformatf("group %0d port %0d: ACK %0d after a link_reset of %0d cycles inside a TLP of %0d DW moved DLLP_DROPPED from %0d to %0d, where NEXT_TRANSMIT_SEQ is %0d and the ACK must be dropped (Replay timer, REPLAY_NUM and retraining)",
                             group, port, next_number, width, length, dropped_before, dropped_after, next_number));

      // The accepted ACK purges with the descriptor of an old TLP, so the
      // group is rebuilt before the next case and the count taken as read.
      dropped_expected[group] = dropped_after;
      reconfigure(group, configuration[group]);
    end
  endtask

  task automatic link_reset_sweep(input int group, input int port, input int short_length);
    int widths [4] = '{1, 2, 5, 20};
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 4000, "traffic before the link_reset sweep");
    foreach (widths[i]) begin
      link_reset_inside(group, port, 1031, widths[i], 1'b0);
      link_reset_inside(group, port, short_length, widths[i], 1'b1);
    end
  endtask

  // The port is inside a TLP of 1,031 DW when its link goes down and
  // link_reset rises. The TLP must still be taken to its end, the
  // flush must free the port's chain, and after link_reset falls the port
  // takes TLPs from sequence 0 and its group still drains for a change.
  task automatic link_reset_open(input int group, input int port);
    int key;
    int waited;
    int taken_at_rise;
    int free_before;
    key = 8 * group + port;
    read_free(group, free_before);
    ack_hold[key] = 1'b1;
    send(key, 1, 1031);
    waited = 0;
    while (!(source_busy[key] && source_dw[key] > 200) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 2000) begin
      report_error($sformatf("group %0d port %0d: TLP of 1031 DW not under way within 2000 cycles", group, port));
      end_run();
    end

    link_up_want[key] = 1'b0;
    wait_cycles(4);
    link_reset_want[key] = 1'b1;
    taken_at_rise = source_dw[key];

    // the open TLP runs on to its end
    waited = 0;
    while (source_busy[key] && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (source_busy[key]) begin
      report_error($sformatf("group %0d port %0d: TLP %0d open when link_reset rose stopped at DW %0d of %0d (DW %0d when it rose), ready %b for %0d cycles, so it was not taken to its end (Replay timer, REPLAY_NUM and retraining)",
                             group, port, sequence_of(key, source_index[key]), source_dw[key], source_length[key],
                             taken_at_rise, in_ready[group][port * width_of(group)], source_stall[key]));
      end_run();
    end

    // The flush frees the whole chain, so the pool holds at least what it did
    // with the port idle before the TLP.
    wait_cycles(50);
    expect_free_blocks(group, free_before, 256 - 2 * ports_of(group), "after the flush of link_reset");
    link_reset_want[key] = 1'b0;
    wait_cycles(4);
    link_up_want[key] = 1'b1;
    ack_hold[key] = 1'b0;

    // the port starts again from sequence 0
    send(key, 8, 40);
    wait_source_done(key, 3000);
    wait_settled(group, 1 << port, 1'b1, 2000, "acknowledgement after link_reset");

    // a drain of the group still ends
    reconfigure(group, 2);
    start_traffic(group, 2, 64, 1'b1);
    wait_cycles(300);
  endtask

  // The port sits between TLPs with one TLP not acknowledged. link_up is low
  // at edges f to f+3 and link_reset high from f+1 for `width` cycles, and the
  // port's next TLP, sequence number 0, is offered from the first edge at
  // which link_reset is low again. Whether the port takes it at once or only
  // after its flush, the TLP must leave the egress after link_up rises, be
  // replayed on a NAK of 4095 sent 100 cycles after the rise, and be freed by
  // an ACK of 0.
  task automatic link_reset_short(input int group, input int port, input int width, input int offset);
    int key;
    int waited;
    int restarts;
    int dropped_before;
    int dropped_after;
    int free_after;
    int counted_before;
    int malformed_before;
    int malformed_after;
    int fall;
    bit lost;
    key = 8 * group + port;
    repeat (18) @(posedge ring_clk);
    ring_read(group + 1, 2, malformed_before);
    ack_hold[key] = 1'b1;
    send(key, 1, 20);
    wait_source_done(key, 1000);
    wait_cycles(offset);

    link_up_want[key] = 1'b0;
    wait_cycles(1);
    fall = link_fall[key];
    link_reset_want[key] = 1'b1;
    wait_cycles(width);
    link_reset_want[key] = 1'b0;
    send(key, 1, 20);
    wait_cycles(3 - width);
    link_up_want[key] = 1'b1;
    // The rise asks for a replay of what is not acknowledged, which may
    // already hold the new TLP, so it may leave as that replay or ahead of it.
    wait_cycles(2);
    last_restart[key] = cycle;
    if (replay_cause[key])
      cause_limit[key] = base[key] - 1;

    // sent after the rise
    wait_cycles(100);
    waited = 0;
    while (receive_next[key] <= base[key] && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    lost = (receive_next[key] <= base[key]);
    if (lost)
      report_error($sformatf("group %0d port %0d: TLP 0 offered as a link_reset of %0d cycles fell, %0d cycles after the last TLP, %s and did not leave the egress within 500 cycles of the rise of link_up (Egress)",
                             group, port, width, offset, (started[key] > base[key]) ? "was taken" : "was not taken"));

    // replayed on a NAK of 4095
    repeat (18) @(posedge ring_clk);
    ring_read(0, 4 + group, dropped_before);
    counted_before = dropped_expected[group];
    restarts = restart_count[key];
    expect_restart[key] = base[key];
    inject_dllp(group, 1'b1, port, 4095);
    wait_replay(key, restarts, 400, $sformatf("NAK 4095 after a link_reset of %0d cycles, %0d cycles after the last TLP", width, offset));

    // freed by an ACK of 0
    inject_dllp(group, 1'b0, port, 0);
    while (forced_dllp[group].size() > 0 || dllp_offered[group])
      @(posedge clk);
    ack_hold[key] = 1'b0;
    repeat (18) @(posedge ring_clk);
    ring_read(0, 4 + group, dropped_after);
    ring_read(group + 1, 2, malformed_after);
    read_free(group, free_after);
    $display("group %0d port %0d: link_reset of %0d cycles %0d cycles after the last TLP, link_up low from cycle %0d, TLP 0 taken at cycle %0d, FREE_BLOCKS %0d, DLLP_DROPPED from %0d to %0d, MALFORMED from %0d to %0d",
             group, port, width, offset, fall, (started[key] > base[key]) ? record_take_cycle[record_at(key, base[key])] : -1,
             free_after, dropped_before, dropped_after, malformed_before, malformed_after);
    if (dropped_after - dropped_before != dropped_expected[group] - counted_before)
      report_error($sformatf("group %0d port %0d: NAK 4095 and ACK 0 after a link_reset of %0d cycles moved DLLP_DROPPED from %0d to %0d, where TLP 0 is stored (ACK and NAK DLLPs)",
                             group, port, width, dropped_before, dropped_after));
    if (malformed_after != malformed_before)
      report_error($sformatf("group %0d port %0d: MALFORMED moved from %0d to %0d, so TLP 0 offered as a link_reset of %0d cycles fell was taken as malformed (Malformed TLPs)",
                             group, port, malformed_before, malformed_after, width));
    if (free_after < 256 - 3 * ports_of(group) || free_after > 256 - 2 * ports_of(group))
      report_error($sformatf("FREE_BLOCKS of group %0d reads %0d after an ACK of 0 freed the TLP taken at a link_reset of %0d cycles, expected %0d to %0d (Register ring)",
                             group, free_after, width, 256 - 3 * ports_of(group), 256 - 2 * ports_of(group)));

    // A group whose top and partition disagree about the port is rebuilt
    // before the next case, and the count taken as read.
    if (lost || dropped_after - dropped_before != dropped_expected[group] - counted_before
        || malformed_after != malformed_before) begin
      dropped_expected[group] = counted_before + dropped_after - dropped_before;
      malformed_expected[group] += malformed_after - malformed_before;
      reconfigure(group, configuration[group]);
    end
    else
      wait_settled(group, 1 << port, 1'b1, 1000, "acknowledgement of TLP 0 after link_reset");
  endtask

  task automatic link_reset_short_sweep(input int group, input int port);
    int offsets [2] = '{1, 16};
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 4000, "traffic before the short link_reset cases");
    for (int width = 1; width <= 3; width++)
      foreach (offsets[i])
        link_reset_short(group, port, width, offsets[i]);
  endtask

  // The short case with a link_reset of one cycle on ports 4 to 7 of an 8x2
  // group, which the other cases of the run never use. TLP 0 is taken while
  // link_up is low, so each flush has to keep it and free only the old TLP.
  task automatic link_reset_upper_ports(input int group);
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 4000, "traffic before the change to 8x2");
    reconfigure(group, 3);
    for (int port = 4; port < 8; port++)
      link_reset_short(group, port, 1, 1);
  endtask

  // The port starts a one-beat TLP in every cycle when link_up falls and
  // link_reset rises at the same edge. Ready reacts a few edges late, so
  // three or four starts are taken with link_reset high. They continue the
  // old numbering, so none of them is malformed, and the flush discards them
  // with the rest.
  task automatic link_reset_starts(input int group, input int port);
    int key;
    int malformed_before;
    int malformed_after;
    int held_starts;
    int fall;
    key = 8 * group + port;
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 4000, "traffic before starts inside link_reset");
    repeat (18) @(posedge ring_clk);
    ring_read(group + 1, 2, malformed_before);
    ack_hold[key] = 1'b1;
    send(key, 400, dw_per_beat(group));
    wait_cycles(40);

    link_up_want[key] = 1'b0;
    link_reset_want[key] = 1'b1;
    wait_cycles(6);
    fall = link_fall[key];
    held_starts = 0;
    for (int index = base[key]; index < started[key]; index++)
      if (record_take_cycle[record_at(key, index)] >= link_reset_from[key])
        held_starts++;
    link_reset_want[key] = 1'b0;
    stop_sources(group);
    wait_cycles(8);
    link_up_want[key] = 1'b1;
    if (held_starts < 3)
      report_error($sformatf("group %0d port %0d: %0d TLP starts taken while link_reset was high, so the case was not made",
                             group, port, held_starts));

    wait_cycles(100);
    ack_hold[key] = 1'b0;
    send(key, 4, dw_per_beat(group));
    wait_source_done(key, 1000);
    wait_settled(group, 1 << port, 1'b1, 1000, "acknowledgement after starts inside link_reset");
    repeat (18) @(posedge ring_clk);
    ring_read(group + 1, 2, malformed_after);
    $display("group %0d port %0d: link_up low and link_reset high from cycle %0d, %0d TLP starts taken with link_reset high, MALFORMED from %0d to %0d",
             group, port, fall, held_starts, malformed_before, malformed_after);
    if (malformed_after != malformed_before)
      report_error($sformatf("group %0d port %0d: MALFORMED moved from %0d to %0d over %0d TLP starts taken with link_reset high, which continue the old numbering (Replay timer, REPLAY_NUM and retraining)",
                             group, port, malformed_before, malformed_after, held_starts));
  endtask

  task automatic run_link_down();
    bring_up_mixed();
    ring_write(0, 0, 300);
    fork
      link_rollover(0);
      link_cut(1, 1, 1031);
      link_discard(2, 2);
      begin
        link_discard(3, 5);
        link_cut(3, 2, 600);
      end
    join

    // replays cut by link_up, with the timeout back at its reset value
    ring_write(0, 0, 3000);
    fork
      begin
        link_replay_cut(0);
        link_reset_sweep(0, 0, 50);
        link_reset_short_sweep(0, 0);
      end
      begin
        link_replay_cut(1);
        link_reset_starts(1, 1);
        link_reset_upper_ports(1);
      end
      link_replay_cut(2);
      begin
        link_replay_cut(3);
        link_reset_sweep(3, 6, 9);
        link_reset_short_sweep(3, 3);
        link_reset_open(3, 1);
      end
    join
    finish_run();
  endtask

  // malformed TLPs and DLLPs outside the window

  task automatic read_free(input int group, output int value);
    repeat (18) @(posedge ring_clk);
    ring_read(group + 1, 3, value);
  endtask

  task automatic malformed_group(input int group);
    int port;
    int key;
    int restarts;
    int free_before;
    int free_after;
    port = (ports_of(group) > 1) ? 1 : 0;
    key = 8 * group + port;

    // NAK 4095 with TLP 0 outstanding replays from 0
    ack_hold[key] = 1'b1;
    send(key, 3, 20);
    wait_source_done(key, 3000);
    restarts = restart_count[key];
    expect_restart[key] = base[key];
    inject_dllp(group, 1'b1, port, 4095);
    wait_replay(key, restarts, 1000, "NAK 4095 across the wrap");
    ack_hold[key] = 1'b0;

    // One of each malformation among good TLPs, with valid dropping between
    // beats. A pause right after a first beat must not upset the length count.
    start_traffic(group, 20, 60, 1'b1);
    for (int other = 0; other < ports_of(group); other++)
      source_pause[8 * group + other] = 30;
    for (int fault = FAULT_TAG; fault <= FAULT_LONG; fault++) begin
      wait_cycles(40);
      source_fault_next[key] = fault;
      while (source_fault_next[key] != FAULT_NONE)
        @(posedge clk);
      wait_taken(key, source_index[key], 3000);
    end
    wait_cycles(60);
    for (int other = 0; other < ports_of(group); other++)
      source_pause[8 * group + other] = 0;

    // outside the window: dropped and counted
    inject_dllp(group, 1'b0, port, sequence_of(key, acked[key]) + 2000);
    inject_dllp(group, 1'b1, port, sequence_of(key, acked[key]) + 2500);
    wait_cycles(60);

    // NAK equal to ACKD_SEQ replays everything and frees nothing
    stop_sources(group);
    ack_hold[key] = 1'b1;
    send(key, 4, 40);
    wait_source_done(key, 3000);
    wait_settled(group, all_ports(group) & ~(1 << port), 1'b1, 2000, "other ports");
    wait_cycles(100);
    read_free(group, free_before);
    restarts = restart_count[key];
    expect_restart[key] = acked[key] + 1;
    inject_dllp(group, 1'b1, port, sequence_of(key, acked[key]));
    wait_replay(key, restarts, 1000, "NAK equal to ACKD_SEQ");
    wait_cycles(100);
    read_free(group, free_after);
    if (free_before != free_after)
      report_error($sformatf("group %0d: FREE_BLOCKS %0d after a NAK equal to ACKD_SEQ, %0d before (ACK and NAK DLLPs)",
                             group, free_after, free_before));

    // ACK equal to ACKD_SEQ does nothing
    restarts = restart_count[key];
    inject_dllp(group, 1'b0, port, sequence_of(key, acked[key]));
    wait_cycles(200);
    read_free(group, free_after);
    if (free_before != free_after || restart_count[key] != restarts)
      report_error($sformatf("group %0d: an ACK equal to ACKD_SEQ changed FREE_BLOCKS from %0d to %0d or replayed (ACK and NAK DLLPs)",
                             group, free_before, free_after));
    ack_hold[key] = 1'b0;

    // one-beat TLPs back to back on port 2, two of them with a wrong sequence
    // number, so that several verdicts wait at once
    if (ports_of(group) >= 4)
      short_burst(8 * group + 2);
    start_traffic(group, 2, 40, 1'b0);
    wait_cycles(300);
  endtask

  task automatic short_burst(input int key);
    int group;
    group = key / 8;
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 2000, "traffic before the one-beat TLPs");
    send(key, 60, dw_per_beat(group));
    for (int fault = 0; fault < 2; fault++) begin
      wait_cycles(17 + 6 * fault);
      source_fault_next[key] = FAULT_SEQUENCE;
      while (source_fault_next[key] != FAULT_NONE)
        @(posedge clk);
    end
    wait_source_done(key, 2000);
  endtask

  task automatic run_malformed();
    bring_up_mixed();
    fork
      malformed_group(0);
      malformed_group(1);
      malformed_group(2);
      malformed_group(3);
    join
    finish_run();
  endtask

  // replay order

  task automatic nak_and_replay(input int key, input string what);
    int restarts;
    restarts = restart_count[key];
    expect_restart[key] = acked[key] + 1;
    inject_dllp(key / 8, 1'b1, key % 8, sequence_of(key, acked[key]));
    wait_replay(key, restarts, 1000, what);
  endtask

  // Every port of the group sends with ACKs held, so whatever lost its bank
  // and waited in the write staging is still stored when a NAK equal to
  // ACKD_SEQ on every port reads it all back. The 8x2 ports start in step and
  // go through every length from 9 to 20 DW. With an odd count of beats the
  // padded last word comes in the cycle after the word before it, so two words
  // of every port complete in consecutive cycles. +crowded_length=N runs one
  // length alone for 200 cycles.
  int crowded_length = 0;

  initial
    void'($value$plusargs("crowded_length=%d", crowded_length));

  // Here the pool always has room, so no start waits for its reservation and
  // ready may not fall for even one cycle inside a TLP.
  task automatic watch_ready_inside(input int group, input int cycles);
    int key;
    repeat (cycles) begin
      @(negedge clk);
      for (int port = 0; port < ports_of(group); port++) begin
        key = 8 * group + port;
        if (source_stall[key] == 1)
          report_error($sformatf("group %0d port %0d: ready low inside TLP %0d under bank contention (Ingress ready and admission)",
                                 group, port, sequence_of(key, source_index[key])));
      end
    end
  endtask

  task automatic replay_crowded(input int group, input int length, input int cycles);
    for (int port = 0; port < ports_of(group); port++)
      ack_hold[8 * group + port] = 1'b1;
    if (configuration[group] == 3)
      start_traffic(group, length, length, 1'b0);
    else
      start_traffic(group, length, length, 1'b1);
    watch_ready_inside(group, cycles);
    replay_everything(group, $sformatf("%0d DW", length));
  endtask

  // Stop the group's sources, and once everything has left, a NAK equal to
  // ACKD_SEQ on every port reads all that the held ACKs kept in the pool.
  task automatic replay_everything(input int group, input string what);
    int restarts [8];
    int key;
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b0, 1000, $sformatf("traffic of %s under contention", what));

    for (int port = 0; port < ports_of(group); port++) begin
      key = 8 * group + port;
      restarts[port] = restart_count[key];
      expect_restart[key] = acked[key] + 1;
      inject_dllp(group, 1'b1, port, sequence_of(key, acked[key]));
    end
    for (int port = 0; port < ports_of(group); port++)
      wait_replay(8 * group + port, restarts[port], 2000, $sformatf("replay of %s after contention", what));

    for (int port = 0; port < ports_of(group); port++)
      ack_hold[8 * group + port] = 1'b0;
    wait_settled(group, all_ports(group), 1'b1, 1000, $sformatf("acknowledgement of %s after contention", what));
  endtask

  // The eight 8x2 ports start from a re-initialization, so that their words
  // fall on known banks, and run at one length with the starts shifted by a
  // few cycles and ACKs held. Words of many ports then wait in the write
  // staging at once, up to seven or eight of the nine slots, and everything
  // is read back.
  task automatic replay_out_of_step(input int group, input int length, input int shifts [8]);
    string list;
    list = $sformatf("%0d", shifts[0]);
    for (int port = 1; port < 8; port++)
      list = {list, $sformatf(",%0d", shifts[port])};
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 1000, "traffic before the shifted starts");
    reconfigure(group, 3);
    for (int port = 0; port < 8; port++)
      ack_hold[8 * group + port] = 1'b1;
    start_traffic(group, length, length, 1'b0);
    for (int port = 0; port < 8; port++)
      source_not_before[8 * group + port] = cycle + shifts[port];
    watch_ready_inside(group, 160);
    replay_everything(group, $sformatf("%0d DW with starts shifted by %s cycles", length, list));
  endtask

  // Eight 8x2 ports in step from the end of the initialization, each with the
  // same cycle of lengths. The short TLPs start in cycles in which the words
  // of ports 4 to 7 lose their banks to ports 0 to 3 and fill the staging
  // slots. The pool has room, so ready may not fall inside any TLP.
  task automatic staging_fill_starts(input int group);
    int lengths [10] = '{5, 3, 2, 2, 34, 7, 3, 2, 2, 33};
    for (int port = 0; port < 8; port++) begin
      source_cycle[8 * group + port].delete();
      foreach (lengths[i])
        source_cycle[8 * group + port].push_back(lengths[i]);
      source_turn[8 * group + port] = 0;
    end
    start_traffic(group, 2, 34, 1'b0);
    watch_ready_inside(group, 600);
    stop_sources(group);
    for (int port = 0; port < 8; port++)
      source_cycle[8 * group + port].delete();
    wait_settled(group, all_ports(group), 1'b1, 1000, "TLPs of the length cycle");
  endtask

  task automatic replay_order_group(input int group);
    int key;
    int lengths [3];
    key = 8 * group;
    if (configuration[group] == 3)
      staging_fill_starts(group);
    lengths[0] = 6;
    lengths[1] = 2;
    lengths[2] = 10;

    // a TLP that ends in the first half of a word, then idle
    for (int i = 0; i < 3; i++) begin
      send(key, 2, 16);
      wait_source_done(key, 3000);
      wait_settled(group, 1, 1'b1, 500, "acknowledgement");
      ack_hold[key] = 1'b1;
      send(key, 1, lengths[i]);
      wait_source_done(key, 3000);
      wait_cycles(20);
      nak_and_replay(key, $sformatf("replay of a %0d-DW TLP", lengths[i]));
      ack_hold[key] = 1'b0;
      wait_settled(group, 1, 1'b1, 500, "acknowledgement");
    end

    // a new TLP from during the replay, then 0 to 10 cycles after it ends
    for (int gap = -1; gap <= 10; gap++) begin
      ack_hold[key] = 1'b1;
      send(key, 2, 16);
      wait_source_done(key, 3000);
      wait_cycles(10);
      if (gap < 0) begin
        source_not_before[key] = cycle + 8;
        send(key, 1, 16);
      end
      else
        arm_gap(key, gap);
      nak_and_replay(key, $sformatf("replay before a TLP at gap %0d", gap));
      wait_source_done(key, 3000);
      ack_hold[key] = 1'b0;
      wait_settled(group, 1, 1'b1, 500, "acknowledgement");
    end

    // every port at once under bank contention, then everything replayed
    if (configuration[group] != 3)
      replay_crowded(group, 64, 200);
    else if (crowded_length > 0)
      replay_crowded(group, crowded_length, 200);
    else begin
      for (int length = 9; length <= 20; length++)
        replay_crowded(group, length, 60);
      replay_out_of_step(group, 26, '{3, 5, 3, 5, 7, 6, 4, 2});
      replay_out_of_step(group, 25, '{5, 1, 3, 5, 4, 2, 0, 5});
      replay_out_of_step(group, 22, '{4, 2, 4, 3, 6, 3, 2, 1});
    end

    // consecutive ACKs inside one block
    ack_mode[group] = ACK_EACH;
    send(key, 24, 2);
    wait_source_done(key, 3000);
    wait_settled(group, 1, 1'b1, 500, "ACKs inside one block");
    ack_mode[group] = ACK_NEWEST;
  endtask

  task automatic ack_lag_window(input int lag);
    ack_mode[0] = ACK_LAG;
    ack_lag[0] = lag;
    ack_filler[0] = 1'b1;
    start_traffic(0, 16, 16, 1'b0);
    wait_cycles(200);
    measure_start(0);
    wait_cycles(1000);
    measure_stop(0);
    $display("ACK lag %0d: ingress %0.1f, egress %0.1f per 1000 cycles", lag, per_kcycle(ingress_eighths[0], 0),
             per_kcycle(egress_eighths[0], 0));
    if (per_kcycle(ingress_eighths[0], 0) < 990.0 || per_kcycle(egress_eighths[0], 0) < 990.0)
      report_error($sformatf("1x16 with one ACK a cycle at lag %0d: %0.1f beats per 1000 cycles, below 990 (Throughput figures)",
                             lag, per_kcycle(ingress_eighths[0], 0)));
    stop_sources(0);
    ack_mode[0] = ACK_NEWEST;
    ack_filler[0] = 1'b0;
    wait_settled(0, 1, 1'b1, 1000, "ACKs at a lag");
  endtask

  // Port 0 fills most of the pool with ACKs held, then ports 0 and 1 start
  // TLPs of 1,031 DW in one cycle, and only port 0's can be reserved. While
  // port 1 holds its first beat, a NAK equal to ACKD_SEQ replays everything
  // of port 0. The replay must run to its end within the time that a whole
  // pool takes in 8x2 (Egress), and once port 0 is acknowledged port 1 must
  // be granted and take its TLP.
  localparam int WHOLE_POOL_REPLAY = 4100;
  bit held_group_stuck = 1'b0;

  task automatic replay_beside_held(input int group);
    int key;
    int other;
    int restarts;
    key = 8 * group;
    other = key + 1;
    ack_hold[key] = 1'b1;
    send(key, 6, 1031);
    wait_source_done(key, 4000);

    send(key, 1, 1031);
    send(other, 1, 1031);
    source_not_before[key] = cycle + 2;
    source_not_before[other] = cycle + 2;
    wait_source_done(key, 2000);
    if (source_left[other] == 0 || source_dw[other] > 2 * dw_per_beat(group))
      report_error($sformatf("group %0d port 1: TLP of 1031 DW taken beside port 0's, so the pool had room and no start was held",
                             group));
    wait_cycles(20);

    restarts = restart_count[key];
    expect_restart[key] = acked[key] + 1;
    inject_dllp(group, 1'b1, 0, sequence_of(key, acked[key]));
    wait_replay(key, restarts, WHOLE_POOL_REPLAY, "replay while port 1 holds a start");
    if (restart_count[key] == restarts || !port_idle(key)) begin
      report_error($sformatf("group %0d port 0: replay stopped at TLP %0d DW %0d, and port 1 holds its first beat, so the group cannot go on (Ingress ready and admission, ACK and NAK DLLPs)",
                             group, sequence_of(key, egress_index[key]), egress_dw[key]));
      held_group_stuck = 1'b1;
      return;
    end
    ack_hold[key] = 1'b0;
    wait_source_done(other, 1000);
    wait_settled(group, 3, 1'b1, 1000, "acknowledgement after the held start");
  endtask

  // The same cycle of lengths from a re-initialization of the 8x2 group, with
  // every port's first start offered during the sweep, so that the eight
  // ports take their first TLPs of 5 DW in the first cycle of ready.
  task automatic cycle_from_initialization(input int group);
    int lengths [10] = '{5, 3, 2, 2, 34, 7, 3, 2, 2, 33};
    int waited;
    int rise;
    int key;
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 2000, "traffic before the re-initialization");
    ack_mode[group] = ACK_OFF;
    while (dllp_offered[group])
      @(posedge clk);
    reconfiguring[group] = 1'b1;
    ring_write(group + 1, 0, configuration[group]);
    waited = 0;
    while (in_ready[group] !== 8'h00 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (in_ready[group] !== 8'h00)
      report_error($sformatf("group %0d: readies %b during the re-initialization (Register ring)", group, in_ready[group]));

    for (int port = 0; port < 8; port++) begin
      key = 8 * group + port;
      port_discard(key);
      source_cycle[key].delete();
      foreach (lengths[i])
        source_cycle[key].push_back(lengths[i]);
      source_turn[key] = 0;
    end
    ack_mode[group] = ACK_NEWEST;
    start_traffic(group, 2, 34, 1'b0);
    waited = 0;
    while (in_ready[group] === 8'h00 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    rise = cycle;
    reconfiguring[group] = 1'b0;
    repeat (200) begin
      @(negedge clk);
      for (int port = 0; port < 8; port++) begin
        key = 8 * group + port;
        if (source_stall[key] == 1)
          report_error($sformatf("group %0d port %0d: ready low at DW %0d inside TLP %0d of %0d DW, %0d cycles after ready rose at the end of the initialization (Ingress ready and admission)",
                                 group, port, source_dw[key], sequence_of(key, source_index[key]), source_length[key],
                                 cycle - rise));
      end
    end
    $display("group %0d: length cycle from the end of the initialization, first TLP of port 0 taken at cycle %0d, ready rose at cycle %0d",
             group, record_take_cycle[record_at(8 * group, base[8 * group])], rise);
    stop_sources(group);
    for (int port = 0; port < 8; port++)
      source_cycle[8 * group + port].delete();
    wait_settled(group, all_ports(group), 1'b1, 1000, "TLPs of the length cycle after the re-initialization");
  endtask

  task automatic run_replay_order();
    bring_up_mixed();
    fork
      replay_order_group(0);
      replay_order_group(1);
      replay_order_group(2);
      replay_order_group(3);
    join
    ack_lag_window(6);
    ack_lag_window(7);
    fork
      replay_beside_held(1);
      replay_beside_held(2);
      cycle_from_initialization(3);
    join
    // a group that cannot go on never drains, so the final checks are left out
    if (held_group_stuck)
      end_run();
    finish_run();
  endtask

  // pool limits in 8x2

  task automatic pool_group(input int group);
    int first_cycle;
    wait_ready(group, 1000, "before the largest TLPs");
    ack_mode[group] = ACK_OFF;
    for (int port = 0; port < 8; port++) begin
      send(8 * group + port, 1, 1031);
      source_not_before[8 * group + port] = cycle + 2;
    end
    source_stall_allowed[8 * group + 7] = 1'b1;

    // seven fit, the eighth holds its first beat until blocks come back
    while (source_left[8 * group] != 0 || source_left[8 * group + 6] != 0)
      @(posedge clk);
    first_cycle = record_take_cycle[record_at(8 * group, base[8 * group])];
    for (int port = 1; port < 8; port++)
      if (record_take_cycle[record_at(8 * group + port, base[8 * group + port])] != first_cycle)
        report_error($sformatf("group %0d port %0d: the largest TLP did not start with the others", group, port));
    for (int port = 0; port < 7; port++)
      if (source_left[8 * group + port] != 0)
        report_error($sformatf("group %0d port %0d: largest TLP not taken whole while the pool had room (Ingress ready and admission)",
                               group, port));
    wait_cycles(300);
    if (source_left[8 * group + 7] == 0)
      report_error($sformatf("group %0d port 7: an eighth TLP of 33 blocks finished in a pool of 256 blocks with no ACK (Where requests meet)",
                             group));
    if (in_ready[group] !== 8'h00)
      report_error($sformatf("group %0d: readies %b with the pool full (Ingress ready and admission)", group, in_ready[group]));

    // an ACK of port 0 frees enough for port 7
    for (int port = 1; port < 8; port++)
      ack_hold[8 * group + port] = 1'b1;
    ack_mode[group] = ACK_NEWEST;
    while (source_left[8 * group + 7] != 0 && cycle < watchdog_cycles - 100)
      @(posedge clk);
    for (int port = 1; port < 8; port++)
      ack_hold[8 * group + port] = 1'b0;
    wait_settled(group, 8'hff, 1'b1, 3000, "the largest TLPs");
    source_stall_allowed[8 * group + 7] = 1'b0;
    wait_ready(group, 500, "after every ACK");

    // all eight ports in step at line rate
    start_traffic(group, 16, 16, 1'b0);
    wait_cycles(100);
    measure_start(group);
    wait_cycles(1000);
    measure_stop(group);
    $display("group %0d, eight ports in step: ingress %0.1f, egress %0.1f per 1000 cycles", group,
             per_kcycle(ingress_eighths[group], group), per_kcycle(egress_eighths[group], group));
    if (per_kcycle(ingress_eighths[group], group) < 990.0 || per_kcycle(egress_eighths[group], group) < 990.0)
      report_error($sformatf("group %0d: eight ports in step reach %0.1f beats per 1000 cycles, below 990 (Ingress ready and admission)",
                             group, per_kcycle(ingress_eighths[group], group)));
  endtask

  // Every port sends TLPs of 1,024 to 1,031 DW and each is acknowledged 10
  // to 40 cycles after it left, so the pool runs short and starts wait for
  // their reservation. Only a start made in the same cycle as another start
  // of the group may be held, so a port whose TLP started alone must keep
  // ready high inside it.
  int held_falls [GROUPS];
  string held_fall_list [GROUPS];

  // Ready may fall inside a TLP only after the first beat and the skid beat
  // of a start made in the same cycle as another start of the group.
  task automatic watch_start_holds(input int group, input int cycles, input string what);
    int key;
    int step;
    step = dw_per_beat(group);
    held_falls[group] = 0;
    held_fall_list[group] = "";
    repeat (cycles) begin
      @(negedge clk);
      for (int port = 0; port < ports_of(group); port++) begin
        key = 8 * group + port;
        if (source_stall[key] == 1 && !(source_dw[key] <= 2 * step && started_together(group, key))) begin
          held_falls[group]++;
          held_fall_list[group] = {held_fall_list[group], $sformatf(" %0d (port %0d, DW %0d)", cycle, port, source_dw[key])};
          report_error($sformatf("group %0d port %0d: ready low at DW %0d inside TLP %0d%s, which is no start held beside another start of its cycle (Ingress ready and admission)",
                                 group, port, source_dw[key], sequence_of(key, source_index[key]), what));
        end
      end
    end
  endtask

  task automatic pool_short(input int group, input int cycles);
    ack_mode[group] = ACK_LATE;
    late_low[group] = 10;
    late_high[group] = 40;
    start_traffic(group, 1024, 1031, 1'b1);
    watch_start_holds(group, cycles, "");
    stop_sources(group);
    ack_mode[group] = ACK_NEWEST;
    wait_settled(group, 8'hff, 1'b1, 3000, "TLPs with late ACKs");
  endtask

  // Ports 1, 2, 3, 5 and 6 store a TLP of 1,031 DW each with ACKs held, which
  // leaves 70 blocks that no port has promised. Ports 0 and 4 then start TLPs
  // of 1,031 DW in one cycle and take 68 of them, and port 7 starts one alone
  // `delay` cycles later. Port 7 may wait before its first beat, but once
  // that beat is taken its ready must stay high to the end of the TLP.
  task automatic start_after_starts(input int group, input int delay);
    int key;
    int last;
    int first_cycle;
    int low_cycle;
    int low_dw;
    int fillers [5] = '{1, 2, 3, 5, 6};
    key = 8 * group + 7;
    for (int port = 0; port < 8; port++)
      ack_hold[8 * group + port] = 1'b1;
    foreach (fillers[i])
      send(8 * group + fillers[i], 1, 1031);
    foreach (fillers[i])
      wait_source_done(8 * group + fillers[i], 2000);
    wait_cycles(20);

    send(8 * group, 1, 1031);
    send(8 * group + 4, 1, 1031);
    send(key, 1, 1031);
    source_not_before[8 * group] = cycle + 2;
    source_not_before[8 * group + 4] = cycle + 2;
    source_not_before[key] = cycle + 2 + delay;
    last = started[key];
    low_cycle = -1;
    low_dw = 0;
    while (source_left[8 * group] != 0 || source_left[8 * group + 4] != 0) begin
      @(negedge clk);
      if (low_cycle < 0 && source_busy[key] && source_dw[key] > 0 && source_stall[key] == 1) begin
        low_cycle = cycle;
        low_dw = source_dw[key];
      end
    end
    first_cycle = record_take_cycle[record_at(8 * group, started[8 * group] - 1)];
    if (record_take_cycle[record_at(8 * group + 4, started[8 * group + 4] - 1)] != first_cycle)
      report_error($sformatf("group %0d: ports 0 and 4 did not start their TLPs of 1031 DW in one cycle, so the case was not made",
                             group));
    wait_cycles(100);
    if (started[key] > last)
      $display("group %0d port 7: TLP of 1031 DW offered %0d cycles after the starts of ports 0 and 4 at cycle %0d, first beat taken at cycle %0d",
               group, delay, first_cycle, record_take_cycle[record_at(key, last)]);
    else
      $display("group %0d port 7: TLP of 1031 DW offered %0d cycles after the starts of ports 0 and 4 at cycle %0d, held before its first beat",
               group, delay, first_cycle);

    // the ACKs give port 7 its room
    for (int port = 0; port < 8; port++)
      ack_hold[8 * group + port] = 1'b0;
    while (source_left[key] != 0 && cycle < watchdog_cycles - 100) begin
      @(negedge clk);
      if (low_cycle < 0 && source_busy[key] && source_dw[key] > 0 && source_stall[key] == 1) begin
        low_cycle = cycle;
        low_dw = source_dw[key];
      end
    end
    if (low_cycle >= 0)
      report_error($sformatf("group %0d port 7: ready low at cycle %0d, DW %0d inside a TLP of 1031 DW started alone %0d cycles after ports 0 and 4 started theirs with the pool short (Ingress ready and admission)",
                             group, low_cycle, low_dw, delay));
    wait_settled(group, 8'hff, 1'b1, 3000, "the TLPs beside a start of port 7");
  endtask

  // With every TLP acknowledged, all eight ports start TLPs of 481 to 495 DW
  // in one cycle. They need 128 blocks together at most, so the pool can
  // reserve them all at once and ready must stay high inside every one.
  task automatic starts_together(input int group);
    int first_cycle;
    for (int port = 0; port < 8; port++) begin
      send(8 * group + port, 1, 481 + 2 * port);
      source_not_before[8 * group + port] = cycle + 2;
    end
    repeat (270) begin
      @(negedge clk);
      for (int port = 0; port < 8; port++)
        if (source_stall[8 * group + port] == 1)
          report_error($sformatf("group %0d port %0d: ready low at DW %0d of %0d, with eight starts of one cycle that the pool can take at once (Ingress ready and admission)",
                                 group, port, source_dw[8 * group + port], source_length[8 * group + port]));
    end
    first_cycle = record_take_cycle[record_at(8 * group, started[8 * group] - 1)];
    for (int port = 1; port < 8; port++)
      if (record_take_cycle[record_at(8 * group + port, started[8 * group + port] - 1)] != first_cycle)
        report_error($sformatf("group %0d port %0d: TLP of %0d DW did not start with the others, so the case was not made",
                               group, port, 481 + 2 * port));
    wait_settled(group, 8'hff, 1'b1, 2000, "TLPs started together");
  endtask

  // TLPs of 2 to 80 DW on every port, a pause of 1 to 8 cycles before one
  // start in ten and before one beat in fifty, and each TLP acknowledged 20
  // to 120 cycles after it left. The starts fall in every phase and the words
  // of TLPs under way meet in the staging, and still only a start held beside
  // another start of its cycle may see ready low.
  localparam int RANDOM_GAP_CYCLES = 40000;

  // Every 300 to 700 cycles the link partner drops the next TLP of a port
  // drawn at random, so its NAK reads back from the pool what was written
  // under these gaps, with the other ports still writing.
  bit drops_running [GROUPS];

  task automatic partner_drops(input int group);
    int key;
    while (drops_running[group]) begin
      wait_cycles(random_range(300, 700));
      key = 8 * group + random_range(0, ports_of(group) - 1);
      if (drops_running[group] && !corrupt_next[key] && !partner_nak_pending[key])
        corrupt_next[key] = 1'b1;
    end
  endtask

  task automatic random_gaps(input int group);
    late_acks(group);
    start_traffic(group, 2, 80, 1'b0);
    for (int port = 0; port < 8; port++) begin
      source_start_pause[8 * group + port] = 10;
      source_pause[8 * group + port] = 2;
    end
    drops_running[group] = 1'b1;
    fork
      partner_drops(group);
    join_none
    watch_start_holds(group, RANDOM_GAP_CYCLES, " of random length with random gaps");
    drops_running[group] = 1'b0;
    $display("group %0d: %0d falls of ready inside a TLP over %0d cycles of TLPs of 2 to 80 DW with random gaps and late ACKs%s%s",
             group, held_falls[group], RANDOM_GAP_CYCLES, (held_falls[group] > 0) ? ", at cycles" : "", held_fall_list[group]);
    stop_sources(group);
    for (int port = 0; port < 8; port++) begin
      source_start_pause[8 * group + port] = 0;
      source_pause[8 * group + port] = 0;
    end
    ack_mode[group] = ACK_NEWEST;
    wait_settled(group, all_ports(group), 1'b1, 3000, "TLPs with random gaps");
  endtask

  task automatic run_pool_limits();
    watchdog_cycles = 70000;
    bring_up(3, 3, 3, 3);
    fork
      pool_group(0);
      pool_group(1);
      pool_group(2);
      pool_group(3);
    join
    for (int g = 0; g < GROUPS; g++)
      stop_sources(g);
    for (int g = 0; g < GROUPS; g++)
      wait_settled(g, 8'hff, 1'b1, 3000, "eight ports in step");
    fork
      start_after_starts(0, 1);
      start_after_starts(1, 1);
      start_after_starts(2, 2);
      start_after_starts(3, 2);
    join
    fork
      starts_together(0);
      starts_together(1);
      starts_together(2);
      starts_together(3);
    join
    fork
      pool_short(0, 4000);
      pool_short(1, 4000);
      pool_short(2, 4000);
      pool_short(3, 4000);
    join
    fork
      random_gaps(0);
      random_gaps(1);
      random_gaps(2);
      random_gaps(3);
    join
    finish_run();
  endtask

  // every port of every group, all in 8x2

  // long TLPs replayed from the pool on a NAK equal to ACKD_SEQ
  task automatic every_port_replay(input int key);
    ack_hold[key] = 1'b1;
    send(key, 3, 100);
    source_max_length[key] = 300;
    wait_source_done(key, 6000);
    nak_and_replay(key, "NAK of long TLPs");
    ack_hold[key] = 1'b0;
    wait_settled(key / 8, 1 << (key % 8), 1'b1, 3000, "acknowledgement of long TLPs");
  endtask

  // Two timeouts, then an ACK that frees one TLP and clears REPLAY_NUM, so
  // three more timeouts replay and the fourth rolls it over.
  task automatic every_port_timeouts(input int key);
    int restarts;
    int retrains;
    int target;
    ack_hold[key] = 1'b1;
    send(key, 4, 30);
    wait_source_done(key, 3000);
    restarts = restart_count[key];
    wait_restart(key, restarts, 4 * replay_timeout, "first timeout");
    wait_restart(key, restarts + 1, 4 * replay_timeout, "second timeout");
    wait_replay(key, restarts + 2, 4 * replay_timeout, "second timeout");
    target = acked[key] + 1;
    inject_dllp(key / 8, 1'b0, key % 8, sequence_of(key, target));
    while (acked[key] < target)
      @(posedge clk);
    restarts = restart_count[key];
    retrains = retrain_count[key];
    while (retrain_count[key] == retrains && cycle < watchdog_cycles - 100)
      @(posedge clk);
    if (restart_count[key] - restarts != 3)
      report_error($sformatf("group %0d port %0d: %0d timeout replays after an ACK before the retrain request, expected 3 (Replay timer, REPLAY_NUM and retraining)",
                             key / 8, key % 8, restart_count[key] - restarts));
    wait_cycles(10);

    // a link drop brings the replay back
    restarts = restart_count[key];
    link_up_want[key] = 1'b0;
    wait_cycles(2 * replay_timeout);
    if (restart_count[key] != restarts)
      report_error($sformatf("group %0d port %0d: replay while link_up is low (Replay timer, REPLAY_NUM and retraining)",
                             key / 8, key % 8));
    expect_restart[key] = acked[key] + 1;
    link_up_want[key] = 1'b1;
    wait_replay(key, restarts, 3000, "replay on the rise of link_up");
    ack_hold[key] = 1'b0;
    wait_settled(key / 8, 1 << (key % 8), 1'b1, 3000, "acknowledgement after link_up");
  endtask

  // link_up falls for a few cycles while the port is sending a TLP, so the
  // rest of that TLP is still coming in when it rises again. The egress must
  // stay quiet to its end and replay it whole.
  task automatic every_port_cut(input int key);
    int cut;
    int waited;
    while (!(egress_in_tlp[key] && egress_dw[key] > 20 && source_busy[key] && source_dw[key] > 0
             && source_length[key] - source_dw[key] > 80)
           && cycle < watchdog_cycles - 100)
      @(posedge clk);
    link_up_want[key] = 1'b0;
    wait_cycles(10);
    cut = egress_cursor[key];
    link_up_want[key] = 1'b1;
    waited = 0;
    while (receive_next[key] <= cut && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (receive_next[key] <= cut)
      report_error($sformatf("group %0d port %0d: TLP %0d cut by link_up not replayed whole within 3000 cycles (Egress)",
                             key / 8, key % 8, sequence_of(key, cut)));
  endtask

  task automatic every_port_group(input int group);
    for (int port = 0; port < 8; port++)
      fork
        automatic int key = 8 * group + port;
        every_port_replay(key);
      join_none
    wait fork;
    for (int port = 0; port < 8; port++)
      fork
        automatic int key = 8 * group + port;
        every_port_timeouts(key);
      join_none
    wait fork;
    start_traffic(group, 200, 300, 1'b1);
    for (int port = 0; port < 8; port++)
      fork
        automatic int key = 8 * group + port;
        every_port_cut(key);
      join_none
    wait fork;
    wait_cycles(300);
  endtask

  task automatic run_every_port();
    bring_up(3, 3, 3, 3);
    ring_write(0, 0, 300);
    fork
      every_port_group(0);
      every_port_group(1);
      every_port_group(2);
      every_port_group(3);
    join
    finish_run();
  endtask

  initial begin
    #0;
    random_state = seed_of(test_name);
    case (test_name)
      "workload": run_workload();
      "mbist": run_mbist();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "tap_reset": run_tap_reset();
      "configuration": run_configuration();
      "link_down": run_link_down();
      "malformed": run_malformed();
      "replay_order": run_replay_order();
      "pool_limits": run_pool_limits();
      "every_port": run_every_port();
      default: run_directed();
    endcase
    end_run();
  end
