// Replays stored TLPs of every port that needs it, in parallel. Each port in replay has a
// read context (block, word, words left) that walks its chain through the link RAMs, and
// every cycle we issue the words of all replaying ports into the bank slots that the
// writer leaves free. Words land in two beats of buffering per port (two chunks a slice),
// and the egress register takes each beat straight from the buffer, with flags rebuilt
// from each TLP's length field.
module rpb_replay_reader
  import rpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  // control
  input  logic [1:0]            configuration,
  input  logic                  reinitialize,
  input  logic [7:0]            port_enable,

  // writer progress
  input  logic [7:0]            staging_empty,

  // replay commands
  input  logic [7:0]            replay_request,
  input  logic [7:0]            port_quiet,
  input  logic                  hold,
  output logic [7:0]            replay_busy,

  // link manager
  output logic [7:0]            replaying,
  input  logic [7:0]            chain_ready,
  input  logic [7:0][11:0]      stored_words,
  input  logic [7:0][7:0]       start_block,
  input  logic [7:0][3:0]       start_word,
  output logic                  walk_request,
  output logic [7:0]            walk_block,
  input  logic                  walk_grant,
  input  logic [7:0]            walk_next,

  // bank slots
  input  logic [7:0]            bank_write_next,
  output logic [7:0]            read_request,
  output logic [7:0][7:0]       read_row,
  input  logic [7:0][127:0]     read_data,

  // pool beats to the egress
  output logic [7:0]            pool_valid,
  output logic [7:0]            pool_first,
  output logic [7:0]            pool_last,
  output logic [511:0]          pool_data,
  output logic [7:0]            pool_sending
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  logic clear;
  assign clear = !reset_n || reinitialize;

  // A local copy keeps the configuration's fan-out inside this module. It changes only
  // while the partition is re-initialized, so the copy is never a cycle late for traffic.
  logic [1:0] mode;
  logic wide;
  logic by_two;
  logic narrow;
  logic [1:0] slot_shift;
  logic [1:0] issue_shift;
  logic [3:0] port_slots;
  logic [3:0] half_slots;
  logic [3:0] port_count;
  logic [7:0] port_active;

  always_ff @(posedge clk) begin
    mode <= configuration;
  end

  always_comb begin
    wide = mode == CONFIG_1X16;
    by_two = mode == CONFIG_2X8;
    narrow = mode == CONFIG_8X2;
    slot_shift = 2'd3 - mode;
    issue_shift = narrow ? 2'd0 : 2'd2 - mode;
    port_slots = 4'd8 >> mode;
    half_slots = 4'd4 >> mode;
    port_count = 4'd1 << mode;
    for (int p = 0; p < 8; p++)
      port_active[p] = 4'(p) < port_count;
  end

  // port state
  logic [7:0][1:0] state;
  logic [7:0] again;
  logic [7:0][7:0] block;
  logic [7:0][3:0] word;
  logic [7:0][7:0] block_after;
  logic [7:0] starting;
  logic [7:0][7:0] ahead;
  logic [7:0] ahead_valid;
  logic [7:0] fetch_busy;
  logic [7:0][10:0] words_left;
  logic [7:0] beat_half;
  logic [7:0][10:0] tlp_left;
  logic [7:0] pool_emit;

  // Cycles from now until the last fully issued buffer half, and the one before it,
  // will have been on pool_*. A half may be read again once its last beat is out by
  // the cycle the new words land, so these count what the egress will have taken.
  logic [7:0][2:0] last_out;
  logic [7:0][2:0] previous_out;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      replay_busy[p] = state[p] != IDLE;
      replaying[p] = state[p] == RUNNING;
    end
  end

  assign pool_sending = replaying;

  // walk responses
  logic [2:0] walk_port;
  logic [2:0] walk_pointer;
  logic [2:0] response_port;
  logic [7:0] responding;

  // read slots and buffers
  logic [2:0] priority_port;
  logic [7:0][2:0] request_slot;
  logic [7:0] arrive;
  logic [7:0][2:0] arrive_slot;
  logic [3:0] west_landed;
  logic [3:0][2:0] west_slot;
  logic [7:0] slot_valid;
  // Each gate drives its own part of these words.
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][63:0] west_high;
  logic [7:0][127:0] slot_data;
  /* verilator lint_on MULTIDRIVEN */

  // Credits per port: may a word written into its half two cycles from now
  // (three for the high chunks of west words in 8x2) reuse that half.
  logic [7:0][1:0] open_fits;
  logic [7:0][1:0] next_fits;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0] open_out;
      logic [2:0] west_limit;
      open_out = narrow ? last_out[p] : previous_out[p];
      west_limit = narrow ? 3'd3 : 3'd2;
      open_fits[p] = {open_out <= 3'd2, open_out <= west_limit};
      next_fits[p] = {last_out[p] <= 3'd2, last_out[p] <= west_limit};
    end
  end

  // Each candidate's word, bank and half are registered from the next state of its port,
  // so the bank conflict checks start at flops. A port's own word is its first candidate.
  logic [7:0][3:0] issue_word;
  logic [7:0][2:0] issue_bank;
  logic [7:0] issue_half;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [5:0] first;
      first = 6'(p << issue_shift);
      word[p] = first < 6'd8 ? issue_word[first[2:0]] : 4'd0;
    end
  end

  // issue candidates, at most eight words a cycle over all ports
  logic [7:0][2:0] candidate_port;
  logic [7:0][1:0] candidate_index;
  logic [7:0][3:0] candidate_word;
  logic [7:0][2:0] candidate_bank;
  logic [7:0][7:0] candidate_row;
  logic [7:0][2:0] candidate_slot;
  logic [7:0][2:0] candidate_key;
  logic [7:0] wants;
  logic [7:0] clear_to_go;
  logic [7:0] issue;
  logic [7:0][3:0] at_least;
  logic [7:0] block_done;
  logic [7:0] half_done;

  always_comb begin
    logic [2:0] slot_mask;
    logic next_half;
    logic fits;
    logic [2:0] first_key;
    first_key = 3'(priority_port << issue_shift);
    slot_mask = 3'(port_slots - 4'd1);
    for (int c = 0; c < 8; c++) begin
      candidate_port[c] = 3'(c) >> issue_shift;
      candidate_index[c] = 2'(c) & 2'((4'd1 << issue_shift) - 4'd1);
      candidate_word[c] = issue_word[c];
      candidate_bank[c] = issue_bank[c];
      candidate_row[c] = block[candidate_port[c]];
      candidate_slot[c] = 3'(candidate_port[c] << slot_shift) | (candidate_word[c][2:0] & slot_mask);
      candidate_key[c] = 3'(c) - first_key;

      // a word past the open half goes into the half the egress is sending from
      next_half = issue_half[c];
      fits = next_half ? next_fits[candidate_port[c]][candidate_bank[c][2]]
                       : open_fits[candidate_port[c]][candidate_bank[c][2]];

      wants[c] = port_active[candidate_port[c]] && state[candidate_port[c]] == RUNNING
                 && !candidate_word[c][3]
                 && {9'b0, candidate_index[c]} < words_left[candidate_port[c]]
                 && fits;
    end

    // An earlier candidate on the same bank shadows a later one, issued or not. A port's
    // words issue in order, so each also needs every earlier word of its port to go.
    // A bank written next cycle stops all its candidates alike, so we apply it after the
    // shadows, which keeps the writer's late flag near the end of the path.
    for (int c = 0; c < 8; c++) begin
      clear_to_go[c] = wants[c];
      for (int other = 0; other < 8; other++)
        if (other != c && wants[other] && candidate_key[other] < candidate_key[c]
            && candidate_bank[other] == candidate_bank[c])
          clear_to_go[c] = 1'b0;
      clear_to_go[c] = clear_to_go[c] && !bank_write_next[candidate_bank[c]];
    end
    for (int c = 0; c < 8; c++) begin
      issue[c] = clear_to_go[c];
      for (int earlier = 0; earlier < c; earlier++)
        if (candidate_port[earlier] == candidate_port[c] && !clear_to_go[earlier])
          issue[c] = 1'b0;
    end

    // A port's words issue in order, so "at least k words" is just the issue of its
    // candidate k - 1, and the block ends when word 7 is among them.
    for (int p = 0; p < 8; p++) begin
      block_done[p] = 1'b0;
      half_done[p] = 1'b0;
      for (int c = 0; c < 8; c++)
        if (issue[c] && candidate_port[c] == 3'(p)) begin
          if (candidate_word[c][2:0] == 3'd7)
            block_done[p] = 1'b1;
          if (wide ? candidate_word[c][1:0] == 2'd3 : by_two ? candidate_word[c][0] : 1'b1)
            half_done[p] = 1'b1;
        end
      for (int k = 0; k < 4; k++) begin
        logic [5:0] own;
        own = 6'(p << issue_shift) + 6'(k);
        at_least[p][k] = k < (1 << issue_shift) && own < 6'd8 && issue[own[2:0]];
      end
    end
  end

  // At most one candidate is clear on a bank, so its row and slot are ORed in.
  logic [7:0] bank_claimed;
  logic [7:0][7:0] bank_row;
  logic [7:0][2:0] bank_slot;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_claimed[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_slot[bank] = '0;
      for (int c = 0; c < 8; c++)
        if (issue[c] && candidate_bank[c] == 3'(bank)) begin
          bank_claimed[bank] = 1'b1;
          bank_row[bank] = bank_row[bank] | candidate_row[c];
          bank_slot[bank] = bank_slot[bank] | candidate_slot[c];
        end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++)
      if (bank_claimed[bank]) begin
        read_row[bank] <= bank_row[bank];
        request_slot[bank] <= bank_slot[bank];
      end
  end

  // bank requests and the return path
  always_ff @(posedge clk) begin
    if (clear) begin
      read_request <= '0;
      arrive <= '0;
      west_landed <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++)
        read_request[bank] <= bank_claimed[bank];
      arrive <= read_request;
      arrive_slot <= request_slot;
      west_landed <= arrive[3:0];
      west_slot <= arrive_slot[3:0];
    end
  end

  // west high chunks, one gate a bank
  for (genvar b = 0; b < 4; b++) begin : g_west_high
    logic gated_clk;

    rpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive[b]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      west_high[b] <= read_data[b][127:64];
    end
  end

  // Buffer slots. A word is written into its slot as it leaves the macro, but
  // a word of the west group counts as landed a cycle later, so that its length
  // field comes from the slot register and the long wire from the west banks
  // stays out of the pool flags. In 8x2 the high chunk of a west word is still
  // being sent from the slot in that cycle, so it follows a cycle later.
  logic [7:0] low_write;
  logic [7:0] high_write;
  logic [7:0] east_fill;
  logic [7:0] slot_fill;
  logic [7:0][63:0] low_input;
  logic [7:0][63:0] high_input;
  logic [7:0] slot_free;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      low_write[slot] = 1'b0;
      high_write[slot] = 1'b0;
      east_fill[slot] = 1'b0;
      slot_fill[slot] = 1'b0;
      low_input[slot] = '0;
      high_input[slot] = '0;
      for (int bank = 0; bank < 8; bank++)
        if (arrive[bank] && arrive_slot[bank] == 3'(slot)) begin
          low_write[slot] = 1'b1;
          low_input[slot] = low_input[slot] | read_data[bank][63:0];
          if (bank >= 4 || !narrow) begin
            high_write[slot] = 1'b1;
            high_input[slot] = high_input[slot] | read_data[bank][127:64];
          end
          if (bank >= 4)
            east_fill[slot] = 1'b1;
        end
      for (int bank = 0; bank < 4; bank++)
        if (west_landed[bank] && west_slot[bank] == 3'(slot)) begin
          slot_fill[slot] = 1'b1;
          if (narrow) begin
            high_write[slot] = 1'b1;
            high_input[slot] = high_input[slot] | west_high[bank];
          end
        end
      slot_fill[slot] = slot_fill[slot] || east_fill[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      slot_valid <= '0;
    else
      slot_valid <= (slot_valid & ~slot_free) | slot_fill;
  end

  // Each half of a slot has its own gate, because in 8x2 the high chunk of a
  // west word lands a cycle after the low one.
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic low_clk;
    logic high_clk;

    rpb_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write[i]),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    rpb_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write[i]),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      slot_data[i][63:0] <= low_input[i];
    end

    always_ff @(posedge high_clk) begin
      slot_data[i][127:64] <= high_input[i];
    end
  end

  // Beats out of the buffer. We pick each port's next beat a cycle ahead, from the state
  // the buffer will have, so pool_valid, pool_first and pool_last come from flops and the
  // egress register takes the data straight from the buffer in the cycle after.
  logic [7:0] present_half;
  logic [7:0] present_end;
  logic [11:0] beat_dw;

  assign beat_dw = 12'd2 << slot_shift;

  function automatic logic [7:0] half_mask(input logic [2:0] port, input logic half, input logic [1:0] shift,
                                           input logic [3:0] half_count);
    if (shift == 2'd0)
      return 8'd1 << port;
    return 8'(((16'd1 << half_count) - 16'd1) << ((32'(port) << shift) + (half ? 32'(half_count) : 32'd0)));
  endfunction

  // data of the beat on pool_* now
  logic [7:0][63:0] chunk;

  always_comb begin
    logic [2:0] slot;
    logic [2:0] port;
    logic [2:0] lane;
    logic part;
    for (int i = 0; i < 8; i++) begin
      port = 3'(i) >> slot_shift;
      lane = 3'(i) & 3'(port_slots - 4'd1);
      if (slot_shift == 2'd0) begin
        slot = 3'(i);
        part = present_half[port];
      end else begin
        slot = 3'(port << slot_shift) + (present_half[port] ? 3'(half_slots) : 3'd0) + (lane >> 1);
        part = lane[0];
      end
      chunk[i] = part ? slot_data[slot][127:64] : slot_data[slot][63:0];
    end
  end

  assign pool_data = chunk;

  // An x2 port frees its word after the second chunk, or after the first when the TLP
  // ends there and the second is padding.
  logic [7:0] slot_valid_next;

  always_comb begin
    slot_free = '0;
    for (int p = 0; p < 8; p++)
      if (pool_emit[p] && (slot_shift != 2'd0 || present_half[p] || present_end[p]))
        slot_free = slot_free | half_mask(3'(p), present_half[p], slot_shift, half_slots);
    slot_valid_next = (slot_valid & ~slot_free) | slot_fill;
  end

  // What a TLP's length field says about its first beat: whether it ends there, and its
  // DW in that beat. Words from the east banks come straight off the macros late in the
  // cycle, so we decode each of them before it is steered to its slot.
  function automatic logic [16:0] length_facts(input logic [10:0] length, input logic [11:0] dw_per_beat);
    logic [4:0] beat_words;
    beat_words = length < 11'd2 ? 5'd2 : length[4:0];
    return {{1'b0, length} <= dw_per_beat, beat_words, length};
  endfunction

  logic [7:4][16:0] source_facts;
  logic [7:0][16:0] facts_next;

  always_comb begin
    for (int bank = 4; bank < 8; bank++)
      source_facts[bank] = length_facts(read_data[bank][10:0], beat_dw);
    for (int slot = 0; slot < 8; slot++) begin
      logic [16:0] landing;
      landing = '0;
      for (int bank = 4; bank < 8; bank++)
        if (arrive[bank] && arrive_slot[bank] == 3'(slot))
          landing = landing | source_facts[bank];
      facts_next[slot] = east_fill[slot] ? landing : length_facts(slot_data[slot][10:0], beat_dw);
    end
  end

  // the next beat of each port, and its flags
  logic [7:0] emit_next;
  logic [7:0][10:0] remaining;
  logic [7:0] tlp_end;

  // The length field may arrive from a macro in this very cycle, so a TLP's first beat
  // only stores the raw length (fresh), and the next beat clamps and counts it down
  // from flops.
  logic [7:0] fresh;
  logic [7:0] starts;
  logic [7:0][2:0] first_slot;
  logic [7:0][10:0] left_next;

  always_comb begin
    logic [2:0] slot;
    logic [7:0] mask;
    logic [10:0] clamped;
    logic [10:0] left;
    for (int p = 0; p < 8; p++) begin
      mask = half_mask(3'(p), beat_half[p], slot_shift, half_slots);
      emit_next[p] = port_active[p] && state[p] == RUNNING && (slot_valid_next & mask) == mask;

      clamped = tlp_left[p] > 11'(MAX_TLP_DW) ? 11'(MAX_TLP_DW) : tlp_left[p];
      left = fresh[p] ? clamped - beat_dw[10:0] : tlp_left[p];
      starts[p] = fresh[p] ? {1'b0, clamped} <= beat_dw : tlp_left[p] == 11'd0;
      left_next[p] = {1'b0, left} <= beat_dw ? 11'd0 : left - beat_dw[10:0];

      // a TLP starts in the low chunk of a word, so its length sits in the low bits
      slot = 3'(p << slot_shift) + (beat_half[p] && slot_shift != 2'd0 ? 3'(half_slots) : 3'd0);
      first_slot[p] = slot;
      if (starts[p]) begin
        tlp_end[p] = facts_next[slot][16];
        remaining[p] = {6'b0, facts_next[slot][15:11]};
      end else begin
        tlp_end[p] = {1'b0, left} <= beat_dw;
        remaining[p] = {6'b0, left[4:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pool_valid <= '0;
      pool_first <= '0;
      pool_last <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        logic [2:0] port;
        logic [3:0] lane;
        port = 3'(i) >> slot_shift;
        lane = 4'(i) & (port_slots - 4'd1);
        // at a TLP's end, slice j carries DW 2j and maybe 2j+1 of the last beat
        pool_valid[i] <= emit_next[port] && (!tlp_end[port] || remaining[port][4:0] > 5'({lane, 1'b0}));
        pool_first[i] <= emit_next[port] && lane == 4'd0 && starts[port];
        pool_last[i] <= emit_next[port] && tlp_end[port] && remaining[port][4:0] > 5'({lane, 1'b0})
                        && remaining[port][4:0] <= 5'({lane, 1'b0}) + 5'd2;
      end
    end
  end

  // walk requests, one port at a time
  logic [7:0] fetch_wanted;
  logic [3:0] fetch_choice;
  logic chase;
  logic [7:0] chase_ready;

  always_comb begin
    for (int p = 0; p < 8; p++)
      fetch_wanted[p] = state[p] == RUNNING && !ahead_valid[p] && !fetch_busy[p]
                        && words_left[p] > 11'(4'd8 - word[p]);
    fetch_choice = 4'd0;
    for (int step = 7; step >= 0; step--)
      if (fetch_wanted[walk_pointer + 3'(step)])
        fetch_choice = {1'b1, walk_pointer + 3'(step)};

    // A port whose block ends as its next block arrives asks for the one after at once.
    // This keeps an x16 replay, which uses a block every two cycles, fed.
    for (int p = 0; p < 8; p++)
      chase_ready[p] = responding[p] && (block_done[p] || word[p][3])
                       && words_left[p] > 11'(5'd16 - {1'b0, word[p]});
    chase = chase_ready != '0;
  end

  // At most one port has a response, so its index is taken from the flags.
  always_comb begin
    response_port = '0;
    for (int p = 0; p < 8; p++)
      if (responding[p])
        response_port = response_port | 3'(p);
  end

  // A port's walk is busy from its request until the cycle of its response.
  always_comb begin
    for (int p = 0; p < 8; p++)
      fetch_busy[p] = walk_request && walk_port == 3'(p) || responding[p];
  end

  // A port keeps its block while its walk waits, and a chase moves the block to the
  // walked one in the same cycle, so the address is the port's own block.
  assign walk_block = block[walk_port];

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_request <= 1'b0;
      walk_pointer <= '0;
      responding <= '0;
    end else begin
      for (int p = 0; p < 8; p++)
        responding[p] <= walk_request && walk_grant && walk_port == 3'(p);
      if (!walk_request || walk_grant) begin
        if (chase) begin
          walk_request <= 1'b1;
          walk_port <= response_port;
        end else begin
          walk_request <= fetch_choice[3];
          walk_port <= fetch_choice[2:0];
          if (fetch_choice[3])
            walk_pointer <= fetch_choice[2:0] + 3'd1;
        end
      end
    end
  end

  // replay state of each port
  always_ff @(posedge clk) begin
    if (clear)
      priority_port <= '0;
    else
      priority_port <= 3'(priority_port + 3'd1) & 3'(port_count - 4'd1);
  end

  // A pending port follows its start point every cycle, which keeps the start decision off
  // the block and candidate registers.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      starting[p] = state[p] == PENDING && !hold && port_enable[p] && port_quiet[p] && staging_empty[p]
                    && chain_ready[p];
      block_after[p] = block[p];
      if (state[p] == PENDING)
        block_after[p] = start_block[p];
      else if ((block_done[p] || word[p][3]) && (ahead_valid[p] || responding[p]))
        block_after[p] = responding[p] ? walk_next : ahead[p];
    end
  end

  // The candidates' next words and banks are worked out for every count of words the port
  // may issue now, so the issue only selects among them.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] port;
      logic [3:0] index;
      logic [2:0] rotation;
      logic [3:0] base;
      logic [1:0] first;
      logic [3:0] next;
      logic [2:0] bank;
      port = 3'(c) >> issue_shift;
      index = 4'(3'(c) & 3'((4'd1 << issue_shift) - 4'd1));
      rotation = rotation_of(mode, port);

      base = word[port];
      first = base[2:1];
      next = base + index;
      bank = bank_of(next[2:0], rotation);
      for (int k = 0; k < 4; k++)
        if (at_least[port][k]) begin
          first = 2'((base + 4'(k + 1)) >> 1);
          next = base + 4'(k + 1) + index;
          bank = bank_of(3'(base + 4'(k + 1) + index), rotation);
        end

      if (state[port] == PENDING) begin
        first = start_word[port][2:1];
        next = start_word[port] + index;
        bank = bank_of(3'(start_word[port] + index), rotation);
      end else if ((block_done[port] || base[3]) && (ahead_valid[port] || responding[port])) begin
        first = '0;
        next = index;
        bank = bank_of(index[2:0], rotation);
      end

      issue_word[c] <= next;
      issue_bank[c] <= bank;
      issue_half[c] <= wide ? next[2] != first[1] : by_two && next[1] != first[0];
    end
    for (int p = 0; p < 8; p++)
      block[p] <= block_after[p];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic start;
      logic done;
      logic more;
      logic response;
      logic completes;
      logic west;
      logic [2:0] out_time;
      logic [10:0] left_after;
      logic [1:0] next_state;

      response = responding[p];
      start = starting[p];
      done = state[p] == RUNNING && words_left[p] == 11'd0 && last_out[p] == 3'd0
             && !fetch_busy[p];
      more = again[p] || replay_request[p] || !port_enable[p];

      next_state = state[p];
      case (state[p])
        IDLE: if (replay_request[p] || !port_enable[p]) next_state = PENDING;
        PENDING: if (start) next_state = RUNNING;
        RUNNING: if (done) next_state = more ? PENDING : IDLE;
        default: next_state = IDLE;
      endcase
      if (!port_active[p])
        next_state = IDLE;

      // all words of a half lie in one bank group
      left_after = words_left[p];
      for (int k = 0; k < 4; k++)
        if (at_least[p][k])
          left_after = words_left[p] - 11'(k + 1);
      completes = half_done[p];
      west = !word[p][2];
      out_time = last_out[p] > {2'b01, west} ? last_out[p] : {2'b01, west};
      if (narrow)
        out_time = out_time + 3'd1;

      if (clear) begin
        state[p] <= IDLE;
        again[p] <= 1'b0;
        ahead_valid[p] <= 1'b0;
        pool_emit[p] <= 1'b0;
        tlp_left[p] <= '0;
        fresh[p] <= 1'b0;
        last_out[p] <= '0;
        previous_out[p] <= '0;
      end else begin
        state[p] <= next_state;
        if (state[p] == RUNNING)
          again[p] <= more && !done;
        else
          again[p] <= 1'b0;

        pool_emit[p] <= emit_next[p];
        present_half[p] <= beat_half[p];
        present_end[p] <= tlp_end[p];
        if (emit_next[p]) begin
          tlp_left[p] <= starts[p] ? facts_next[first_slot[p]][10:0] : left_next[p];
          fresh[p] <= starts[p];
          if (slot_shift != 2'd0)
            beat_half[p] <= !beat_half[p];
          else
            beat_half[p] <= !beat_half[p] && !tlp_end[p];
        end

        if (completes) begin
          previous_out[p] <= last_out[p] == 3'd0 ? 3'd0 : last_out[p] - 3'd1;
          last_out[p] <= out_time;
        end else begin
          previous_out[p] <= previous_out[p] == 3'd0 ? 3'd0 : previous_out[p] - 3'd1;
          last_out[p] <= last_out[p] == 3'd0 ? 3'd0 : last_out[p] - 3'd1;
        end

        if (start) begin
          words_left[p] <= stored_words[p][10:0];
          ahead_valid[p] <= 1'b0;
          tlp_left[p] <= '0;
          fresh[p] <= 1'b0;
          pool_emit[p] <= 1'b0;
          last_out[p] <= '0;
          previous_out[p] <= '0;
          case (slot_shift)
            2'd3: beat_half[p] <= start_word[p][2];
            2'd2: beat_half[p] <= start_word[p][1];
            2'd1: beat_half[p] <= start_word[p][0];
            default: beat_half[p] <= 1'b0;
          endcase
        end else begin
          // step through the chain, taking the next block as soon as it is known
          words_left[p] <= left_after;
          if ((block_done[p] || word[p][3]) && (ahead_valid[p] || response)) begin
            ahead_valid[p] <= 1'b0;
          end else begin
            if (response) begin
              ahead[p] <= walk_next;
              ahead_valid[p] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
