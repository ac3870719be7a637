// Unit testbench of the link manager and replay reader, with a behavioural writer and banks.
// The model of the writer, banks and top is written with blocking assignments on purpose.
/* verilator lint_off BLKSEQ */
module rpb_link_replay_tb;
  import rpb_pkg::*;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // device signals
  logic reset_n;
  logic [1:0] configuration;
  logic reinitialize;
  logic initializing;
  logic [8:0] free_blocks;
  logic [7:0] port_enable;
  logic signed [9:0] start_budget;
  logic [8:0] pipeline_runs;
  logic [8:0] request_runs;
  logic [7:0] start_request;
  logic [7:0] start_assured;
  logic [7:0][8:0] start_words;
  logic [7:0] start_grant;
  logic [7:0] block_valid;
  logic [7:0][7:0] block_number;
  logic [7:0][7:0] block_ordinal;
  logic [7:0] block_take;
  logic [7:0][7:0] write_block;
  logic [7:0][2:0] write_word;
  logic [7:0][7:0] written_block;
  logic [7:0][2:0] written_word;
  logic [7:0] staging_empty;
  logic [7:0] replay_request;
  logic purge_valid;
  logic [2:0] purge_port;
  logic [11:0] purge_sequence;
  logic [28:0] purge_descriptor;
  logic purge_flush;
  logic [7:0] port_quiet;
  logic [7:0] replay_busy;
  logic [7:0] bank_write_next;
  logic [7:0] read_request;
  logic [7:0][7:0] read_row;
  logic [7:0][127:0] read_data;
  logic [7:0] pool_valid;
  logic [7:0] pool_first;
  logic [7:0] pool_last;
  logic [511:0] pool_data;
  logic [7:0] pool_sending;
  logic [7:0] replaying;
  logic [7:0] chain_ready;
  logic [7:0][11:0] stored_words;
  logic [7:0][7:0] start_block;
  logic [7:0][3:0] start_word;
  logic walk_request;
  logic [7:0] walk_block;
  logic walk_grant;
  logic [7:0] walk_next;
  logic [1:0] bist_fail;
  logic descriptor_valid;
  logic [2:0] descriptor_port;
  logic [28:0] descriptor_data;
  logic [7:0] descriptor_old;
  logic [7:0] discard_ready;
  logic [7:0] link_reset;
  logic [7:0] numbering_fresh;
  logic [7:0] flush_done;
  int flushes_done;

  rpb_link_manager u_link (
    .clk, .reset_n, .configuration, .reinitialize, .initializing, .free_blocks,
    .start_budget, .pipeline_runs, .request_runs, .start_request, .start_assured, .start_words, .start_grant,
    .block_valid, .block_number, .block_ordinal, .block_take,
    .purge_valid, .purge_port, .purge_sequence, .purge_descriptor, .purge_flush, .flush_done,
    .descriptor_valid, .descriptor_port, .descriptor_data, .descriptor_old, .discard_ready,
    .numbering_fresh, .link_reset, .staging_empty,
    .replaying, .chain_ready, .stored_words, .start_block, .start_word,
    .walk_request, .walk_block, .walk_grant, .walk_next,
    .bist_active(1'b0), .bist_enable(1'b0), .bist_write(1'b0), .bist_address(8'd0),
    .bist_value(1'b0), .bist_check(1'b0), .bist_clear(!reset_n), .bist_fail
  );

  rpb_replay_reader u_reader (
    .clk, .reset_n, .test_mode(1'b0), .configuration, .reinitialize, .port_enable,
    .staging_empty,
    .replay_request, .port_quiet, .hold(1'b0), .replay_busy,
    .replaying, .chain_ready, .stored_words, .start_block, .start_word,
    .walk_request, .walk_block, .walk_grant, .walk_next,
    .bank_write_next, .read_request, .read_row, .read_data,
    .pool_valid, .pool_first, .pool_last, .pool_data, .pool_sending
  );

  // geometry of the configuration in force
  int ports;
  int slices;
  int unit_words;

  function automatic int words_of(int length);
    int unit_dw;
    unit_dw = unit_words * 4;
    return (length + unit_dw - 1) / unit_dw * unit_words;
  endfunction

  function automatic int coarse_runs(int length);
    return length > 496 ? 17 : length > 64 ? 9 : 1;
  endfunction

  function automatic int beats_of(int length);
    return (length + 2 * slices - 1) / (2 * slices);
  endfunction

  function automatic logic [31:0] dw_of(int port, int number, logic [10:0] length, int index);
    if (index == 0)
      return {4'b0, 12'(number), 5'b0, length};
    return 32'(port * 32'h0100_0193) ^ 32'(number * 32'h9e37_79b1) ^ 32'(index * 32'h85eb_ca6b)
           ^ 32'h5a5a_0000;
  endfunction

  // model state per port
  int chain [8][$];
  int tlp_length [8][$];
  int tlp_position [8][$];
  logic [28:0] tlp_descriptor [8][$];
  int granted_count [8];
  int stored_count [8];
  int acked [8];
  int acked_before [8];
  int acked_older [8];
  int released [8];
  int staged [8];
  int scheduled [8];
  int written [8];
  int take_wait [8];
  int s1_length [8];
  logic s1_valid [8];
  logic s1_assured [8];
  int open_tlp [8];
  int open_beat [8];
  int open_beats [8];
  int owner [256];
  logic [7:0] link_mirror [256];
  logic [127:0] memory [8][256];

  // The ingress's admission: ready at a TLP boundary while the budget covers
  // the starts just taken and one more of the largest size
  logic budget_ready;

  // stimulus controls
  logic traffic_on [8];
  int length_low;
  int length_high;
  int traffic_percent;
  int purge_percent;
  int replay_percent;
  int link_percent;
  logic random_on;
  int errors;
  longint cycle;

  // The ingress's view of link_reset. The bench raises it only on an idle
  // port, whose descriptors have all been sent.
  assign descriptor_old = link_reset;
  assign discard_ready = ~link_reset;
  always_comb
    for (int p = 0; p < 8; p++)
      numbering_fresh[p] = granted_count[p] == flush_before[p];

  // descriptors as the writer sends them, one a cycle
  int feed_port [$];
  logic [28:0] feed_data [$];

  // replay expectations
  logic expect_active [8];
  int expect_tlp [8];
  int expect_beat [8];
  int expect_end [8];
  int replays_done [8];
  int replay_beats;

  // replay rate measurement
  logic [7:0] rate_ports;
  longint rate_first [8];
  longint rate_last [8];
  int rate_beats [8];
  int purge_only;
  int debug_emits [8];
  int debug_seen [8];
  logic [7:0] replaying_seen;

  // bank writes announced on bank_write_next, and those under way this cycle
  logic sched_valid [8];
  int sched_port [8];
  logic [7:0] sched_row [8];
  logic [127:0] sched_data [8];
  logic write_valid [8];
  int write_port [8];
  logic [7:0] write_row [8];
  logic [127:0] write_data [8];
  logic links_up;
  int sched_rotation;

  // purge and replay commands from the test sequence
  logic command_purge;
  int command_port;
  logic command_flush;
  int flush_before [8];
  logic [7:0] command_replay;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [127:0] stream_word(int port, int position);
    int tlp;
    int base;
    logic [127:0] value;
    tlp = -1;
    for (int n = tlp_position[port].size() - 1; n >= 0; n--)
      if (tlp_position[port][n] <= position) begin
        tlp = n;
        break;
      end
    value = '0;
    base = (position - tlp_position[port][tlp]) * 4;
    for (int k = 0; k < 4; k++)
      if (base + k < tlp_length[port][tlp])
        value[32 * k +: 32] = dw_of(port, tlp, 11'(tlp_length[port][tlp]), base + k);
    return value;
  endfunction

  function automatic logic [2:0] rotation(logic [2:0] port);
    return rotation_of(configuration, port);
  endfunction

  task automatic model_clear();
    for (int p = 0; p < 8; p++) begin
      chain[p].delete();
      tlp_length[p].delete();
      tlp_position[p].delete();
      tlp_descriptor[p].delete();
      granted_count[p] = 0;
      stored_count[p] = 0;
      acked[p] = 0;
      acked_before[p] = 0;
      acked_older[p] = 0;
      released[p] = 0;
      staged[p] = 0;
      scheduled[p] = 0;
      written[p] = 0;
      take_wait[p] = 0;
      s1_valid[p] = 1'b0;
      s1_assured[p] = 1'b0;
      open_beats[p] = 0;
      expect_active[p] = 1'b0;
    end
    for (int b = 0; b < 256; b++)
      owner[b] = -1;
    for (int b = 0; b < 8; b++) begin
      sched_valid[b] = 1'b0;
      write_valid[b] = 1'b0;
    end
    feed_port.delete();
    feed_data.delete();
  endtask

  // free the model's blocks of a port below an ordinal
  task automatic release_to(int port, int ordinal);
    for (int o = released[port]; o < ordinal; o++) begin
      if (owner[chain[port][o]] != port)
        fail($sformatf("port %0d releases block %0d that it does not own", port, chain[port][o]));
      owner[chain[port][o]] = -1;
    end
    if (ordinal > released[port])
      released[port] = ordinal;
  endtask

  // the model of the datapath and of the top, one step per clock edge
  always @(posedge clk) begin
    logic [7:0] taken;
    logic [7:0] take_next;
    cycle++;

    if (!reset_n || reinitialize) begin
      start_request <= '0;
      block_take <= '0;
      bank_write_next <= '0;
      purge_valid <= 1'b0;
      replay_request <= '0;
      replaying_seen <= '0;
    end else begin
      // banks: this cycle's writes and reads
      for (int b = 0; b < 8; b++) begin
        if (read_request[b] && write_valid[b])
          fail($sformatf("read and write on bank %0d", b));
        if (read_request[b])
          read_data[b] <= memory[b][read_row[b]];
        else
          read_data[b] <= {4{32'hdead_beef}};
        if (write_valid[b]) begin
          memory[b][write_row[b]] = write_data[b];
          written[write_port[b]]++;
        end
        write_valid[b] = sched_valid[b];
        write_port[b] = sched_port[b];
        write_row[b] = sched_row[b];
        write_data[b] = sched_data[b];
      end

      for (int p = 0; p < 8; p++)
        flushes_done += int'(flush_done[p] || u_link.flush_cut[p]);

      // link RAM mirror
      if (u_link.link_enable[0] && u_link.link_write[0])
        link_mirror[u_link.write_address] = u_link.write_next;

      // descriptors of TLPs now whole in the banks
      for (int p = 0; p < ports; p++)
        while (stored_count[p] < granted_count[p]
               && written[p] >= tlp_position[p][stored_count[p]]
                                + words_of(tlp_length[p][stored_count[p]])) begin
          int n;
          int last_dw;
          int ordinal;
          n = stored_count[p];
          last_dw = tlp_position[p][n] * 4 + tlp_length[p][n] - 1;
          ordinal = last_dw / 32;
          tlp_descriptor[p].push_back({8'(chain[p][ordinal]), 8'(chain[p][ordinal > 0 ? ordinal - 1 : 0]),
                                       8'(ordinal), 5'(last_dw % 32)});
          feed_port.push_back(p);
          feed_data.push_back(tlp_descriptor[p][n]);
          stored_count[p]++;
        end

      // replay starts and expected beats
      for (int p = 0; p < ports; p++) begin
        if (replaying[p] && !replaying_seen[p]) begin
          if (expect_active[p])
            fail($sformatf("port %0d starts a replay while one runs", p));
          expect_active[p] = 1'b1;
          expect_tlp[p] = acked_older[p];
          expect_beat[p] = 0;
          expect_end[p] = granted_count[p];
          if (stored_count[p] != granted_count[p])
            fail($sformatf("port %0d replays before its TLPs are stored", p));
          if (expect_tlp[p] < expect_end[p]) begin
            int words;
            words = tlp_position[p][expect_end[p] - 1] + words_of(tlp_length[p][expect_end[p] - 1])
                    - tlp_position[p][expect_tlp[p]];
            if (int'(u_reader.words_left[p]) != words)
              fail($sformatf("port %0d replay of %0d words, expected %0d from TLP %0d to %0d", p,
                             u_reader.words_left[p], words, expect_tlp[p], expect_end[p]));
          end
        end
        if (!replaying[p] && replaying_seen[p]) begin
          if (expect_tlp[p] != expect_end[p] && errors < 3)
            $display("debug port %0d emits %0d beats seen %0d", p, debug_emits[p], debug_seen[p]);
          if (expect_tlp[p] != expect_end[p])
            fail($sformatf("port %0d replay ended at TLP %0d of %0d", p, expect_tlp[p], expect_end[p]));
          expect_active[p] = 1'b0;
          replays_done[p]++;
        end
      end
      replaying_seen <= replaying;

      for (int p = 0; p < ports; p++) begin
        logic any;
        any = 1'b0;
        for (int j = 0; j < slices; j++)
          any = any | pool_valid[p * slices + j];
        if (u_reader.pool_emit[p])
          debug_emits[p]++;
        if (any) begin
          debug_seen[p]++;
          replay_beats++;
          if (rate_ports[p]) begin
            if (rate_first[p] < 0)
              rate_first[p] = cycle;
            rate_last[p] = cycle;
            rate_beats[p]++;
          end
          if (!pool_sending[p])
            fail($sformatf("port %0d pool beat without pool_sending", p));
          if (!expect_active[p] || expect_tlp[p] >= expect_end[p]) begin
            fail($sformatf("port %0d unexpected pool beat", p));
          end else begin
            int n;
            int length;
            int first_dw;
            int left;
            int valid_slices;
            n = expect_tlp[p];
            length = tlp_length[p][n];
            first_dw = expect_beat[p] * 2 * slices;
            left = length - first_dw;
            valid_slices = left >= 2 * slices ? slices : (left + 1) / 2;
            for (int j = 0; j < slices; j++) begin
              int i;
              logic [63:0] chunk;
              i = p * slices + j;
              chunk = pool_data[64 * i +: 64];
              if (pool_valid[i] != (j < valid_slices))
                fail($sformatf("port %0d TLP %0d beat %0d slice %0d valid", p, n, expect_beat[p], j));
              if (pool_first[i] != (expect_beat[p] == 0 && j == 0))
                fail($sformatf("port %0d TLP %0d beat %0d slice %0d first", p, n, expect_beat[p], j));
              if (pool_last[i] != (left <= 2 * slices && j == valid_slices - 1))
                fail($sformatf("port %0d TLP %0d beat %0d slice %0d last", p, n, expect_beat[p], j));
              if (j < valid_slices) begin
                if (chunk[31:0] != dw_of(p, n, 11'(length), first_dw + 2 * j))
                  fail($sformatf("port %0d TLP %0d beat %0d slice %0d low DW %h", p, n, expect_beat[p], j,
                                 chunk[31:0]));
                if (first_dw + 2 * j + 1 < length && chunk[63:32] != dw_of(p, n, 11'(length), first_dw + 2 * j + 1))
                  fail($sformatf("port %0d TLP %0d beat %0d slice %0d high DW", p, n, expect_beat[p], j));
              end
            end
            if (left <= 2 * slices) begin
              expect_tlp[p]++;
              expect_beat[p] = 0;
            end else begin
              expect_beat[p]++;
            end
          end
        end
      end

      // the top's purge history, so a replay can be matched to the purges before its start
      for (int p = 0; p < 8; p++) begin
        acked_older[p] = acked_before[p];
        acked_before[p] = acked[p];
      end

      // ingress: grants, beats into staging, new first beats
      for (int p = 0; p < ports; p++) begin
        if (s1_valid[p] && start_grant[p]) begin
          int n;
          n = granted_count[p];
          tlp_length[p].push_back(s1_length[p]);
          tlp_position[p].push_back(n == 0 ? 0 : tlp_position[p][n - 1] + words_of(tlp_length[p][n - 1]));
          granted_count[p]++;
          s1_valid[p] = 1'b0;
          open_tlp[p] = n;
          open_beat[p] = 0;
          open_beats[p] = beats_of(s1_length[p]);
        end
        if (open_beats[p] != 0) begin
          int n;
          int words;
          n = open_tlp[p];
          words = words_of(tlp_length[p][n]);
          if (slices >= 2)
            staged[p] = tlp_position[p][n] + ((open_beat[p] + 1) * slices / 2 < words
                                              ? (open_beat[p] + 1) * slices / 2 : words);
          else if (open_beat[p] % 2 == 1 || open_beat[p] + 1 == open_beats[p])
            staged[p] = tlp_position[p][n] + open_beat[p] / 2 + 1;
          open_beat[p]++;
          if (open_beat[p] == open_beats[p])
            open_beats[p] = 0;
        end
        if (!s1_valid[p] && open_beats[p] == 0 && traffic_on[p] && budget_ready && !replay_busy[p]
            && port_enable[p] && $urandom_range(99) < traffic_percent) begin
          s1_valid[p] = 1'b1;
          s1_length[p] = $urandom_range(length_high, length_low);
        end
      end

      // writer: up to four words a port and cycle, one new block a port and cycle
      taken = '0;
      take_next = '0;
      for (int b = 0; b < 8; b++)
        sched_valid[b] = 1'b0;
      sched_rotation = (sched_rotation + 1) % 8;
      for (int step = 0; step < ports; step++) begin
        int p;
        int count;
        p = (sched_rotation + step) % ports;
        count = 0;
        if (take_wait[p] > 0)
          take_wait[p]--;
        while (count < 4 && scheduled[p] < staged[p]) begin
          int position;
          int ordinal;
          logic [2:0] bank;
          logic [7:0] row;
          position = scheduled[p];
          ordinal = position / 8;
          if (ordinal >= chain[p].size()) begin
            if (!block_valid[p] || take_wait[p] > 0 || take_next[p])
              break;
            if (block_ordinal[p] != 8'(ordinal))
              fail($sformatf("port %0d block ordinal %0d, expected %0d", p, block_ordinal[p], ordinal));
            if (owner[block_number[p]] != -1)
              fail($sformatf("port %0d gets block %0d owned by port %0d", p, block_number[p],
                             owner[block_number[p]]));
            owner[block_number[p]] = p;
            chain[p].push_back(int'(block_number[p]));
            take_next[p] = 1'b1;
            take_wait[p] = 2;
          end
          bank = bank_of(3'(position % 8), rotation(3'(p)));
          row = 8'(chain[p][ordinal]);
          if (taken[bank])
            break;
          taken[bank] = 1'b1;
          sched_valid[bank] = 1'b1;
          sched_port[bank] = p;
          sched_row[bank] = row;
          sched_data[bank] = stream_word(p, position);
          scheduled[p]++;
          count++;
          if (position % 8 == 7)
            break;
        end
      end
      bank_write_next <= taken;
      block_take <= take_next;

      // top commands
      purge_valid <= 1'b0;
      purge_flush <= 1'b0;
      replay_request <= '0;
      if (command_purge) begin
        int p;
        p = command_port;
        purge_valid <= 1'b1;
        purge_port <= 3'(p);
        purge_flush <= command_flush;
        purge_descriptor <= '0;
        purge_sequence <= '0;
        if (command_flush && granted_count[p] == flush_before[p]) begin
          release_to(p, chain[p].size());
          chain[p].delete();
          tlp_length[p].delete();
          tlp_position[p].delete();
          tlp_descriptor[p].delete();
          granted_count[p] = 0;
          stored_count[p] = 0;
          acked[p] = 0;
          acked_before[p] = 0;
          released[p] = 0;
          staged[p] = 0;
          scheduled[p] = 0;
          written[p] = 0;
          flush_before[p] = 0;
        end else if (command_flush) begin
          if (flush_before[p] > acked[p]) begin
            int n;
            n = flush_before[p] - 1;
            acked[p] = flush_before[p];
            release_to(p, (tlp_position[p][n] * 4 + tlp_length[p][n] - 1) / 32);
          end
        end else begin
          int n;
          n = acked[p];
          purge_descriptor <= tlp_descriptor[p][n];
          purge_sequence <= 12'(n);
          acked[p] = n + 1;
          release_to(p, (tlp_position[p][n] * 4 + tlp_length[p][n] - 1) / 32);
        end
        command_purge = 1'b0;
      end else if (random_on && $urandom_range(99) < purge_percent) begin
        int p;
        p = purge_only >= 0 ? purge_only : $urandom_range(ports - 1);
        if (stored_count[p] > acked[p]) begin
          int n;
          n = $urandom_range(stored_count[p] - 1, acked[p]);
          purge_valid <= 1'b1;
          purge_port <= 3'(p);
          purge_descriptor <= tlp_descriptor[p][n];
          purge_sequence <= 12'(n);
          acked[p] = n + 1;
          release_to(p, (tlp_position[p][n] * 4 + tlp_length[p][n] - 1) / 32);
        end
      end
      replay_request <= command_replay;
      command_replay = '0;
      if (random_on && $urandom_range(999) < replay_percent * 10)
        replay_request[$urandom_range(ports - 1)] <= 1'b1;
      if (links_up)
        port_enable <= '1;
      else if (random_on && $urandom_range(9999) < link_percent)
        port_enable[$urandom_range(ports - 1)] <= $urandom_range(3) != 0;
    end

    descriptor_valid <= 1'b0;
    if (feed_port.size() > 0 && reset_n && !reinitialize) begin
      descriptor_valid <= 1'b1;
      descriptor_port <= 3'(feed_port.pop_front());
      descriptor_data <= feed_data.pop_front();
    end

    // Starts are counted at the ingress's coarse need. Those new in S1 this
    // cycle are assured together when the budget covers them all.
    begin
      logic [7:0] fresh;
      int starts;
      int new_runs;
      int waiting_runs;
      logic long_start;
      logic longest_start;
      logic assured;
      int budget;
      budget = int'(start_budget);
      starts = 0;
      new_runs = 0;
      waiting_runs = 0;
      long_start = 1'b0;
      longest_start = 1'b0;
      for (int p = 0; p < 8; p++) begin
        fresh[p] = s1_valid[p] && !(start_request[p] && !start_grant[p]);
        if (s1_valid[p])
          waiting_runs += coarse_runs(s1_length[p]);
        if (fresh[p]) begin
          starts++;
          new_runs += coarse_runs(s1_length[p]);
          long_start |= s1_length[p] > 64;
          longest_start |= s1_length[p] > 496;
        end
      end
      assured = budget >= 17 * starts || budget >= 9 * starts && !longest_start
                || budget >= starts && !long_start;
      budget_ready <= budget >= 17 * starts + 17 || budget >= 9 * starts + 17 && !longest_start
                      || budget >= starts + 17 && !long_start;
      for (int p = 0; p < 8; p++)
        if (fresh[p])
          s1_assured[p] = assured;
      pipeline_runs <= 9'(new_runs);
      request_runs <= 9'(waiting_runs);
    end

    for (int p = 0; p < 8; p++) begin
      start_request[p] <= s1_valid[p];
      start_assured[p] <= s1_valid[p] && s1_assured[p];
      start_words[p] <= 9'(s1_valid[p] ? words_of(s1_length[p]) : 0);
      port_quiet[p] <= !s1_valid[p] && open_beats[p] == 0;
      staging_empty[p] <= written[p] == staged[p] && scheduled[p] == staged[p];
      write_block[p] <= 8'(staged[p] / 8);
      write_word[p] <= 3'(staged[p] % 8);
      written_block[p] <= 8'(written[p] / 8);
      written_word[p] <= 3'(written[p] % 8);
    end
  end

  // every block is free or in exactly one chain, and each chain's links are in the RAMs
  task automatic check_pool(input string where);
    int seen [256];
    logic [7:0] block;
    int free_count;
    for (int b = 0; b < 256; b++)
      seen[b] = 0;
    block = u_link.head_now;
    for (int k = 0; k < int'(u_link.list_count); k++) begin
      seen[block]++;
      block = link_mirror[block];
    end
    for (int e = 0; e < int'(u_link.prefetch_count); e++)
      seen[u_link.prefetch_block[e]]++;
    free_count = int'(u_link.list_count) + int'(u_link.prefetch_count);
    for (int p = 0; p < 8; p++) begin
      if (u_link.queue_count[p] == 2'd2)
        seen[u_link.queue_head[p]]++;
      if (u_link.queue_count[p] != 2'd0)
        seen[u_link.chain_tail[p]]++;
      for (int o = released[p]; o < chain[p].size(); o++) begin
        seen[chain[p][o]]++;
        if (o + 1 < chain[p].size() && int'(link_mirror[chain[p][o]]) != chain[p][o + 1])
          fail($sformatf("%s: port %0d link of ordinal %0d broken", where, p, o));
      end
    end
    for (int b = 0; b < 256; b++)
      if (seen[b] != 1)
        fail($sformatf("%s: block %0d counted %0d times", where, b, seen[b]));
    if (int'(free_blocks) != free_count)
      fail($sformatf("%s: free_blocks %0d, free list holds %0d", where, free_blocks, free_count));
    $display("%s: pool checked, %0d blocks free", where, free_blocks);
  endtask

  // with every TLP acknowledged a port holds two or three blocks
  task automatic check_bound(input string where);
    if (int'(free_blocks) < 256 - 3 * ports || int'(free_blocks) > 256 - 2 * ports)
      fail($sformatf("%s: free_blocks %0d outside %0d to %0d", where, free_blocks, 256 - 3 * ports, 256 - 2 * ports));
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int k = 0; k < limit && quiet < 40; k++) begin
      @(negedge clk);
      if (replay_busy == '0 && u_link.splice_pending == '0 && u_link.flush_pending == '0
          && u_link.append_valid == '0 && start_request == '0 && port_quiet == '1
          && staging_empty == '1 && feed_port.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 40)
      fail("not idle in time");
  endtask

  task automatic purge_port_now(int port, logic flush);
    @(negedge clk);
    command_port = port;
    command_flush = flush;
    command_purge = 1'b1;
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    random_on = 1'b0;
    for (int p = 0; p < 8; p++)
      traffic_on[p] = 1'b0;
    links_up = 1'b1;
    @(negedge clk);
    links_up = 1'b0;
  endtask

  task automatic acknowledge_all();
    for (int p = 0; p < ports; p++)
      while (acked[p] < stored_count[p])
        purge_port_now(p, 1'b0);
  endtask

  task automatic reset_device();
    @(negedge clk);
    reset_n = 1'b0;
    model_clear();
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);
    if (!initializing)
      fail("no sweep after reset");
    while (initializing)
      @(negedge clk);
    if ((block_valid & 8'((1 << ports) - 1)) != 8'((1 << ports) - 1))
      fail($sformatf("blocks ready %b as the sweep ends", block_valid));
    for (int b = 0; b < 256; b++)
      link_mirror[b] = 8'(b + 1);
    repeat (40) @(negedge clk);
  endtask

  // replay one port now and wait for the end
  task automatic wait_replay_end(int port);
    int limit;
    limit = 0;
    repeat (2) @(negedge clk);
    while (replay_busy[port] && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    if (replay_busy[port])
      fail($sformatf("port %0d replay does not end", port));
    repeat (2) @(negedge clk);
  endtask

  task automatic replay_port(int port);
    @(negedge clk);
    command_replay[port] = 1'b1;
    wait_replay_end(port);
  endtask

  function automatic int stored_words_of(int port);
    int n;
    n = granted_count[port];
    if (n == acked[port])
      return 0;
    return tlp_position[port][n - 1] + words_of(tlp_length[port][n - 1]) - tlp_position[port][acked[port]];
  endfunction

  // Fill the chosen ports with long TLPs, then replay them together and report the lowest
  // rate of a port: its beats per 1,000 cycles from its first pool beat to its last.
  // With a neighbour, port 1 keeps writing and is acknowledged all along.
  task automatic measure_rate(input logic [7:0] chosen, input int words, input logic neighbour);
    int lowest;
    int lowest_port;
    length_low = 200;
    length_high = MAX_TLP_DW;
    traffic_percent = 100;
    for (int p = 0; p < ports; p++)
      traffic_on[p] = chosen[p];
    for (int k = 0; k < 20000; k++) begin
      logic full;
      full = 1'b1;
      @(negedge clk);
      for (int p = 0; p < ports; p++)
        if (chosen[p]) begin
          if (stored_words_of(p) >= words)
            traffic_on[p] = 1'b0;
          else
            full = 1'b0;
        end
      if (full)
        break;
    end
    for (int p = 0; p < 8; p++)
      traffic_on[p] = 1'b0;
    wait_idle(4000);
    if (neighbour) begin
      length_low = 16;
      length_high = MAX_TLP_DW;
      purge_only = 1;
      purge_percent = 60;
      replay_percent = 0;
      link_percent = 0;
      traffic_on[1] = 1'b1;
      random_on = 1'b1;
      repeat (200) @(negedge clk);
    end
    for (int p = 0; p < 8; p++) begin
      rate_first[p] = -1;
      rate_last[p] = -1;
      rate_beats[p] = 0;
    end
    rate_ports = chosen;
    @(negedge clk);
    command_replay = chosen;
    repeat (2) @(negedge clk);
    for (int k = 0; k < 40000 && (replay_busy & chosen) != '0; k++)
      @(negedge clk);
    rate_ports = '0;
    lowest = 1000;
    lowest_port = 0;
    for (int p = 0; p < ports; p++)
      if (chosen[p]) begin
        int rate;
        rate = rate_first[p] < 0 ? 0 : int'(longint'(rate_beats[p]) * 1000 / (rate_last[p] - rate_first[p] + 1));
        if (rate < lowest) begin
          lowest = rate;
          lowest_port = p;
        end
      end
    $display("rate configuration %0d ports %b neighbour %0d: port %0d sends %0d beats in %0d cycles, %0d per kcycle",
             configuration, chosen, neighbour, lowest_port, rate_beats[lowest_port],
             rate_last[lowest_port] - rate_first[lowest_port] + 1, lowest);
    stop_traffic();
    purge_only = -1;
    wait_idle(20000);
    acknowledge_all();
    wait_idle(4000);
  endtask

  // watchdog, so that a hang fails instead of running on
  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit))
      limit = 400000;
    repeat (limit) @(posedge clk);
    $display("ERROR watchdog after %0d cycles", limit);
    $error("FAIL: hang");
    $finish;
  end

  initial begin
    int config_number;
    int cycles;
    errors = 0;
    cycle = 0;
    replay_beats = 0;
    flushes_done = 0;
    link_reset = '0;
    for (int p = 0; p < 8; p++)
      flush_before[p] = 0;
    sched_rotation = 0;
    command_purge = 1'b0;
    command_replay = '0;
    random_on = 1'b0;
    reinitialize = 1'b0;
    links_up = 1'b0;
    port_enable = '1;
    reset_n = 1'b0;
    for (int p = 0; p < 8; p++) begin
      traffic_on[p] = 1'b0;
      replays_done[p] = 0;
    end
    rate_ports = '0;
    purge_only = -1;
    if (!$value$plusargs("configuration=%d", config_number))
      config_number = 0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    configuration = 2'(config_number);
    ports = 1 << config_number;
    slices = 8 >> config_number;
    unit_words = config_number == 0 ? 4 : config_number == 1 ? 2 : 1;
    $display("configuration %0d", config_number);

    reset_device();
    if (free_blocks != 9'(256 - 2 * ports))
      fail($sformatf("free_blocks %0d after the sweep", free_blocks));
    check_pool("after reset");

    // random traffic with ACKs, NAKs, replays and link drops
    length_low = 2;
    length_high = 40;
    traffic_percent = 70;
    purge_percent = 30;
    replay_percent = 2;
    link_percent = 20;
    for (int p = 0; p < ports; p++)
      traffic_on[p] = 1'b1;
    random_on = 1'b1;
    repeat (cycles / 2) @(negedge clk);
    length_low = 16;
    length_high = 1031;
    repeat (cycles / 2) @(negedge clk);
    stop_traffic();
    wait_idle(20000);
    check_pool("after random traffic");
    acknowledge_all();
    wait_idle(2000);
    check_pool("after every ACK");
    check_bound("after every ACK");

    // consecutive ACKs within one block
    length_low = 2;
    length_high = 6;
    traffic_percent = 100;
    for (int p = 0; p < ports; p++)
      traffic_on[p] = 1'b1;
    repeat (300) @(negedge clk);
    stop_traffic();
    wait_idle(2000);
    for (int p = 0; p < ports; p++)
      replay_port(p);
    acknowledge_all();
    wait_idle(2000);
    check_pool("after small ACKs");
    check_bound("after small ACKs");

    // replays back to back, with new TLPs between them
    for (int gap = 0; gap <= 10; gap++) begin
      int done_before;
      done_before = replays_done[0];
      @(negedge clk);
      length_low = 16;
      length_high = 80;
      traffic_on[0] = 1'b1;
      repeat (20) @(negedge clk);
      traffic_on[0] = 1'b0;
      wait_idle(2000);
      command_replay[0] = 1'b1;
      repeat (2) @(negedge clk);
      while (replay_busy[0])
        @(negedge clk);
      repeat (gap) @(negedge clk);
      command_replay[0] = 1'b1;
      wait_replay_end(0);
      if (replays_done[0] != done_before + 2)
        fail($sformatf("gap %0d: %0d replays seen", gap, replays_done[0] - done_before));
    end
    acknowledge_all();
    wait_idle(2000);

    // A flush after a one-cycle link_reset frees the whole chain of a port
    // that took no TLP after it. Otherwise it frees the TLPs taken before
    // the link_reset and keeps those taken after it, which a replay then
    // sends. Port 0 takes TLPs after its link_reset, and in 1x16 it takes
    // them in one run and in the next flushes whole.
    length_low = 2;
    length_high = 120;
    traffic_percent = 100;
    for (int round = 0; round < (ports == 1 ? 2 : 1); round++) begin
      for (int p = 0; p < ports; p++) begin
        traffic_on[p] = 1'b1;
        repeat (30) @(negedge clk);
        traffic_on[p] = 1'b0;
        wait_idle(4000);
        link_reset[p] = 1'b1;
        flush_before[p] = granted_count[p];
        @(negedge clk);
        link_reset[p] = 1'b0;
        if ((p + round) % 2 == 0) begin
          traffic_on[p] = 1'b1;
          repeat (12) @(negedge clk);
          traffic_on[p] = 1'b0;
          wait_idle(4000);
          if (granted_count[p] == flush_before[p])
            fail($sformatf("port %0d took no TLP after its link_reset", p));
        end
      end
      for (int p = 0; p < ports; p++)
        purge_port_now(p, 1'b1);
      wait_idle(2000);
      check_pool("after flush");
      for (int p = 0; p < ports; p++)
        if (granted_count[p] != 0)
          replay_port(p);
      acknowledge_all();
      wait_idle(2000);
    end
    if (flushes_done != (ports == 1 ? 2 : ports))
      fail($sformatf("%0d flushes done after flushing every port", flushes_done));
    acknowledge_all();
    wait_idle(2000);
    check_pool("after the TLPs kept by the flush");
    check_bound("after the TLPs kept by the flush");

    // back to the pool of the sweep
    @(negedge clk);
    reinitialize = 1'b1;
    model_clear();
    @(negedge clk);
    reinitialize = 1'b0;
    @(negedge clk);
    while (initializing)
      @(negedge clk);
    for (int b = 0; b < 256; b++)
      link_mirror[b] = 8'(b + 1);
    repeat (40) @(negedge clk);
    if (free_blocks != 9'(256 - 2 * ports))
      fail($sformatf("free_blocks %0d after reinitialize", free_blocks));

    // every port starts a TLP of the largest size in the same cycle
    @(negedge clk);
    for (int p = 0; p < ports; p++) begin
      s1_valid[p] = 1'b1;
      s1_length[p] = MAX_TLP_DW;
    end
    // The pool cannot take them all, so the grants may come a cycle later, in port order.
    @(posedge clk);
    #0.1;
    begin
      int grants;
      int expected;
      logic [7:0] seen;
      seen = start_grant;
      if (seen == 8'b0) begin
        @(posedge clk);
        #0.1;
        seen = start_grant;
      end
      grants = 0;
      for (int p = 0; p < 8; p++)
        grants += int'(seen[p]);
      expected = ports < 7 ? ports : 7;
      if (grants != expected || seen != 8'((1 << expected) - 1))
        fail($sformatf("largest starts: grants %b, expected %0d", seen, expected));
      else
        $display("largest starts: %0d of %0d granted together", grants, ports);
    end
    for (int k = 0; k < 4000 && stored_count[ports < 7 ? ports - 1 : 6] == 0; k++)
      @(negedge clk);
    repeat (20) @(negedge clk);
    if (ports == 8 && granted_count[7] != 0)
      fail("eighth largest TLP granted without room");
    acknowledge_all();
    for (int k = 0; k < 4000 && stored_count[ports - 1] == 0; k++)
      @(negedge clk);
    acknowledge_all();
    wait_idle(4000);
    for (int p = 0; p < ports; p++)
      if (granted_count[p] != 1)
        fail($sformatf("port %0d took %0d of its largest TLPs", p, granted_count[p]));
    for (int p = 0; p < ports; p++)
      replay_port(p);
    acknowledge_all();
    wait_idle(2000);
    check_pool("after largest starts");
    check_bound("after largest starts");

    // every port starts a 64-byte TLP in the same cycle, and all are granted
    @(negedge clk);
    for (int p = 0; p < ports; p++) begin
      s1_valid[p] = 1'b1;
      s1_length[p] = 16;
    end
    @(posedge clk);
    #0.1;
    if (start_grant != 8'((1 << ports) - 1))
      fail($sformatf("small starts together: grants %b", start_grant));
    wait_idle(2000);
    acknowledge_all();
    wait_idle(2000);
    check_pool("after small starts together");
    check_bound("after small starts together");

    // reinitialize in the middle of traffic
    length_low = 2;
    length_high = 200;
    traffic_percent = 80;
    for (int p = 0; p < ports; p++)
      traffic_on[p] = 1'b1;
    random_on = 1'b1;
    repeat (500) @(negedge clk);
    reinitialize = 1'b1;
    random_on = 1'b0;
    for (int p = 0; p < 8; p++)
      traffic_on[p] = 1'b0;
    model_clear();
    @(negedge clk);
    reinitialize = 1'b0;
    model_clear();
    @(negedge clk);
    if (!initializing || budget_ready)
      fail("no sweep after reinitialize");
    while (initializing)
      @(negedge clk);
    for (int b = 0; b < 256; b++)
      link_mirror[b] = 8'(b + 1);
    repeat (40) @(negedge clk);
    if (free_blocks != 9'(256 - 2 * ports))
      fail($sformatf("free_blocks %0d after reinitialize", free_blocks));
    check_pool("after reinitialize");
    length_low = 2;
    length_high = 100;
    traffic_percent = 70;
    for (int p = 0; p < ports; p++)
      traffic_on[p] = 1'b1;
    random_on = 1'b1;
    repeat (cycles / 4) @(negedge clk);
    stop_traffic();
    wait_idle(20000);
    for (int p = 0; p < ports; p++)
      replay_port(p);
    acknowledge_all();
    wait_idle(2000);
    check_pool("at the end");
    check_bound("at the end");

    // fill the pool, then free just enough for one largest TLP, so the free list runs empty;
    // other ports keep TLPs, and their ACKs refill it
    length_low = 16;
    length_high = 64;
    traffic_percent = 100;
    for (int p = 1; p < ports; p++)
      traffic_on[p] = 1'b1;
    repeat (100) @(negedge clk);
    stop_traffic();
    wait_idle(4000);
    traffic_on[0] = 1'b1;
    begin
      int closed;
      closed = 0;
      for (int k = 0; k < 8000 && closed < 50; k++) begin
        @(negedge clk);
        closed = budget_ready ? 0 : closed + 1;
      end
    end
    traffic_on[0] = 1'b0;
    wait_idle(4000);
    for (int k = 0; k < 200 && !budget_ready && acked[0] < stored_count[0]; k++) begin
      purge_port_now(0, 1'b0);
      repeat (6) @(negedge clk);
    end
    @(negedge clk);
    s1_valid[0] = 1'b1;
    s1_length[0] = MAX_TLP_DW;
    wait_idle(4000);
    $display("pool filled: %0d blocks on the free list, %0d TLPs acknowledged of %0d", u_link.list_count,
             acked[0], granted_count[0]);
    check_pool("after filling the pool");
    replay_port(0);
    for (int p = ports - 1; p >= 0; p--)
      while (acked[p] < stored_count[p])
        purge_port_now(p, 1'b0);
    wait_idle(2000);
    replay_port(0);
    check_pool("after emptying the pool");
    check_bound("after emptying the pool");
    length_low = 16;
    length_high = 300;
    traffic_percent = 80;
    for (int p = 0; p < ports; p++)
      traffic_on[p] = 1'b1;
    random_on = 1'b1;
    repeat (600) @(negedge clk);
    stop_traffic();
    acknowledge_all();
    wait_idle(4000);
    for (int p = 0; p < ports; p++)
      replay_port(p);
    acknowledge_all();
    wait_idle(2000);
    check_pool("after refilling the pool");
    check_bound("after refilling the pool");

    // replay bandwidth: one port alone, one port beside a writing neighbour, every port at once
    measure_rate(8'b1, 960, 1'b0);
    if (ports > 1)
      measure_rate(8'b1, 960, 1'b1);
    if (ports > 1)
      measure_rate(8'((1 << ports) - 1), 960 / ports, 1'b0);
    check_pool("after the rate runs");

    for (int p = 0; p < ports; p++)
      $display("port %0d: %0d TLPs, %0d replays", p, granted_count[p], replays_done[p]);
    $display("pool beats replayed: %0d", replay_beats);
    if (bist_fail != 2'b00)
      fail("link RAM test flag set without a memory test");
    if (errors == 0)
      $display("PASS");
    else
      $error("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
