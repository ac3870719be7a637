// Directed runs for corners of the pool and the replay

  // pool_edges

  // The pool reserves for each start whole runs of two blocks (16 words of
  // 128 bits), and a port keeps 16 to 31 spare words reserved beyond its
  // TLPs. A port starts with 16 spare words after the initialization sweep.
  int pool_left [GROUPS];
  int pool_spare [KEYS];

  function automatic int words_in(input int group, input int length);
    int beats;
    beats = (length + dw_per_beat(group) - 1) / dw_per_beat(group);
    return (beats * dw_per_beat(group) + 3) / 4;
  endfunction

  function automatic int runs_for(input int key, input int length);
    return (words_in(key / 8, length) + 31 - pool_spare[key]) / 16;
  endfunction

  function automatic void reserve(input int key, input int length);
    int fill;
    fill = (words_in(key / 8, length) + 31 - pool_spare[key]) % 16;
    pool_left[key / 8] -= 2 * runs_for(key, length);
    pool_spare[key] = 31 - fill;
  endfunction

  // Traffic with ACKs, then a CONFIGURATION write of the value in force, so
  // that the free list is rebuilt after its tail has moved. Port 1 then frees
  // a few blocks onto the new list.
  task automatic pool_rebuild(input int group);
    int helper;
    start_traffic(group, 16, 64, 1'b1);
    wait_cycles(250);
    stop_sources(group);
    wait_settled(group, all_ports(group), 1'b1, 2000, "traffic before the rebuild");
    reconfigure(group, configuration[group]);
    pool_left[group] = 256 - 2 * ports_of(group);
    for (int port = 0; port < 8; port++)
      pool_spare[8 * group + port] = 16;
    if (ports_of(group) == 1)
      return;

    // The ACK keeps the block that holds the end of the TLP.
    helper = 8 * group + 1;
    for (int i = 0; i < 2; i++)
      reserve(helper, 90);
    send(helper, 2, 90);
    wait_source_done(helper, 3000);
    wait_settled(group, 2, 1'b1, 1000, "ACKs after the rebuild");
    pool_left[group] += (2 * words_in(group, 90) - 1) / 8;
    wait_cycles(20);
  endtask

  // With ACKs held, port 0 takes TLPs until no block of the pool is left
  // unreserved, so the free list runs down to none. The first TLP is sized
  // so that the largest TLPs after it leave at most one run, which the
  // prefetch of the free list then takes as well.
  task automatic pool_exhaust(input int group);
    int key;
    int first_length;
    int count;
    int left;
    int spare;
    int restarts;
    key = 8 * group;
    ack_hold[key] = 1'b1;

    first_length = 0;
    count = 0;
    left = pool_left[group];
    spare = pool_spare[key];
    for (int length = 1031; length >= 2 && first_length == 0; length--) begin
      pool_left[group] = left;
      pool_spare[key] = spare;
      reserve(key, length);
      count = 1;
      while (pool_left[group] >= 34) begin
        reserve(key, 1031);
        count++;
      end
      if (pool_left[group] <= 2)
        first_length = length;
    end
    if (first_length == 0) begin
      report_error($sformatf("group %0d: no TLP length leaves the pool empty", group));
      return;
    end

    send(key, 1, first_length);
    wait_source_done(key, 4000);
    send(key, count - 1, 1031);
    wait_source_done(key, 20000);
    wait_cycles(100);
    if (in_ready[group][0] !== 1'b0)
      report_error($sformatf("group %0d: ready high with the whole pool reserved (Ingress ready and admission)", group));

    // three TLPs freed into an empty free list, then a new TLP
    inject_dllp(group, 1'b0, 0, sequence_of(key, acked[key] + 3));
    send(key, 1, 1031);
    wait_source_done(key, 4000);

    // everything still stored is read back from the pool, 2 DW a cycle in 8x2
    restarts = restart_count[key];
    expect_restart[key] = acked[key] + 1;
    inject_dllp(group, 1'b1, 0, sequence_of(key, acked[key]));
    wait_replay(key, restarts, 6000, "replay of the whole pool");
    ack_hold[key] = 1'b0;
    wait_settled(group, 1, 1'b1, 6000, "acknowledgement of the whole pool");
  endtask

  // A length field above 1,031 is stored as 1,031 DW and replayed so.
  task automatic replay_long_field(input int key);
    ack_hold[key] = 1'b1;
    source_fault_next[key] = FAULT_LONG;
    send(key, 1, 16);
    wait_source_done(key, 4000);
    send(key, 1, 30);
    wait_source_done(key, 1000);
    nak_and_replay(key, "replay of a TLP with a length field above 1031");
    ack_hold[key] = 1'b0;
    wait_settled(key / 8, 1 << (key % 8), 1'b1, 3000, "acknowledgement of the long TLP");
  endtask

  task automatic pool_edges_group(input int group);
    replay_long_field(8 * group + ports_of(group) - 1);
    pool_rebuild(group);
    pool_exhaust(group);
    start_traffic(group, 16, 64, 1'b1);
    wait_cycles(200);
  endtask

  task automatic run_pool_edges();
    bring_up_mixed();
    fork
      pool_edges_group(0);
      pool_edges_group(1);
      pool_edges_group(2);
      pool_edges_group(3);
    join
    finish_run();
  endtask

  // replay_cut

  // link_up falls while a replay is running, at a later point each time. The
  // egress stops, and the rise of link_up replays everything from the first
  // TLP not acknowledged.
  task automatic replay_cut(input int key, input int delay);
    int restarts;
    int waited;
    ack_hold[key] = 1'b1;
    send(key, 3, 60);
    wait_source_done(key, 3000);
    restarts = restart_count[key];
    expect_restart[key] = acked[key] + 1;
    inject_dllp(key / 8, 1'b1, key % 8, sequence_of(key, acked[key]));
    wait_restart(key, restarts, 1000, "replay before the cut");
    wait_cycles(delay);
    link_up_want[key] = 1'b0;
    wait_cycles(12);
    expect_restart[key] = acked[key] + 1;
    link_up_want[key] = 1'b1;

    // The cut moves the cursor back to the cut TLP, so a replay that starts
    // there is not counted as a restart. We wait instead for the first TLP
    // not acknowledged to start again and for the partner to take every TLP.
    waited = 0;
    while ((expect_restart[key] >= 0 || receive_next[key] < taken[key] || !port_idle(key)) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (expect_restart[key] >= 0)
      report_error($sformatf("group %0d port %0d: no replay from TLP %0d within 2000 cycles of link_up rising after a cut replay (Egress)",
                             key / 8, key % 8, sequence_of(key, acked[key] + 1)));
    else if (receive_next[key] < taken[key] || !port_idle(key))
      report_error($sformatf("group %0d port %0d: TLP %0d not taken whole by the partner within 2000 cycles of link_up rising after a cut replay (Egress)",
                             key / 8, key % 8, sequence_of(key, receive_next[key])));
    ack_hold[key] = 1'b0;
    wait_settled(key / 8, 1 << (key % 8), 1'b1, 2000, "acknowledgement after a cut replay");
  endtask

  task automatic replay_cut_group(input int group);
    for (int delay = 2; delay <= 30; delay += 4)
      replay_cut(8 * group + ports_of(group) - 1, delay);
  endtask

  task automatic run_replay_cut();
    bring_up_mixed();
    fork
      replay_cut_group(0);
      replay_cut_group(1);
      replay_cut_group(2);
      replay_cut_group(3);
    join
    finish_run();
  endtask

  task automatic run_directed();
    case (test_name)
      "pool_edges": run_pool_edges();
      "replay_cut": run_replay_cut();
      default: report_error($sformatf("no run named %s", test_name));
    endcase
  endtask
