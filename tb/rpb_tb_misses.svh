// Listed misses: runs that the present RTL fails, kept out of the sign-off runs

  // link_reset_open

  // Port 1 of group 3 (8x2) is in the middle of a TLP of 1,031 DW when its
  // link goes down and link_reset rises. The TLP must still be taken to its
  // end, the flush must then free every block of the port, and after
  // link_reset falls the port must take TLPs from sequence 0 and its group
  // must still drain for a configuration change.
  task automatic run_link_reset_open();
    int group;
    int key;
    int waited;
    int taken_at_rise;
    group = 3;
    key = 8 * group + 1;
    watchdog_cycles = 20000;
    bring_up_mixed();
    ack_hold[key] = 1'b1;
    send(key, 1, 1031);
    waited = 0;
    while (!(source_busy[key] && source_dw[key] > 200) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 2000) begin
      report_error($sformatf("group %0d port %0d: TLP of 1031 DW not under way within 2000 cycles", group, key % 8));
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
                             group, key % 8, sequence_of(key, source_index[key]), source_dw[key], source_length[key],
                             taken_at_rise, in_ready[group][(key % 8) * width_of(group)], source_stall[key]));
      end_run();
    end

    // the flush leaves the port one run, like every other idle port
    wait_cycles(50);
    expect_free_blocks(group, 256 - 2 * ports_of(group), 256 - 2 * ports_of(group), "after the flush of link_reset");
    link_reset_want[key] = 1'b0;
    wait_cycles(4);
    link_up_want[key] = 1'b1;
    ack_hold[key] = 1'b0;

    // the port starts again from sequence 0
    send(key, 8, 40);
    wait_source_done(key, 3000);
    wait_settled(group, 1 << (key % 8), 1'b1, 2000, "acknowledgement after link_reset");

    // a drain of the group still ends
    reconfigure(group, 2);
    start_traffic(group, 2, 64, 1'b1);
    wait_cycles(300);
    finish_run();
  endtask

  // mbist_twice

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

  // A second MBIST_START while the first test runs. Every ready must stay low
  // until done is reported, and once done is reported no test may be running,
  // so the readies rise and stay high with no traffic offered.
  task automatic run_mbist_twice();
    int first_start;
    int second_start;
    int done_cycle;
    int ingress_rose [GROUPS];
    int dllp_rose [GROUPS];
    bit fell [GROUPS];
    logic [48:0] status;
    watchdog_cycles = 25000;
    bring_up_mixed();
    tap_go(1'b0);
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
    finish_run();
  endtask
