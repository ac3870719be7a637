// Replays stored TLPs of every port that needs it, in parallel. Each port in replay has a
// read context (block, word, words left) that walks its chain through the link RAMs, and
// every cycle we issue the words of all replaying ports into the bank slots that the
// writer leaves free. Words land in two beats of buffering per port (two chunks a slice),
// and whole beats leave towards the egress with flags rebuilt from each TLP's length field.
module rpb_replay_reader
  import rpb_pkg::*;
#(
  parameter int BANK_GROUPS = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // control
  input  logic [1:0]            configuration,
  input  logic                  reinitialize,
  input  logic [7:0]            port_enable,

  // writer progress
  input  logic [7:0][7:0]       write_block,
  input  logic [7:0][2:0]       write_word,
  input  logic [7:0][7:0]       written_block,
  input  logic [7:0][2:0]       written_word,
  input  logic [7:0]            staging_empty,

  // replay commands
  input  logic [7:0]            replay_request,
  input  logic [7:0]            port_quiet,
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
  logic [3:0] port_count;
  logic [1:0] slot_shift;
  logic [1:0] issue_shift;
  logic [3:0] port_slots;
  logic [7:0] port_active;

  assign clear = !reset_n || reinitialize;
  assign port_count = 4'd1 << configuration;
  assign slot_shift = 2'd3 - configuration;
  assign issue_shift = configuration == CONFIG_8X2 ? 2'd0 : 2'd2 - configuration;
  assign port_slots = 4'd1 << slot_shift;

  always_comb begin
    for (int p = 0; p < 8; p++)
      port_active[p] = 4'(p) < port_count;
  end

  // port state
  logic [7:0][1:0] state;
  logic [7:0] again;
  logic [7:0][7:0] block;
  logic [7:0][3:0] word;
  logic [7:0][7:0] ahead;
  logic [7:0] ahead_valid;
  logic [7:0] fetch_busy;
  logic [7:0][11:0] words_left;
  logic [7:0][3:0] outstanding;
  logic [7:0] beat_half;
  logic [7:0][10:0] tlp_left;

  // walk responses
  logic [2:0] walk_port;
  logic [2:0] walk_pointer;
  logic response_valid;
  logic [2:0] response_port;

  // read slots and buffers
  logic [2:0] priority_port;
  logic [7:0][2:0] request_slot;
  logic [7:0] arrive;
  logic [7:0][2:0] arrive_slot;
  logic [3:0] centre_valid;
  logic [3:0][2:0] centre_slot;
  logic [3:0][127:0] centre_data;
  logic [7:0] slot_valid;
  logic [7:0][127:0] slot_data;

  // issue candidates, at most eight words a cycle over all ports
  logic [7:0][2:0] candidate_port;
  logic [7:0][1:0] candidate_index;
  logic [7:0][3:0] candidate_word;
  logic [7:0][2:0] candidate_bank;
  logic [7:0][7:0] candidate_row;
  logic [7:0][2:0] candidate_slot;
  logic [7:0][2:0] candidate_key;
  logic [7:0] wants;
  logic [7:0] issue;
  logic [7:0][3:0] issued;

  always_comb begin
    logic [2:0] first_key;
    logic [1:0] rotation;
    logic [3:0] credit;
    logic [2:0] slot_mask;
    first_key = 3'(priority_port << issue_shift);
    slot_mask = 3'(port_slots - 4'd1);
    for (int c = 0; c < 8; c++) begin
      candidate_port[c] = 3'(c) >> issue_shift;
      candidate_index[c] = 2'(c) & 2'((4'd1 << issue_shift) - 4'd1);
      candidate_word[c] = word[candidate_port[c]] + {2'b0, candidate_index[c]};
      rotation = rotation_of(BANK_GROUPS, configuration, candidate_port[c]);
      candidate_bank[c] = bank_of(BANK_GROUPS, block[candidate_port[c]], candidate_word[c][2:0], rotation);
      candidate_row[c] = row_of(BANK_GROUPS, block[candidate_port[c]], candidate_word[c][2:0]);
      candidate_slot[c] = 3'(candidate_port[c] << slot_shift) | (candidate_word[c][2:0] & slot_mask);
      candidate_key[c] = 3'(c) - first_key;
      credit = port_slots - outstanding[candidate_port[c]];
      wants[c] = port_active[candidate_port[c]] && state[candidate_port[c]] == RUNNING
                 && !candidate_word[c][3]
                 && {10'b0, candidate_index[c]} < words_left[candidate_port[c]]
                 && {2'b0, candidate_index[c]} < credit
                 && !bank_write_next[candidate_bank[c]];
    end

    // an earlier candidate on the same bank shadows a later one, issued or not
    for (int c = 0; c < 8; c++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < 8; other++)
        if (other != c && wants[other] && candidate_key[other] < candidate_key[c]
            && candidate_bank[other] == candidate_bank[c])
          blocked = 1'b1;
      issue[c] = wants[c] && !blocked;
      if (c > 0)
        if (candidate_index[c] != 2'd0 && !issue[c - 1])
          issue[c] = 1'b0;
    end

    for (int p = 0; p < 8; p++) begin
      issued[p] = '0;
      for (int c = 0; c < 8; c++)
        if (issue[c] && candidate_port[c] == 3'(p))
          issued[p] = issued[p] + 4'd1;
    end
  end

  // bank requests and the return path
  always_ff @(posedge clk) begin
    if (clear) begin
      read_request <= '0;
      arrive <= '0;
      centre_valid <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        logic claimed;
        claimed = 1'b0;
        for (int c = 0; c < 8; c++)
          if (issue[c] && candidate_bank[c] == 3'(bank)) begin
            claimed = 1'b1;
            read_row[bank] <= candidate_row[c];
            request_slot[bank] <= candidate_slot[c];
          end
        read_request[bank] <= claimed;
      end
      arrive <= read_request;
      arrive_slot <= request_slot;

      // the west group's words cross the centre column through one register
      centre_valid <= arrive[3:0];
      for (int bank = 0; bank < 4; bank++) begin
        centre_slot[bank] <= arrive_slot[bank];
        if (arrive[bank])
          centre_data[bank] <= read_data[bank];
      end
    end
  end

  // buffer slots
  logic [7:0] slot_fill;
  logic [7:0][127:0] slot_input;
  logic [7:0] slot_free;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_fill[slot] = 1'b0;
      slot_input[slot] = '0;
      for (int bank = 0; bank < 4; bank++)
        if (centre_valid[bank] && centre_slot[bank] == 3'(slot)) begin
          slot_fill[slot] = 1'b1;
          slot_input[slot] = slot_input[slot] | centre_data[bank];
        end
      for (int bank = 4; bank < 8; bank++)
        if (arrive[bank] && arrive_slot[bank] == 3'(slot)) begin
          slot_fill[slot] = 1'b1;
          slot_input[slot] = slot_input[slot] | read_data[bank];
        end
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      slot_valid <= '0;
    else
      slot_valid <= (slot_valid & ~slot_free) | slot_fill;
    for (int slot = 0; slot < 8; slot++)
      if (slot_fill[slot])
        slot_data[slot] <= slot_input[slot];
  end

  // beats out of the buffer
  logic [7:0][7:0] beat_mask;
  logic [7:0] emit;
  logic [7:0][63:0] chunk;
  logic [7:0][10:0] remaining;
  logic [7:0] tlp_end;
  logic [7:0][3:0] valid_slices;
  logic [7:0][3:0] freed;
  logic [11:0] beat_dw;

  assign beat_dw = 12'd2 << slot_shift;

  always_comb begin
    logic [3:0] half_slots;
    logic [2:0] slot;
    logic [2:0] port;
    logic [2:0] lane;
    logic part;
    logic [10:0] length;
    half_slots = port_slots >> 1;

    for (int p = 0; p < 8; p++) begin
      if (slot_shift == 2'd0)
        beat_mask[p] = 8'd1 << p;
      else
        beat_mask[p] = 8'(((16'd1 << half_slots) - 16'd1)
                          << ((p << slot_shift) + (beat_half[p] ? 32'(half_slots) : 32'd0)));
      emit[p] = port_active[p] && state[p] == RUNNING && (slot_valid & beat_mask[p]) == beat_mask[p];
    end

    for (int i = 0; i < 8; i++) begin
      port = 3'(i) >> slot_shift;
      lane = 3'(i) & 3'(port_slots - 4'd1);
      if (slot_shift == 2'd0) begin
        slot = 3'(i);
        part = beat_half[port];
      end else begin
        slot = 3'(port << slot_shift) + (beat_half[port] ? 3'(half_slots) : 3'd0) + (lane >> 1);
        part = lane[0];
      end
      chunk[i] = part ? slot_data[slot][127:64] : slot_data[slot][63:0];
    end

    for (int p = 0; p < 8; p++) begin
      slot = 3'(p << slot_shift);
      length = chunk[slot][10:0];
      if (length < 11'd2)
        length = 11'd2;
      else if (length > 11'(MAX_TLP_DW))
        length = 11'(MAX_TLP_DW);
      remaining[p] = tlp_left[p] == 11'd0 ? length : tlp_left[p];
      tlp_end[p] = {1'b0, remaining[p]} <= beat_dw;
      valid_slices[p] = tlp_end[p] ? 4'((remaining[p] + 11'd1) >> 1) : port_slots;

      // an x2 port frees its word after the second chunk, or after the first when
      // the TLP ends there and the second is padding
      freed[p] = '0;
      if (emit[p]) begin
        if (slot_shift != 2'd0)
          freed[p] = half_slots;
        else if (beat_half[p] || tlp_end[p])
          freed[p] = 4'd1;
      end
    end

    slot_free = '0;
    for (int p = 0; p < 8; p++)
      if (freed[p] != 4'd0)
        slot_free = slot_free | beat_mask[p];
  end

  logic [7:0] slice_valid;
  logic [7:0] slice_first;
  logic [7:0] slice_last;
  logic [7:0] slice_load;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] port;
      logic [3:0] lane;
      port = 3'(i) >> slot_shift;
      lane = 4'(i) & (port_slots - 4'd1);
      slice_load[i] = emit[port];
      slice_valid[i] = emit[port] && lane < valid_slices[port];
      slice_first[i] = emit[port] && lane == 4'd0 && tlp_left[port] == 11'd0;
      slice_last[i] = emit[port] && tlp_end[port] && lane == valid_slices[port] - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pool_valid <= '0;
      pool_first <= '0;
      pool_last <= '0;
    end else begin
      pool_valid <= slice_valid;
      pool_first <= slice_first;
      pool_last <= slice_last;
    end
    for (int i = 0; i < 8; i++)
      if (slice_load[i])
        pool_data[64 * i +: 64] <= chunk[i];
  end

  // walk requests, one port at a time
  logic [7:0] fetch_wanted;
  logic [3:0] fetch_choice;

  always_comb begin
    for (int p = 0; p < 8; p++)
      fetch_wanted[p] = state[p] == RUNNING && !ahead_valid[p] && !fetch_busy[p]
                        && words_left[p] > 12'(4'd8 - word[p]);
    fetch_choice = 4'd0;
    for (int step = 7; step >= 0; step--)
      if (fetch_wanted[walk_pointer + 3'(step)])
        fetch_choice = {1'b1, walk_pointer + 3'(step)};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_request <= 1'b0;
      walk_pointer <= '0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= walk_request && walk_grant;
      response_port <= walk_port;
      if (!walk_request || walk_grant) begin
        walk_request <= fetch_choice[3];
        walk_port <= fetch_choice[2:0];
        walk_block <= block[fetch_choice[2:0]];
        if (fetch_choice[3])
          walk_pointer <= fetch_choice[2:0] + 3'd1;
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

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic start;
      logic done;
      logic more;
      logic response;
      logic [3:0] next_word;
      logic [1:0] next_state;

      response = response_valid && response_port == 3'(p);
      start = state[p] == PENDING && port_enable[p] && port_quiet[p] && staging_empty[p]
              && chain_ready[p] && written_block[p] == write_block[p]
              && written_word[p] == write_word[p];
      done = state[p] == RUNNING && words_left[p] == 12'd0 && outstanding[p] == 4'd0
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

      if (clear) begin
        state[p] <= IDLE;
        again[p] <= 1'b0;
        replay_busy[p] <= 1'b0;
        replaying[p] <= 1'b0;
        pool_sending[p] <= 1'b0;
        fetch_busy[p] <= 1'b0;
        ahead_valid[p] <= 1'b0;
        outstanding[p] <= '0;
        tlp_left[p] <= '0;
      end else begin
        state[p] <= next_state;
        replay_busy[p] <= next_state != IDLE;
        replaying[p] <= next_state == RUNNING;
        pool_sending[p] <= next_state == RUNNING;
        if (state[p] == RUNNING)
          again[p] <= more && !done;
        else
          again[p] <= 1'b0;

        outstanding[p] <= outstanding[p] + issued[p] - freed[p];

        if (start) begin
          block[p] <= start_block[p];
          word[p] <= start_word[p];
          words_left[p] <= stored_words[p];
          ahead_valid[p] <= 1'b0;
          fetch_busy[p] <= 1'b0;
          tlp_left[p] <= '0;
          case (slot_shift)
            2'd3: beat_half[p] <= start_word[p][2];
            2'd2: beat_half[p] <= start_word[p][1];
            2'd1: beat_half[p] <= start_word[p][0];
            default: beat_half[p] <= 1'b0;
          endcase
        end else begin
          // step through the chain, taking the next block as soon as it is known
          next_word = word[p] + issued[p];
          words_left[p] <= words_left[p] - {8'b0, issued[p]};
          if (next_word == 4'd8 && (ahead_valid[p] || response)) begin
            block[p] <= response ? walk_next : ahead[p];
            word[p] <= '0;
            ahead_valid[p] <= 1'b0;
          end else begin
            word[p] <= next_word;
            if (response) begin
              ahead[p] <= walk_next;
              ahead_valid[p] <= 1'b1;
            end
          end
          if (response)
            fetch_busy[p] <= 1'b0;
          else if ((!walk_request || walk_grant) && fetch_choice[3] && fetch_choice[2:0] == 3'(p))
            fetch_busy[p] <= 1'b1;

          if (emit[p]) begin
            tlp_left[p] <= tlp_end[p] ? 11'd0 : remaining[p] - beat_dw[10:0];
            if (slot_shift != 2'd0 || beat_half[p] || tlp_end[p])
              beat_half[p] <= slot_shift == 2'd0 ? 1'b0 : !beat_half[p];
            else
              beat_half[p] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
