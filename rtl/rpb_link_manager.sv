// Owns the two link RAMs, the free list through them, and every port's chain of
// blocks. Free blocks are popped one a cycle into a short prefetch queue, handed to
// ports in runs of two against reservations made at TLP starts, and joined to the
// port's chain by one append write; ACKs splice the acknowledged part of a chain back
// onto the free list tail in one write. Each start reserves what its TLP needs, in whole
// runs, and we also keep each port's replay start point and stored word count here.
// A port's next run is delivered while its last queued block still waits, so a port
// at line rate never waits for a block. A flush after link_reset frees the port's whole
// chain when it took no TLP after the link_reset, and otherwise acts as a purge up to
// the last TLP before it, whose descriptor we keep as it passes.
module rpb_link_manager
  import rpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // control
  input  logic [1:0]            configuration,
  input  logic                  reinitialize,
  output logic                  initializing,
  output logic [8:0]            free_blocks,

  // admission
  output logic signed [9:0]     start_budget,
  input  logic [8:0]            pipeline_runs,
  input  logic [8:0]            request_runs,
  input  logic [7:0]            start_request,
  input  logic [7:0]            start_assured,
  input  logic [7:0][8:0]       start_words,
  output logic [7:0]            start_grant,

  // blocks for the writer
  output logic [7:0]            block_valid,
  output logic [7:0][7:0]       block_number,
  output logic [7:0][7:0]       block_ordinal,
  input  logic [7:0]            block_take,

  // purges
  input  logic                  purge_valid,
  input  logic [2:0]            purge_port,
  // the descriptor carries all that a splice needs, and its DW offset is only used to the word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           purge_sequence,
  input  logic [28:0]           purge_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  purge_flush,
  output logic [7:0]            flush_done,

  // descriptors in the partition's output flops, and the TLPs that a flush discards
  input  logic                  descriptor_valid,
  input  logic [2:0]            descriptor_port,
  // the DW offset is used only to the word, as in a purge
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [28:0]           descriptor_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]            descriptor_old,
  input  logic [7:0]            discard_ready,
  input  logic [7:0]            numbering_fresh,
  input  logic [7:0]            link_reset,
  input  logic [7:0]            staging_empty,

  // replay reader
  input  logic [7:0]            replaying,
  output logic [7:0]            chain_ready,
  output logic [7:0][11:0]      stored_words,
  output logic [7:0][7:0]       start_block,
  output logic [7:0][3:0]       start_word,
  input  logic                  walk_request,
  input  logic [7:0]            walk_block,
  output logic                  walk_grant,
  output logic [7:0]            walk_next,

  // memory test
  input  logic                  bist_active,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic                  bist_value,
  input  logic                  bist_check,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail
);

  localparam int PREFETCH_DEPTH = 16;
  localparam int PREFETCH_BITS = $clog2(PREFETCH_DEPTH);

  // round robin pick: lowest index at or after start
  function automatic logic [3:0] pick_from(input logic [7:0] mask, input logic [2:0] start);
    logic [3:0] choice;
    logic [2:0] index;
    choice = '0;
    for (int step = 7; step >= 0; step--) begin
      index = start + 3'(step);
      if (mask[index])
        choice = {1'b1, index};
    end
    return choice;
  endfunction

  logic clear;
  logic [1:0] mode;
  logic [7:0] port_active;
  logic [3:0] port_count;

  assign clear = !reset_n || reinitialize;

  // A local copy keeps the configuration's fan-out inside this module. It changes only
  // while the partition is re-initialized, long before the sweep ends.
  always_ff @(posedge clk) begin
    mode <= configuration;
  end

  assign port_count = 4'd1 << mode;

  always_comb begin
    for (int p = 0; p < 8; p++)
      port_active[p] = 4'(p) < port_count;
  end

  // initialization sweep
  logic sweeping;
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (clear) begin
      sweeping <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255)
        sweeping <= 1'b0;
    end
  end

  assign initializing = sweeping;

  // The sweep's last cycle hands port p blocks 2p and 2p + 1 straight from the fresh
  // list, so every port has its first run when ready rises.
  logic sweep_last;

  assign sweep_last = sweeping && sweep_index == 8'd255 && !clear;

  // port state
  logic [7:0][3:0] fill;
  logic [7:0][7:0] owed_runs;
  logic [7:0][8:0] held_blocks;
  logic [7:0][7:0] next_ordinal;
  logic [7:0][6:0] next_run;
  logic [7:0][7:0] release_head;
  logic [7:0][7:0] release_ordinal;
  logic [7:0][7:0] chain_tail;
  logic [7:0] chain_empty;
  logic [7:0][10:0] end_position;
  logic [7:0][7:0] queue_head;
  logic [7:0][7:0] queue_oldest;
  logic [7:0][1:0] queue_count;

  // The replay start point doubles as the pending splice: a purge moves it to the block
  // holding the TLP's end (start_block, start_ordinal), and the splice later frees the
  // blocks before it.
  logic [7:0] splice_pending;
  logic [7:0] flush_pending;
  logic [7:0][7:0] start_ordinal;
  logic [7:0][7:0] splice_before;

  // free list
  logic [7:0] list_head;
  logic list_head_valid;
  logic list_head_pending;
  logic list_head_follows;
  logic [7:0] list_tail;
  logic [8:0] list_count;
  logic [PREFETCH_DEPTH-1:0][7:0] prefetch_block;
  logic [PREFETCH_DEPTH-1:0] prefetch_follows;
  logic [PREFETCH_BITS:0] prefetch_count;
  logic [2:0] last_run_port;
  logic last_run_valid;

  // Pool reservation, in blocks: free blocks less the runs owed to ports.
  logic [8:0] unpromised;
  logic [8:0] available;
  logic [8:0] freed;

  // Append writes waiting for the link RAMs. The run is still the port's queue head and
  // chain tail, since no other run reaches the port before both writes are done.
  logic [1:0] append_valid;
  logic [7:0] append_tail;
  logic [2:0] append_port;

  // link RAMs
  logic [1:0] link_enable;
  logic [1:0] link_write;
  logic [1:0][7:0] link_address;
  logic [7:0] write_address;
  logic [7:0] write_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0] link_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Admission. A port keeps a whole run reserved beyond its granted TLPs, held as
  // fill = 31 - spare words, so a TLP of w words needs (w + fill) / 16 more runs and
  // leaves (w + fill) mod 16 as fill.
  logic [7:0] request;
  logic [7:0][5:0] need_runs;
  logic [7:0][3:0] fill_after;

  always_comb begin
    request = start_request & port_active & {8{!sweeping}};
    for (int p = 0; p < 8; p++) begin
      logic [4:0] low;
      low = {1'b0, start_words[p][3:0]} + {1'b0, fill[p]};
      need_runs[p] = {1'b0, start_words[p][8:4]} + {5'b0, low[4]};
      fill_after[p] = low[3:0];
    end
  end

  // The ingress counts every start at a coarse need, never less than its real one, and
  // lets a start through at once (assured) only when the runs left after every start
  // already known cover it, so an assured request is granted without a check. The
  // others wait in S1 for a grant. The runs granted last cycle are taken off at their
  // real need, which is in flops by now.
  logic [7:0] granted;
  logic [7:0][4:0] held_need;
  logic [7:0] in_flight;
  logic [8:0] room;
  logic signed [9:0] spare;
  logic signed [9:0] spare_next;
  logic [7:0] waiting_request;
  logic [7:0] waiting_before;
  logic [7:0] waiting_fits;
  logic [9:0] waiting_room;

  always_comb begin
    in_flight = '0;
    for (int p = 0; p < 8; p++)
      if (granted[p])
        in_flight = in_flight + {3'b0, held_need[p]};
    room = {1'b0, unpromised[8:1]} - {1'b0, in_flight};
    spare_next = $signed({room[8], room}) - $signed({1'b0, request_runs});
  end

  // The budget for new starts is what was spare after last cycle's requests, less the
  // starts still in the ingress pipeline. While it is not negative, every request fits
  // and is granted. Otherwise the requests that waited last cycle are granted in port
  // order while they fit in the room that the pipeline leaves.
  always_comb begin
    logic [9:0] total;
    start_budget = spare - $signed({1'b0, pipeline_runs});
    waiting_room = {room[8], room} - {1'b0, pipeline_runs};
    total = '0;
    for (int p = 0; p < 8; p++) begin
      if (waiting_before[p])
        total = total + {5'b0, held_need[p]};
      waiting_fits[p] = !waiting_room[9] && total <= waiting_room;
    end
    waiting_request = request & ~start_assured;

    start_grant = request & (start_assured | {8{!start_budget[9]}} | waiting_before & waiting_fits);
  end

  always_ff @(posedge clk) begin
    if (clear || sweeping) begin
      granted <= '0;
      waiting_before <= '0;
    end else begin
      granted <= start_grant;
      waiting_before <= waiting_request & ~start_grant;
    end
    // a TLP needs at most 17 runs
    for (int p = 0; p < 8; p++)
      held_need[p] <= need_runs[p][4:0];
  end

  // pool reservation
  logic [8:0] unpromised_next;

  assign available = unpromised - {in_flight, 1'b0};
  assign unpromised_next = available + freed;

  always_ff @(posedge clk) begin
    if (clear) begin
      unpromised <= 9'd256;
      spare <= '0;
    end else if (sweeping) begin
      unpromised <= 9'd256 - {4'b0, port_count, 1'b0};
      spare <= '0;
    end else begin
      unpromised <= unpromised_next;
      spare <= spare_next;
    end
  end

  // run delivery to a port's queue
  logic [7:0] deliver_wanted;
  logic [3:0] deliver_choice;
  logic [2:0] deliver_pointer;
  logic deliver;
  logic [2:0] deliver_port;
  logic join_write;
  logic inner_write;

  // A port with one block left gets its next run as soon as its granted data reaches into
  // that block. An idle port keeps only one run ahead, as FREE_BLOCKS expects. A pending
  // flush of the whole chain stops the runs only once the port's TLPs before link_reset
  // have all been taken and written, and the flush waits for them.
  logic [7:0] data_ahead;
  logic [7:0] flush_whole;
  logic [7:0] flush_cut;
  logic [7:0] whole_ready;
  logic [7:0] cut_ready;

  // A flush waits for every old descriptor and for the writer's staging, so that no word
  // of an old TLP lands in a freed block. While it waits the port takes no start, so once
  // these hold they hold until the flush has acted, and they can come from flops.
  always_ff @(posedge clk) begin
    if (clear) begin
      whole_ready <= '0;
      cut_ready <= '0;
    end else begin
      whole_ready <= discard_ready & staging_empty & numbering_fresh;
      cut_ready <= discard_ready & staging_empty & ~numbering_fresh;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      flush_whole[p] = flush_pending[p] && whole_ready[p];
      flush_cut[p] = flush_pending[p] && cut_ready[p] && !replaying[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [10:0] past_last;
      past_last = end_position[p] - {next_ordinal[p], 3'b0} + 11'd8;
      data_ahead[p] = !past_last[10] && past_last != 11'd0;
      deliver_wanted[p] = port_active[p] && owed_runs[p] != 8'd0 && !flush_whole[p]
                          && (queue_count[p] == 2'd0 || queue_count[p] == 2'd1 && data_ahead[p]);
    end
    deliver_choice = pick_from(deliver_wanted, deliver_pointer);
    // A run may go out in the cycle that writes the last append of the run
    // before, which always belongs to another port. Eight x2 ports in step ask
    // within a cycle or two of each other and have one block left each (14
    // cycles with 14-DW TLPs), so the prefetch holds a run for each of them,
    // 16 blocks, to serve them back to back instead of one run in three cycles.
    deliver = !sweeping && deliver_choice[3] && prefetch_count >= 2 && append_valid != 2'b11;
    deliver_port = deliver_choice[2:0];
    join_write = !chain_empty[deliver_port]
                 && !(prefetch_follows[0] && last_run_valid && last_run_port == deliver_port);
    inner_write = !prefetch_follows[1];
  end

  // Splice candidate, picked a cycle ahead so that the link RAM pins see only the picked
  // port's own flops. The pick is checked again in the cycle it is used.
  logic [7:0] splice_wanted;
  logic splice_ready;
  logic [2:0] splice_pointer;
  logic [2:0] splice_port;
  logic splice_picked;
  logic splice_flush;
  logic [7:0] splice_count;
  logic [8:0] splice_return;
  logic splice_needs_write;
  logic [2:0] splice_age;
  logic splice_go;

  always_comb begin
    for (int p = 0; p < 8; p++)
      splice_wanted[p] = (splice_pending[p] || flush_whole[p] && !granted[p]) && !replaying[p]
                         && !(append_valid != 2'b00 && append_port == 3'(p));
    splice_ready = splice_picked && splice_wanted[splice_port];
    splice_flush = flush_pending[splice_port];
    splice_count = start_ordinal[splice_port] - release_ordinal[splice_port];
    splice_return = splice_flush ? held_blocks[splice_port] : {1'b0, splice_count};
    splice_needs_write = (splice_flush ? !chain_empty[splice_port]
                                       : start_ordinal[splice_port] != release_ordinal[splice_port])
                         && list_count != 9'd0;
  end

  // link RAM schedule: sweep, appends, old splices, reads, other splices
  logic pop_wanted;
  logic pop;
  logic write_append;
  logic write_splice;
  logic walk_read;
  logic [7:0] head_now;

  assign head_now = list_head_pending ? link_read[0][7:0] : list_head;

  always_comb begin
    pop_wanted = !sweeping && list_head_valid && list_count != 9'd0
                 && prefetch_count < (PREFETCH_BITS + 1)'(PREFETCH_DEPTH);
    write_append = !sweeping && append_valid != 2'b00;
    write_splice = !sweeping && !write_append && splice_ready && splice_needs_write
                   && (splice_age == 3'd7 || !(pop_wanted || walk_request));
    splice_go = !sweeping && splice_ready && (!splice_needs_write || write_splice);
    pop = pop_wanted && !write_append && !write_splice;
    walk_read = walk_request && !sweeping && !write_append && !write_splice;

    write_address = sweep_index;
    write_next = sweep_index + 8'd1;
    if (write_append) begin
      write_address = append_valid[0] ? append_tail : queue_head[append_port];
      write_next = append_valid[0] ? queue_head[append_port] : chain_tail[append_port];
    end else if (write_splice) begin
      write_address = list_tail;
      write_next = release_head[splice_port];
    end

    link_enable[0] = sweeping || write_append || write_splice || pop;
    link_enable[1] = sweeping || write_append || write_splice || walk_read;
    link_write = {2{sweeping || write_append || write_splice}};
    link_address[0] = link_write[0] ? write_address : head_now;
    link_address[1] = link_write[1] ? write_address : walk_block;
  end

  assign walk_grant = walk_read;
  assign walk_next = link_read[1][7:0];

  for (genvar copy = 0; copy < 2; copy++) begin : g_link
    rpb_sram_link u_link (
      .clk          (clk),
      .enable       (link_enable[copy]),
      .write        (link_write[copy]),
      .address      (link_address[copy]),
      .write_data   ({24'b0, write_next}),
      .read_data    (link_read[copy]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_value   (bist_value),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[copy])
    );
  end

  // free list and prefetch queue
  always_ff @(posedge clk) begin
    if (clear) begin
      list_head <= '0;
      list_head_valid <= 1'b1;
      list_head_pending <= 1'b0;
      list_head_follows <= 1'b0;
      list_tail <= 8'd255;
      list_count <= 9'd256;
      prefetch_count <= '0;
      prefetch_follows <= '0;
      splice_age <= '0;
    end else begin
      logic [PREFETCH_BITS:0] remaining;
      logic [8:0] count;

      // a new head read last cycle is on the RAM output for one cycle only
      if (list_head_pending)
        list_head <= link_read[0][7:0];
      list_head_pending <= 1'b0;

      remaining = deliver ? prefetch_count - (PREFETCH_BITS + 1)'(2) : prefetch_count;
      if (deliver)
        for (int e = 0; e < PREFETCH_DEPTH - 2; e++) begin
          prefetch_block[e] <= prefetch_block[e + 2];
          prefetch_follows[e] <= prefetch_follows[e + 2];
        end

      count = list_count;
      if (pop) begin
        prefetch_block[remaining[PREFETCH_BITS-1:0]] <= head_now;
        prefetch_follows[remaining[PREFETCH_BITS-1:0]] <= list_head_pending || list_head_follows;
        remaining = remaining + (PREFETCH_BITS + 1)'(1);
        count = count - 9'd1;
        list_head_follows <= 1'b1;
        if (list_count == 9'd1)
          list_head_valid <= 1'b0;
        else
          list_head_pending <= 1'b1;
      end
      prefetch_count <= remaining;

      if (sweep_last) begin
        list_head <= {3'b0, port_count, 1'b0};
        list_head_follows <= 1'b1;
        count = 9'd256 - {4'b0, port_count, 1'b0};
      end

      if (splice_go && splice_return != 9'd0) begin
        count = count + splice_return;
        list_tail <= splice_flush ? chain_tail[splice_port] : splice_before[splice_port];
        if (list_count == 9'd0) begin
          list_head <= release_head[splice_port];
          list_head_valid <= 1'b1;
          list_head_follows <= 1'b0;
        end
      end
      list_count <= count;

      if (splice_go || !splice_ready || !splice_needs_write)
        splice_age <= '0;
      else if (splice_age != 3'd7)
        splice_age <= splice_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      freed <= '0;
    else if (splice_go)
      freed <= splice_flush ? held_blocks[splice_port] + {owed_runs[splice_port], 1'b0}
                              - (port_active[splice_port] ? 9'd2 : 9'd0)
                            : splice_return;
    else
      freed <= '0;
  end

  // append writes
  always_ff @(posedge clk) begin
    if (clear) begin
      append_valid <= '0;
      append_port <= '0;
      last_run_valid <= 1'b0;
      last_run_port <= '0;
    end else begin
      if (write_append) begin
        if (append_valid[0])
          append_valid[0] <= 1'b0;
        else
          append_valid[1] <= 1'b0;
      end
      if (deliver) begin
        append_valid <= {inner_write, join_write};
        append_tail <= chain_tail[deliver_port];
        append_port <= deliver_port;
        last_run_valid <= 1'b1;
        last_run_port <= deliver_port;
      end
      if (sweep_last) begin
        last_run_valid <= 1'b1;
        last_run_port <= 3'(port_count - 4'd1);
      end
    end
  end

  // round robin pointers, and the next splice pick
  always_ff @(posedge clk) begin
    if (clear) begin
      deliver_pointer <= '0;
      splice_pointer <= '0;
      splice_picked <= 1'b0;
      splice_port <= '0;
    end else begin
      logic [3:0] pick;
      if (deliver)
        deliver_pointer <= deliver_port + 3'd1;
      if (splice_go)
        splice_pointer <= splice_port + 3'd1;
      if (splice_go || !splice_ready) begin
        pick = pick_from(splice_wanted & ~(8'(splice_go) << splice_port),
                         splice_go ? splice_port + 3'd1 : splice_pointer);
        splice_picked <= pick[3];
        splice_port <= pick[2:0];
      end
    end
  end

  // start point of a purge: the word after the TLP's end, rounded up to the storage unit
  logic [7:0] purge_last;
  logic [7:0] purge_before;
  logic [7:0] purge_ordinal;
  logic [2:0] purge_end_word;
  logic [3:0] purge_start_word;

  assign purge_last = purge_descriptor[28:21];
  assign purge_before = purge_descriptor[20:13];
  assign purge_ordinal = purge_descriptor[12:5];
  assign purge_end_word = purge_descriptor[4:2];

  function automatic logic [3:0] start_word_after(input logic [2:0] end_word, input logic [1:0] config_value);
    case (config_value)
      CONFIG_1X16: return end_word[2] ? 4'd8 : 4'd4;
      CONFIG_2X8: return {1'b0, end_word[2:1], 1'b0} + 4'd2;
      default: return {1'b0, end_word} + 4'd1;
    endcase
  endfunction

  assign purge_start_word = start_word_after(purge_end_word, mode);

  // Discard point of each port. latest is the last descriptor sent, and kept the last one
  // of a TLP that started before the port's latest link_reset edge. Both come from the
  // output flops, a cycle after the ingress marks a descriptor old, so one that arrives
  // while link_reset is high is old as well.
  logic [7:0][26:0] latest;
  logic [7:0]       latest_valid;
  logic [7:0][26:0] kept;
  logic [7:0]       kept_valid;
  logic [7:0]       sent_old;

  always_ff @(posedge clk) begin
    sent_old <= descriptor_old;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic sent;
      sent = descriptor_valid && descriptor_port == 3'(p);
      if (clear || sweeping || flush_done[p]) begin
        latest_valid[p] <= 1'b0;
        kept_valid[p] <= 1'b0;
      end else begin
        if (sent) begin
          latest[p] <= descriptor_data[28:2];
          latest_valid[p] <= 1'b1;
        end
        if (sent && (sent_old[p] || link_reset[p])) begin
          kept[p] <= descriptor_data[28:2];
          kept_valid[p] <= 1'b1;
        end else if (link_reset[p]) begin
          kept[p] <= latest[p];
          kept_valid[p] <= latest_valid[p];
        end
      end
    end
  end

  // per-port bookkeeping
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic take;
      logic push;
      logic flush_now;
      logic splice_now;
      logic purge_here;
      logic [1:0] left;

      take = block_take[p] && queue_count[p] != 2'd0;
      push = deliver && deliver_port == 3'(p);
      flush_now = splice_go && splice_port == 3'(p) && splice_flush;
      splice_now = splice_go && splice_port == 3'(p) && !splice_flush;
      purge_here = purge_valid && !purge_flush && purge_port == 3'(p) && !flush_pending[p];

      // a cleared port starts with one run owed and counted
      if (clear || flush_now || sweeping) begin
        fill[p] <= 4'd15;
        owed_runs[p] <= port_active[p] && !clear ? 8'd1 : 8'd0;
        next_run[p] <= '0;
        release_ordinal[p] <= '0;
        start_ordinal[p] <= '0;
        chain_empty[p] <= 1'b1;
        end_position[p] <= '0;
        start_word[p] <= '0;
        queue_count[p] <= '0;
        splice_pending[p] <= 1'b0;
        flush_pending[p] <= 1'b0;
        if (sweep_last && port_active[p]) begin
          owed_runs[p] <= '0;
          queue_head[p] <= 8'(2 * p);
          chain_tail[p] <= 8'(2 * p + 1);
          release_head[p] <= 8'(2 * p);
          start_block[p] <= 8'(2 * p);
          queue_count[p] <= 2'd2;
          next_run[p] <= 7'd1;
          chain_empty[p] <= 1'b0;
        end
      end else begin
        if (start_grant[p]) begin
          fill[p] <= fill_after[p];
          end_position[p] <= end_position[p] + {2'b0, start_words[p]};
        end

        // purge arrival moves the start point at once; the splice waits
        if (flush_cut[p] && kept_valid[p]) begin
          start_block[p] <= kept[p][26:19];
          start_word[p] <= start_word_after(kept[p][2:0], mode);
          start_ordinal[p] <= kept[p][10:3];
          splice_pending[p] <= 1'b1;
          splice_before[p] <= kept[p][18:11];
        end else if (purge_here) begin
          start_block[p] <= purge_last;
          start_word[p] <= purge_start_word;
          start_ordinal[p] <= purge_ordinal;
          splice_pending[p] <= 1'b1;
          splice_before[p] <= purge_before;
        end else if (splice_now) begin
          splice_pending[p] <= 1'b0;
        end

        if (purge_valid && purge_flush && purge_port == 3'(p)) begin
          flush_pending[p] <= 1'b1;
          splice_pending[p] <= 1'b0;
        end else if (flush_cut[p]) begin
          flush_pending[p] <= 1'b0;
        end

        // blocks leave by splices
        if (splice_now) begin
          release_head[p] <= start_block[p];
          release_ordinal[p] <= start_ordinal[p];
        end

        if (granted[p])
          owed_runs[p] <= owed_runs[p] + {3'b0, held_need[p]} - (push ? 8'd1 : 8'd0);
        else
          owed_runs[p] <= owed_runs[p] - (push ? 8'd1 : 8'd0);

        // the writer's queue: an older block, the run's first block, then the chain tail
        left = queue_count[p] - (take ? 2'd1 : 2'd0);
        if (push) begin
          queue_oldest[p] <= chain_tail[p];
          queue_head[p] <= prefetch_block[0];
          next_run[p] <= next_run[p] + 7'd1;
          chain_tail[p] <= prefetch_block[1];
          chain_empty[p] <= 1'b0;
          if (chain_empty[p]) begin
            release_head[p] <= prefetch_block[0];
            start_block[p] <= prefetch_block[0];
          end
        end
        queue_count[p] <= left + (push ? 2'd2 : 2'd0);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      // blocks come in runs of two, so the next ordinal is always even
      next_ordinal[p] = {next_run[p], 1'b0};

      // A port that holds any block holds at least the one with its last acknowledged
      // TLP's end, so an ordinal difference of zero means all 256.
      held_blocks[p] = {next_ordinal[p] == release_ordinal[p] && !chain_empty[p],
                        next_ordinal[p] - release_ordinal[p]};
      block_valid[p] = queue_count[p] != 2'd0;
      case (queue_count[p])
        2'd3: block_number[p] = queue_oldest[p];
        2'd2: block_number[p] = queue_head[p];
        default: block_number[p] = chain_tail[p];
      endcase
      block_ordinal[p] = next_ordinal[p] - {6'b0, queue_count[p]};
      stored_words[p] = {1'b0, end_position[p] - {start_ordinal[p], 3'b0} - {7'b0, start_word[p]}};
      chain_ready[p] = !sweeping && !flush_pending[p] && !(append_valid != 2'b00 && append_port == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      flush_done[p] <= !clear && splice_go && splice_flush && splice_port == 3'(p);
  end

  assign free_blocks = list_count + 9'(prefetch_count);

endmodule
