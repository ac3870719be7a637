// Write side of the segment pool. The banks are shared out while a beat is in
// S1: staged words first, oldest first, then the words of the beat, lower
// source first. Winners are written in the next cycle, when the beat is in S2,
// from the bus behind the centre by a registered select, and only losers go
// into the shared staging slots. bank_write_next is predicted one cycle earlier
// from what S1 and the slots will hold, so the reader can keep off those banks.
module rpb_segment_writer
  import rpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  clear,
  input  logic [1:0]            configuration_in,

  // beats in S1
  input  logic [7:0]            beat_valid,
  input  logic [7:0]            beat_advance,
  input  logic [511:0]          beat_data,
  input  logic [7:0]            beat_last,
  input  logic [7:0][3:0]       beat_end,
  output logic [7:0]            writer_ready,
  output logic [7:0]            staging_room,

  // S1 in the next cycle; last is high whenever that beat may be a last beat
  input  logic [7:0]            beat_valid_next,
  input  logic [7:0]            beat_present_next,
  input  logic [7:0]            port_taking,
  input  logic [7:0]            beat_last_next,

  // the beats one cycle later, on the bus behind the centre
  input  logic [511:0]          centre_data,

  // flush applied by the link side
  input  logic [7:0]            flush_done,

  // blocks in chain order
  input  logic [7:0]            block_valid,
  input  logic [7:0][7:0]       block_number,
  input  logic [7:0][7:0]       block_ordinal,
  output logic [7:0]            block_take,

  // nothing of the port waits in the writer
  output logic [7:0]            staging_empty,

  // bank requests
  output logic [7:0]            bank_write_next,
  output logic [7:0]            write_valid,
  output logic [7:0][7:0]       write_row,
  output logic [7:0][127:0]     write_data,

  // descriptors
  input  logic [7:0][11:0]      descriptor_base,
  output logic                  descriptor_valid,
  output logic [2:0]            descriptor_port,
  output logic [11:0]           descriptor_sequence,
  output logic [28:0]           descriptor_data,
  output logic [7:0]            descriptor_pop
);

  localparam int SOURCES = 8;
  localparam int SLOTS = 9;
  localparam int CANDIDATES = SLOTS + SOURCES;

  // A local copy of the configuration, decoded where it is used. It changes
  // only while the partition is re-initialized, with every ready low. Decoding
  // from the two bits lets synthesis shrink every select by source to the
  // choices the four configurations leave.
  logic [1:0]           mode;
  logic                 narrow;
  logic [2:0]           beat_words;
  logic [7:0]           source_used;
  logic [7:0][2:0]      source_port;
  logic [7:0][1:0]      source_offset;
  logic [7:0][2:0]      source_rotation;

  always_ff @(posedge clk) begin
    mode <= configuration_in;
  end

  always_comb begin
    narrow = mode == CONFIG_8X2;
    case (mode)
      CONFIG_1X16: beat_words = 3'd4;
      CONFIG_2X8: beat_words = 3'd2;
      default: beat_words = 3'd1;
    endcase
    for (int k = 0; k < SOURCES; k++) begin
      case (mode)
        CONFIG_1X16: source_port[k] = 3'd0;
        CONFIG_2X8: source_port[k] = 3'(k >> 1);
        default: source_port[k] = 3'(k);
      endcase
      source_used[k] = k < 4 || mode == CONFIG_8X2;
      case (mode)
        CONFIG_1X16: source_offset[k] = 2'(k);
        CONFIG_2X8: source_offset[k] = 2'(k & 1);
        default: source_offset[k] = 2'd0;
      endcase
      source_rotation[k] = rotation_of(mode, source_port[k]);
    end
  end

  logic [7:0] clear_port;

  // Slots go first to the words of ports whose ready is high, since a beat of
  // such a port that cannot move on would drop ready inside its TLP.
  logic [7:0] source_urgent;

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      source_urgent[k] = port_taking[source_port[k]];
    end
  end

  assign clear_port = {8{clear}} | flush_done;

  // write point of each port
  logic [7:0][2:0]  point_word;
  logic [7:0]       block_open;
  logic [7:0][7:0]  current_block;
  logic [7:0][7:0]  previous_block;
  logic [7:0]       partial;
  logic [7:0][63:0] collection;

  // the block of each port's S1 beat
  logic [7:0]       need_block;
  logic [7:0]       block_ready;
  logic [7:0][7:0]  beat_block;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      need_block[p] = !block_open[p];
      block_ready[p] = block_open[p] || block_valid[p];
      beat_block[p] = block_open[p] ? current_block[p] : block_number[p];
      block_take[p] = beat_advance[p] && need_block[p];
    end
  end

  // Words of the S1 beats, one per source. Their banks were worked out a cycle
  // early, in fresh_bank_next.
  logic [7:0]             fresh_present;
  logic [7:0][7:0]        fresh_block;
  logic [7:0][2:0]        fresh_bank;
  logic [7:0][2:0]        fresh_bank_next;
  logic [7:0]             fresh_advance;

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      logic [2:0] port;
      logic       complete;
      port = source_port[k];
      complete = !narrow || partial[k] || beat_last[k];
      fresh_present[k] = source_used[k] && beat_valid[port] && complete && block_ready[port];
      fresh_block[k] = beat_block[port];
    end
  end

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      fresh_advance[k] = beat_advance[source_port[k]] && !clear_port[source_port[k]];
    end
  end

  // staging slots, filled from the source words of the beat in S2
  logic [7:0][127:0]           source_word;
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][2:0]       slot_source;
  logic [SLOTS-1:0][7:0]       slot_row;
  logic [SLOTS-1:0][1:0]       slot_age;
  logic [SLOTS-1:0][127:0]     slot_data;
  logic [SLOTS-1:0][2:0]       slot_port;
  logic [SLOTS-1:0][2:0]       slot_bank;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_port[i] = source_port[slot_source[i]];
    end
  end

  // Bank decision. The slots are the first candidates, then the S1 words.
  // A staged word is older than any word in S1, and among staged words the
  // older, then the lower source, wins.
  logic [CANDIDATES-1:0]      present;
  logic [CANDIDATES-1:0][2:0] candidate_bank;
  logic [CANDIDATES-1:0]      win;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      present[i] = slot_valid[i];
      candidate_bank[i] = slot_bank[i];
    end
    for (int k = 0; k < SOURCES; k++) begin
      present[SLOTS + k] = fresh_present[k];
      candidate_bank[SLOTS + k] = fresh_bank[k];
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < CANDIDATES; other++) begin
        logic first;
        if (other < SLOTS && c < SLOTS) begin
          first = slot_age[other] > slot_age[c]
               || (slot_age[other] == slot_age[c] && slot_source[other] < slot_source[c])
               || (slot_age[other] == slot_age[c] && slot_source[other] == slot_source[c] && other < c);
        end else begin
          first = other < c;
        end
        if (other != c && first && present[other] && candidate_bank[other] == candidate_bank[c]) begin
          beaten = 1'b1;
        end
      end
      win[c] = present[c] && !beaten;
    end
  end

  // losers ask for a slot
  logic [7:0] loser;
  logic [7:0] slot_grant;
  logic [7:0] slot_push;
  logic [SLOTS-1:0] slot_retire;
  logic [SLOTS-1:0] slot_drop;

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      loser[k] = fresh_present[k] && !win[SLOTS + k];
      slot_push[k] = loser[k] && slot_grant[k] && fresh_advance[k];
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_retire[i] = win[i];
      slot_drop[i] = clear_port[slot_port[i]];
    end
  end

  logic [4:0] slots_after;

  assign slots_after = 5'($countones(slot_valid & ~slot_retire & ~slot_drop)) + 5'($countones(loser));

  rpb_staging_queue #(
    .SLOTS   (SLOTS),
    .SOURCES (SOURCES)
  ) u_staging (
    .clk         (clk),
    .reset_n     (reset_n),
    .retire      (slot_retire),
    .drop        (slot_drop),
    .request     (loser),
    .urgent      (source_urgent),
    .push        (slot_push),
    .push_row    (fresh_block),
    .push_bank   (fresh_bank),
    .fill_data   (source_word),
    .grant       (slot_grant),
    .slot_valid  (slot_valid),
    .slot_source (slot_source),
    .slot_row    (slot_row),
    .slot_bank   (slot_bank),
    .slot_age    (slot_age),
    .slot_data   (slot_data)
  );

  // Descriptors waiting to be sent, as many a port as the ingress credit
  // allows. An entry is complete when it is pushed: the block holding the
  // TLP's end, the block before it, that block's ordinal and the DW offset.
  // A waiting descriptor thus never holds up the port's next beats. The
  // credit is taken at a TLP's first beat and given back when its descriptor
  // is sent, so a ring never holds more than the credit: six entries for
  // port 0 and four for the others, the same depths as descriptor_depth in
  // the ingress.
  logic [7:0][2:0]  entry_count;
  logic [7:0][28:0] head_entry;
  logic [7:0]       entry_push;
  logic [7:0][4:0]  entry_new;
  logic [7:0][28:0] entry_value;

  for (genvar p = 0; p < MAX_PORTS; p++) begin : g_descriptor
    localparam int ENTRIES = p == 0 ? 6 : 4;
    localparam int INDEX_BITS = $clog2(ENTRIES);

    logic [INDEX_BITS-1:0]    head;
    logic [INDEX_BITS:0]      tail_sum;
    logic [INDEX_BITS-1:0]    tail;
    logic [ENTRIES-1:0][28:0] entry;

    // indices wrap at the ring depth, which need not be a power of two
    assign tail_sum = (INDEX_BITS + 1)'(head) + (INDEX_BITS + 1)'(entry_count[p]);
    assign tail = tail_sum >= (INDEX_BITS + 1)'(ENTRIES) ? INDEX_BITS'(tail_sum - (INDEX_BITS + 1)'(ENTRIES))
                                                         : INDEX_BITS'(tail_sum);
    assign head_entry[p] = entry[head];

    always_ff @(posedge clk) begin
      if (!reset_n || clear_port[p]) begin
        head <= '0;
      end else if (descriptor_pop[p]) begin
        head <= head == INDEX_BITS'(ENTRIES - 1) ? '0 : head + INDEX_BITS'(1);
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_push[p] && tail == INDEX_BITS'(e)) begin
          entry[e] <= entry_value[p];
        end
      end
    end
  end

  // A beat moves on when every word that lost got a slot and its block is
  // known.
  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      logic placed;
      placed = 1'b1;
      for (int k = 0; k < SOURCES; k++) begin
        if (source_port[k] == 3'(p) && loser[k] && !slot_grant[k]) begin
          placed = 1'b0;
        end
      end
      writer_ready[p] = placed && block_ready[p];
    end
  end

  // Write requests, registered at the arbiters. Row, source and data follow
  // the bank's winner in every cycle; only the valid flag waits for the beat
  // to move on. The slot select is kept one-hot, so that the data select in
  // the write cycle needs no decode ahead of the macros' data pins.
  logic [7:0]                 bank_claim;
  logic [7:0][7:0]            claim_row;
  logic [7:0]                 claim_from_slot;
  logic [7:0][SLOTS-1:0]      claim_slot;
  logic [7:0][2:0]            claim_source;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_claim[b] = 1'b0;
      claim_row[b] = '0;
      claim_from_slot[b] = 1'b0;
      claim_slot[b] = '0;
      claim_source[b] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (win[i] && slot_bank[i] == 3'(b)) begin
          bank_claim[b] = !slot_drop[i];
          claim_row[b] = slot_row[i];
          claim_from_slot[b] = 1'b1;
          claim_slot[b][i] = 1'b1;
        end
      end
      for (int k = 0; k < SOURCES; k++) begin
        if (win[SLOTS + k] && fresh_bank[k] == 3'(b)) begin
          bank_claim[b] = fresh_advance[k];
          claim_row[b] = fresh_block[k];
          claim_from_slot[b] = 1'b0;
          claim_source[b] = 3'(k);
        end
      end
    end
  end

  logic [7:0]                 write_from_slot;
  logic [7:0][SLOTS-1:0]      write_slot;
  logic [7:0][2:0]            write_source;
  logic [7:0]                 source_collected;
  logic [3:0]                 source_wide;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= bank_claim;
    end
  end

  // A source whose word completes an x2 collection takes its low half from
  // there, so the flag follows the word into the write cycle. The four
  // sources that take whole words outside 8x2 keep their own copy of the
  // mode, loaded like the mode register, to spare the data selects its fanout.
  always_ff @(posedge clk) begin
    write_row <= claim_row;
    write_from_slot <= claim_from_slot;
    write_slot <= claim_slot;
    write_source <= claim_source;
    source_collected <= partial;
    source_wide <= {4{configuration_in != CONFIG_8X2}};
  end

  // Each source's word is put together once from the beat, now in S2, and
  // every bank picks a source word or a slot.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      logic [63:0] chunk;
      chunk = centre_data[64 * k +: 64];
      source_word[k] = {chunk, source_collected[k] ? collection[k] : chunk};
      if (k < 4 && source_wide[k % 4]) begin
        source_word[k] = centre_data[128 * k +: 128];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [127:0] staged;
      staged = '0;
      for (int i = 0; i < SLOTS; i++) begin
        staged = staged | ({128{write_slot[b][i]}} & slot_data[i]);
      end
      write_data[b] = write_from_slot[b] ? staged : source_word[write_source[b]];
    end
  end

  // port write points
  logic [7:0][2:0] point_word_next;
  logic [7:0]      block_open_next;
  logic [7:0][7:0] current_block_next;
  logic [7:0]      partial_next;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      logic [3:0] advance;
      logic [3:0] next_word;
      advance = '0;
      next_word = '0;
      point_word_next[p] = point_word[p];
      block_open_next[p] = block_open[p];
      current_block_next[p] = current_block[p];
      partial_next[p] = partial[p];
      if (clear_port[p]) begin
        point_word_next[p] = '0;
        block_open_next[p] = 1'b0;
        current_block_next[p] = '0;
        partial_next[p] = 1'b0;
      end else if (beat_advance[p]) begin
        if (!narrow) begin
          advance = {1'b0, beat_words};
        end else if (partial[p] || beat_last[p]) begin
          advance = 4'd1;
        end else begin
          advance = 4'd0;
        end
        next_word = {1'b0, point_word[p]} + advance;
        point_word_next[p] = next_word[2:0];
        block_open_next[p] = !next_word[3];
        if (need_block[p]) begin
          current_block_next[p] = block_number[p];
        end
        partial_next[p] = narrow && !partial[p] && !beat_last[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_word <= '0;
      block_open <= '0;
      partial <= '0;
    end else begin
      point_word <= point_word_next;
      block_open <= block_open_next;
      partial <= partial_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      current_block[p] <= current_block_next[p];
      if (clear_port[p]) begin
        previous_block[p] <= '0;
      end else if (block_take[p]) begin
        previous_block[p] <= current_block[p];
      end
      // A first chunk is copied in every cycle it is offered, since it may stay in S1.
      if (beat_valid[p] && narrow && !partial[p]) begin
        collection[p] <= beat_data[64 * p +: 64];
      end
    end
  end

  // Bank slots for the reader: every bank that a staged word or a word of the
  // next S1 beat may claim in the next cycle. A first x2 chunk is counted as
  // complete whenever its beat may end the TLP.
  logic [7:0] slot_claim_next;
  logic [7:0] fresh_claim_next;

  always_comb begin
    slot_claim_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i] && !slot_retire[i] && !slot_drop[i]) begin
        slot_claim_next[slot_bank[i]] = 1'b1;
      end
    end
    for (int k = 0; k < SOURCES; k++) begin
      if (loser[k] && slot_grant[k]) begin
        slot_claim_next[fresh_bank[k]] = 1'b1;
      end
    end
    fresh_claim_next = '0;
    for (int k = 0; k < SOURCES; k++) begin
      logic [2:0] port;
      logic [2:0] word;
      logic       complete;
      port = source_port[k];
      word = point_word_next[port] + 3'(source_offset[k]);
      complete = !narrow || partial_next[k] || beat_last_next[k];
      fresh_bank_next[k] = bank_of(word, source_rotation[k]);
      if (source_used[k] && beat_valid_next[port] && complete) begin
        fresh_claim_next[fresh_bank_next[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_write_next <= '0;
    end else begin
      bank_write_next <= slot_claim_next | fresh_claim_next;
    end
    fresh_bank <= fresh_bank_next;
  end

  // Every word that S1 may hold in the next cycle finds a slot there, even if
  // all of them lose their banks. Each bank that a staged or a new word claims
  // in the next cycle writes one of them, so only the rest need slots. A port
  // whose S1 beat of the next cycle holds a word may take a new TLP start only
  // then, because that beat, the last of the TLP before, must move on for the
  // start to go on behind it.
  logic [7:0] word_next;
  logic [3:0] words_next;
  logic [7:0] banks_next;
  logic [3:0] banks_writing;
  logic       words_fit;

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      word_next[k] = source_used[k] && beat_present_next[source_port[k]] && (!narrow || partial_next[k] || beat_last_next[k]);
    end
    words_next = 4'($countones(word_next));

    banks_next = slot_claim_next;
    for (int k = 0; k < SOURCES; k++) begin
      if (word_next[k]) begin
        banks_next[fresh_bank_next[k]] = 1'b1;
      end
    end
    banks_writing = 4'($countones(banks_next));
    words_fit = slots_after + 5'(words_next) <= 5'(SLOTS) + 5'(banks_writing);

    for (int p = 0; p < MAX_PORTS; p++) begin
      logic own;
      own = 1'b0;
      for (int k = 0; k < SOURCES; k++) begin
        if (word_next[k] && source_port[k] == 3'(p)) begin
          own = 1'b1;
        end
      end
      staging_room[p] = !own || words_fit;
    end
  end

  // Every word before the write point is in a bank request once the port has
  // no staged word and no half word.
  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      staging_empty[p] = !partial[p];
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_valid[i] && slot_port[i] == 3'(p)) begin
          staging_empty[p] = 1'b0;
        end
      end
    end
  end

  // DW offset of the TLP ending in this beat
  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      if (narrow) begin
        entry_new[p] = {point_word[p], partial[p], beat_end[p][0]};
      end else begin
        entry_new[p] = {point_word[p], 2'b00} + {1'b0, beat_end[p]};
      end
      entry_push[p] = beat_advance[p] && beat_last[p] && !clear_port[p];
    end
  end

  // The entry pushed with a beat that opens a block refers to the new block.
  // Ordinals run on in chain order, so the current block is one before the
  // queue head.
  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      if (need_block[p]) begin
        entry_value[p] = {block_number[p], current_block[p], block_ordinal[p], entry_new[p]};
      end else begin
        entry_value[p] = {current_block[p], previous_block[p], block_ordinal[p] - 8'd1, entry_new[p]};
      end
    end
  end

  // one descriptor a cycle, in port turn
  logic [2:0] descriptor_turn;

  always_comb begin
    logic [2:0] port;
    descriptor_valid = 1'b0;
    descriptor_port = '0;
    for (int i = 0; i < MAX_PORTS; i++) begin
      port = descriptor_turn + 3'(i);
      if (!descriptor_valid && entry_count[port] != 3'd0 && !clear_port[port]) begin
        descriptor_valid = 1'b1;
        descriptor_port = port;
      end
    end
    for (int p = 0; p < MAX_PORTS; p++) begin
      descriptor_pop[p] = descriptor_valid && descriptor_port == 3'(p);
    end
    descriptor_sequence = descriptor_base[descriptor_port];
    descriptor_data = head_entry[descriptor_port];
  end

  // entry counts and the port turn
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_count <= '0;
      descriptor_turn <= '0;
    end else begin
      if (descriptor_valid) begin
        descriptor_turn <= descriptor_port + 3'd1;
      end
      for (int p = 0; p < MAX_PORTS; p++) begin
        if (clear_port[p]) begin
          entry_count[p] <= '0;
        end else begin
          entry_count[p] <= entry_count[p] + 3'(entry_push[p]) - 3'(descriptor_pop[p]);
        end
      end
    end
  end

endmodule
