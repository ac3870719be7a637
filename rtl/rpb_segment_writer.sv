// Write side of the segment pool. Beats leaving S1 become 128-bit words,
// queued per word lane (or per port in 8x2), and each cycle every bank goes to
// the oldest waiting word, then the lower port, one cycle before its write so
// the replay reader can stay off it. Words and descriptors name their block by
// the port's block count, and a small table per port, filled from the link
// side's queue, gives the block number once it has arrived.
module rpb_segment_writer
  import rpb_pkg::*;
#(
  parameter int BANK_GROUPS = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  clear,
  input  logic [1:0]            configuration_in,

  // beats leaving S1
  input  logic [7:0]            beat_advance,
  input  logic [511:0]          beat_data,
  input  logic [7:0]            beat_last,
  input  logic [7:0][3:0]       beat_end,
  output logic [7:0]            writer_ready,

  // flush applied by the link side
  input  logic [7:0]            flush_done,

  // blocks in chain order
  input  logic [7:0]            block_valid,
  input  logic [7:0][7:0]       block_number,
  input  logic [7:0][7:0]       block_ordinal,
  output logic [7:0]            block_take,

  // write points
  output logic [7:0][7:0]       write_block,
  output logic [7:0][2:0]       write_word,
  output logic [7:0][7:0]       written_block,
  output logic [7:0][2:0]       written_word,
  output logic [7:0]            staging_empty,

  // bank requests
  output logic [7:0]            bank_write_next,
  output logic [7:0]            write_valid,
  output logic [7:0][7:0]       write_row,
  output logic [7:0][127:0]     write_data,

  // descriptors
  output logic                  descriptor_valid,
  output logic [2:0]            descriptor_port,
  output logic [11:0]           descriptor_sequence,
  output logic [28:0]           descriptor_data,
  output logic [7:0]            descriptor_pop
);

  // A local copy keeps the fan-out of the configuration inside this module.
  // It changes only while the partition is re-initialized, with ready low.
  logic [1:0] configuration;

  always_ff @(posedge clk) begin
    configuration <= configuration_in;
  end

  localparam int SOURCES = 8;
  localparam int LANE_DEPTH = 4;
  localparam int PORT_DEPTH = 2;

  // geometry of the configuration
  logic [2:0] words_per_beat;
  logic       half_words;

  always_comb begin
    half_words = configuration == CONFIG_8X2;
    case (configuration)
      CONFIG_1X16: words_per_beat = 3'd4;
      CONFIG_2X8: words_per_beat = 3'd2;
      default: words_per_beat = 3'd1;
    endcase
  end

  function automatic logic [2:0] port_of_source(input int source, input logic [1:0] config_value);
    case (config_value)
      CONFIG_1X16: return 3'd0;
      CONFIG_2X8: return 3'(source >> 1);
      default: return 3'(source);
    endcase
  endfunction

  function automatic logic source_used(input int source, input logic [1:0] config_value);
    return source < 4 || config_value == CONFIG_8X2;
  endfunction

  logic [7:0] clear_port;

  assign clear_port = {8{clear}} | flush_done;

  // write point of each port
  logic [7:0][2:0] point_word;
  logic [7:0]      block_open;
  logic [7:0]      partial;
  logic [7:0][4:0] serial;

  // block table: blocks started and filled, counted modulo 8
  logic [7:0][2:0]      started;
  logic [7:0][2:0]      filled;
  logic [7:0][3:0][7:0] table_block;
  logic [7:0][3:0][7:0] table_previous;
  logic [7:0][7:0]      last_filled;
  logic [7:0][7:0]      last_ordinal;

  function automatic logic known(input logic [2:0] index, input logic [2:0] filled_count);
    logic [2:0] distance;
    distance = filled_count - index;
    return distance != 3'd0 && distance <= 3'd4;
  endfunction

  logic [7:0]      need_block;
  logic [7:0][2:0] beat_index;
  logic [7:0]      finish_word;
  logic [7:0]      new_word;
  logic [7:0][3:0] point_advance;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      need_block[p] = !block_open[p];
      beat_index[p] = need_block[p] ? started[p] : started[p] - 3'd1;

      finish_word[p] = half_words && partial[p];
      new_word[p] = half_words && !partial[p];
      if (!half_words) begin
        point_advance[p] = {1'b0, words_per_beat};
      end else if (partial[p] || beat_last[p]) begin
        point_advance[p] = 4'd1;
      end else begin
        point_advance[p] = 4'd0;
      end

      // A block that has not arrived is the head of the link side's queue.
      if (known(beat_index[p], filled[p])) begin
        write_block[p] = table_block[p][beat_index[p][1:0]];
      end else if (block_valid[p]) begin
        write_block[p] = block_number[p];
      end else begin
        write_block[p] = '0;
      end
      write_word[p] = point_word[p];
    end
  end

  // staging queues
  logic [7:0]            granted;
  logic [7:0]            source_push;
  logic [7:0]            source_complete;
  logic [7:0]            source_finish;
  logic [7:0]            source_clear;
  logic [7:0][63:0]      source_lower;
  logic [7:0][63:0]      source_upper;
  logic [7:0][2:0]       source_word;
  logic [7:0][4:0]       source_serial;
  logic [7:0][2:0]       source_port;
  logic [7:0][2:0]       source_count;
  logic [7:0][2:0]       source_complete_count;
  logic [7:0][127:0]     source_head;
  logic [7:0][1:0][2:0]  source_index;
  logic [7:0][1:0][2:0]  source_entry_word;
  logic [7:0][1:0][4:0]  source_entry_serial;
  logic [7:0][1:0][2:0]  source_entry_age;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      source_port[j] = port_of_source(j, configuration);
    end
  end

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      source_clear[j] = clear_port[source_port[j]];
    end
  end

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      logic [2:0] port;
      logic [2:0] offset;
      port = source_port[j];
      offset = 3'(j) & (words_per_beat - 3'd1);
      if (half_words) begin
        source_lower[j] = beat_data[64 * j +: 64];
        source_upper[j] = beat_data[64 * j +: 64];
        source_push[j] = beat_advance[j] && new_word[j];
        source_complete[j] = beat_last[j];
        source_finish[j] = beat_advance[j] && finish_word[j];
        source_word[j] = point_word[j];
        source_serial[j] = serial[j];
      end else begin
        source_lower[j] = beat_data[128 * (j % 4) +: 64];
        source_upper[j] = beat_data[128 * (j % 4) + 64 +: 64];
        source_push[j] = source_used(j, configuration) && beat_advance[port];
        source_complete[j] = 1'b1;
        source_finish[j] = 1'b0;
        source_word[j] = point_word[port] + offset;
        source_serial[j] = serial[port] + 5'(offset);
      end
    end
  end

  for (genvar j = 0; j < SOURCES; j++) begin : g_source
    rpb_staging_queue #(
      .DEPTH (j < 4 ? LANE_DEPTH : PORT_DEPTH)
    ) u_queue (
      .clk            (clk),
      .reset_n        (reset_n),
      .clear          (source_clear[j]),
      .pop            (granted[j]),
      .push           (source_push[j]),
      .push_complete  (source_complete[j]),
      .finish         (source_finish[j]),
      .lower_data     (source_lower[j]),
      .upper_data     (source_upper[j]),
      .push_index     (beat_index[source_port[j]]),
      .push_word      (source_word[j]),
      .push_serial    (source_serial[j]),
      .count          (source_count[j]),
      .complete_count (source_complete_count[j]),
      .head_data      (source_head[j]),
      .entry_index    (source_index[j]),
      .entry_word     (source_entry_word[j]),
      .entry_serial   (source_entry_serial[j]),
      .entry_age      (source_entry_age[j])
    );
  end

  // Blocks still needed reach back from the newest started one to the oldest
  // waiting word or queued descriptor. Four table entries bound that span.
  logic [7:0][2:0] oldest_word_index;
  logic [7:0]      word_waiting;
  logic [7:0][2:0] descriptor_head_index;
  logic [7:0][2:0] descriptor_count;
  logic [7:0]      descriptor_waiting;
  logic [7:0][2:0] span;
  logic [7:0]      fill;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      logic [2:0] word_span;
      logic [2:0] descriptor_span;
      logic [2:0] ahead;
      word_span = word_waiting[p] ? started[p] - oldest_word_index[p] : 3'd0;
      descriptor_span = descriptor_waiting[p] ? started[p] - descriptor_head_index[p] : 3'd0;
      span[p] = block_open[p] ? 3'd1 : 3'd0;
      if (word_span > span[p]) begin
        span[p] = word_span;
      end
      if (descriptor_span > span[p]) begin
        span[p] = descriptor_span;
      end
      ahead = filled[p] - started[p];
      if (ahead[2]) begin
        ahead = 3'd0;
      end
      fill[p] = block_valid[p] && !clear_port[p] && 4'(ahead) + 4'(span[p]) <= 4'd3;
      block_take[p] = fill[p];
    end
  end

  // room for one more word in every source of the port
  logic [7:0] source_room;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      source_room[j] = source_count[j] - 3'(granted[j]) < ((j < 4) ? 3'(LANE_DEPTH) : 3'(PORT_DEPTH));
    end
    for (int p = 0; p < MAX_PORTS; p++) begin
      logic room;
      room = 1'b1;
      for (int j = 0; j < SOURCES; j++) begin
        if (source_used(j, configuration) && source_port[j] == 3'(p) && !source_room[j]) begin
          room = 1'b0;
        end
      end
      writer_ready[p] = (room || finish_word[p]) && (!need_block[p] || span[p] <= 3'd3)
                     && !(beat_last[p] && descriptor_count[p] == 3'd4);
    end
  end

  // port write points
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_word <= '0;
      block_open <= '0;
      partial <= '0;
      serial <= '0;
      started <= '0;
      filled <= '0;
      last_filled <= '0;
      last_ordinal <= '0;
    end else begin
      for (int p = 0; p < MAX_PORTS; p++) begin
        if (clear_port[p]) begin
          point_word[p] <= '0;
          block_open[p] <= 1'b0;
          partial[p] <= 1'b0;
          serial[p] <= '0;
          started[p] <= '0;
          filled[p] <= '0;
          last_filled[p] <= '0;
          last_ordinal[p] <= '0;
        end else begin
          if (beat_advance[p]) begin
            logic [3:0] next_word;
            next_word = {1'b0, point_word[p]} + point_advance[p];
            point_word[p] <= next_word[2:0];
            block_open[p] <= !next_word[3];
            if (need_block[p]) begin
              started[p] <= started[p] + 3'd1;
            end
            if (half_words) begin
              partial[p] <= !partial[p] && !beat_last[p];
              if (!partial[p]) begin
                serial[p] <= serial[p] + 5'd1;
              end
            end else begin
              serial[p] <= serial[p] + 5'(words_per_beat);
            end
          end
          if (fill[p]) begin
            filled[p] <= filled[p] + 3'd1;
            last_filled[p] <= block_number[p];
            last_ordinal[p] <= block_ordinal[p];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      if (fill[p]) begin
        table_block[p][filled[p][1:0]] <= block_number[p];
        table_previous[p][filled[p][1:0]] <= last_filled[p];
      end
    end
  end

  // candidate word of each source: entry 1 while entry 0 is already granted
  logic [7:0]      waiting;
  logic [7:0]      candidate;
  logic [7:0][2:0] candidate_index;
  logic [7:0][7:0] candidate_block;
  logic [7:0][2:0] candidate_word;
  logic [7:0][4:0] candidate_serial;
  logic [7:0][2:0] candidate_age;
  logic [7:0][2:0] candidate_bank;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      candidate_index[j] = source_index[j][granted[j]];
      candidate_word[j] = source_entry_word[j][granted[j]];
      candidate_serial[j] = source_entry_serial[j][granted[j]];
      candidate_age[j] = source_entry_age[j][granted[j]];
      waiting[j] = source_used(j, configuration)
                && source_complete_count[j] > 3'(granted[j])
                && !source_clear[j];
    end
  end

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      logic [1:0] rotation;
      logic [2:0] port;
      port = source_port[j];
      rotation = rotation_of(BANK_GROUPS, configuration, port);
      // A block arriving in this cycle is used at once.
      if (known(candidate_index[j], filled[port])) begin
        candidate_block[j] = table_block[port][candidate_index[j][1:0]];
        candidate[j] = waiting[j];
      end else begin
        candidate_block[j] = block_number[port];
        candidate[j] = waiting[j] && fill[port] && candidate_index[j] == filled[port];
      end
      candidate_bank[j] = bank_of(BANK_GROUPS, candidate_block[j], candidate_word[j], rotation);
    end
  end

  // bank decision: older word first, then the lower source
  logic [7:0]      win;
  logic [7:0]      bank_next;
  logic [7:0][7:0] bank_source_next;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      win[j] = candidate[j];
      for (int k = 0; k < SOURCES; k++) begin
        logic first_wins;
        first_wins = (j < k) ? candidate_age[j] >= candidate_age[k]
                             : candidate_age[j] > candidate_age[k];
        if (k != j && candidate[k] && candidate_bank[k] == candidate_bank[j] && !first_wins) begin
          win[j] = 1'b0;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_next[b] = 1'b0;
      bank_source_next[b] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (win[j] && candidate_bank[j] == 3'(b)) begin
          bank_next[b] = 1'b1;
          bank_source_next[b][j] = 1'b1;
        end
      end
    end
  end

  logic [7:0][7:0] bank_source;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted <= '0;
      bank_write_next <= '0;
      bank_source <= '0;
    end else begin
      granted <= win;
      bank_write_next <= bank_next;
      bank_source <= bank_source_next;
    end
  end

  // write requests, one cycle after the grant, from the heads of the queues
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic cleared;
        cleared = 1'b0;
        for (int j = 0; j < SOURCES; j++) begin
          cleared = cleared || (bank_source[b][j] && source_clear[j]);
        end
        write_valid[b] <= bank_write_next[b] && !cleared;
      end
    end
  end

  // The row is looked up from the granted word, now at the head of its queue,
  // to keep the table off the decision path. Its block stays in the table
  // until the word has left.
  logic [7:0][7:0] head_row;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      logic [2:0] port;
      port = source_port[j];
      head_row[j] = row_of(BANK_GROUPS, table_block[port][source_index[j][0][1:0]], source_entry_word[j][0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [127:0] data;
      logic [7:0]   row;
      data = '0;
      row = '0;
      for (int j = 0; j < SOURCES; j++) begin
        data = data | ({128{bank_source[b][j]}} & source_head[j]);
        row = row | ({8{bank_source[b][j]}} & head_row[j]);
      end
      if (bank_write_next[b]) begin
        write_row[b] <= row;
        write_data[b] <= data;
      end
    end
  end

  // written point: the oldest word still waiting, or the write point
  logic [7:0][7:0] written_block_next;
  logic [7:0][2:0] written_word_next;
  logic [7:0][2:0] oldest_source;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      logic [4:0] oldest;
      word_waiting[p] = 1'b0;
      oldest = '0;
      oldest_source[p] = '0;
      oldest_word_index[p] = beat_index[p];
      staging_empty[p] = 1'b1;
      for (int j = 0; j < SOURCES; j++) begin
        logic [4:0] distance;
        distance = serial[p] - candidate_serial[j];
        if (source_used(j, configuration) && source_port[j] == 3'(p)) begin
          if (source_count[j] != 3'd0) begin
            staging_empty[p] = 1'b0;
          end
          if (waiting[j] && (!word_waiting[p] || distance > oldest)) begin
            word_waiting[p] = 1'b1;
            oldest = distance;
            oldest_source[p] = 3'(j);
            oldest_word_index[p] = candidate_index[j];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      if (word_waiting[p] && (block_valid[p] || known(oldest_word_index[p], filled[p]))) begin
        written_block_next[p] = candidate_block[oldest_source[p]];
        written_word_next[p] = candidate_word[oldest_source[p]];
      end else if (word_waiting[p]) begin
        written_block_next[p] = '0;
        written_word_next[p] = candidate_word[oldest_source[p]];
      end else begin
        written_block_next[p] = write_block[p];
        written_word_next[p] = point_word[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_block <= '0;
      written_word <= '0;
    end else begin
      written_block <= written_block_next;
      written_word <= written_word_next;
    end
  end

  // descriptor of the TLP ending in this beat, by block count and DW offset
  logic [7:0]      descriptor_push;
  logic [7:0][7:0] descriptor_new;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      logic [4:0] offset;
      if (half_words) begin
        offset = {point_word[p], partial[p], beat_end[p][0]};
      end else begin
        offset = {point_word[p], 2'b00} + {1'b0, beat_end[p]};
      end
      descriptor_push[p] = beat_advance[p] && beat_last[p] && !clear_port[p];
      descriptor_new[p] = {beat_index[p], offset};
    end
  end

  // Descriptor queue, four a port. A descriptor names its last block by the
  // block count, and is sent once that block is known, in port turn.
  logic [7:0][3:0][7:0] descriptor_entry;
  logic [7:0][11:0]     descriptor_next_sequence;
  logic [2:0]           descriptor_turn;
  logic [7:0]           descriptor_ready;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      descriptor_waiting[p] = descriptor_count[p] != 3'd0;
      descriptor_head_index[p] = descriptor_entry[p][0][7:5];
    end
  end

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      descriptor_ready[p] = descriptor_waiting[p] && !clear_port[p]
                         && known(descriptor_head_index[p], filled[p]);
    end
  end

  logic       pick_valid;
  logic [2:0] pick_port;

  always_comb begin
    pick_valid = 1'b0;
    pick_port = '0;
    for (int i = 0; i < MAX_PORTS; i++) begin
      logic [2:0] port;
      port = descriptor_turn + 3'(i);
      if (!pick_valid && descriptor_ready[port]) begin
        pick_valid = 1'b1;
        pick_port = port;
      end
    end
    for (int p = 0; p < MAX_PORTS; p++) begin
      descriptor_pop[p] = pick_valid && pick_port == 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_count <= '0;
      descriptor_next_sequence <= '0;
      descriptor_turn <= '0;
    end else begin
      if (pick_valid) begin
        descriptor_turn <= pick_port + 3'd1;
      end
      for (int p = 0; p < MAX_PORTS; p++) begin
        if (clear_port[p]) begin
          descriptor_count[p] <= '0;
          descriptor_next_sequence[p] <= '0;
        end else begin
          descriptor_count[p] <= descriptor_count[p] + 3'(descriptor_push[p]) - 3'(descriptor_pop[p]);
          if (descriptor_pop[p]) begin
            descriptor_next_sequence[p] <= descriptor_next_sequence[p] + 12'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      logic [2:0] kept;
      kept = descriptor_count[p] - 3'(descriptor_pop[p]);
      for (int e = 0; e < 4; e++) begin
        if (descriptor_push[p] && kept == 3'(e)) begin
          descriptor_entry[p][e] <= descriptor_new[p];
        end else if (descriptor_pop[p] && e < 3) begin
          descriptor_entry[p][e] <= descriptor_entry[p][e + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= pick_valid;
    end
  end

  // Ordinals of a port's blocks are consecutive in chain order, so the
  // ordinal follows from the newest block's and the distance to it.
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      logic [2:0] index;
      logic [2:0] behind;
      index = descriptor_head_index[pick_port];
      behind = filled[pick_port] - index - 3'd1;
      descriptor_port <= pick_port;
      descriptor_sequence <= descriptor_next_sequence[pick_port];
      descriptor_data <= {table_block[pick_port][index[1:0]], table_previous[pick_port][index[1:0]],
                          last_ordinal[pick_port] - 8'(behind), descriptor_entry[pick_port][0][4:0]};
    end
  end

endmodule
