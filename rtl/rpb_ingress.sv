// West-edge ingress register (S1) with a one-beat skid for every port.
// Every beat goes on to the pass-through in the cycle after it is taken, and
// S1 and the skid hold it only for the writer, so a first beat waiting for its
// pool grant or a beat waiting for a staging slot delays nothing on the egress.
// Ready falls once the skid is full. We track each port's TLP length from its
// framing DW, so ready can fall exactly at a TLP boundary, and keep the
// sequence numbers, the descriptor window and the malformed checks here. A
// link_reset restarts a port's numbering at the first TLP that starts after
// it, and the TLPs before it are marked for the link manager's discard.
module rpb_ingress
  import rpb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 reset_early_n,
  input  logic                 clear,
  input  logic [1:0]           configuration_in,

  // ingress pins
  input  logic [7:0]           ingress_valid,
  output logic [7:0]           ingress_ready,
  input  logic [511:0]         ingress_data,
  input  logic [23:0]          ingress_port,
  input  logic [7:0]           ingress_first,
  input  logic [7:0]           ingress_last,

  // admission
  input  logic                 hold,
  input  logic [7:0]           port_enable,
  input  logic [7:0]           replay_busy,
  input  logic signed [9:0]    start_budget,
  output logic [8:0]           pipeline_runs,
  output logic [8:0]           request_runs,
  output logic [7:0]           start_request,
  output logic [7:0]           start_assured,
  output logic [7:0][8:0]      start_words,
  input  logic [7:0]           start_grant,

  // window and descriptor credit
  input  logic                 purge_valid,
  input  logic [2:0]           purge_port,
  input  logic [11:0]          purge_sequence,
  input  logic                 purge_flush,
  input  logic [7:0]           descriptor_pop,

  // link_reset, one cycle after the pin
  input  logic [7:0]           link_reset,
  output logic [7:0]           descriptor_old,
  output logic [7:0]           discard_ready,
  output logic [7:0]           numbering_fresh,

  // beats in S1 and leaving it
  input  logic [7:0]           writer_ready,
  input  logic [7:0]           staging_room,
  output logic [7:0]           beat_valid,
  output logic [7:0]           beat_advance,
  output logic [511:0]         beat_data,
  output logic [7:0]           beat_last,
  output logic [7:0][3:0]      beat_end,
  output logic [7:0]           beat_valid_next,
  output logic [7:0]           beat_present_next,
  output logic [7:0]           port_taking,
  output logic [7:0]           beat_last_next,
  output logic [7:0][11:0]     descriptor_base,

  // beats taken in the last cycle, to the pass-through
  output logic [7:0]           pass_valid,
  output logic [511:0]         pass_data,
  output logic [7:0]           pass_first,
  output logic [7:0]           pass_last,
  output logic [7:0][3:0]      pass_end,

  // status
  output logic [7:0]           tlp_stored,
  output logic [7:0]           port_idle,
  output logic [7:0]           ready_next,
  output logic [15:0]          malformed_count
);

  // Configuration decoded into flops next to its loads. It changes only while
  // the partition is re-initialized, with every ready low. Every bit of the
  // owner and first-slice tables is true in some set of configurations, and
  // mode_in holds one flop for each such set, so the tables are wiring.
  logic [1:0]      configuration;
  logic [15:1]     mode_in;
  logic [3:0]      width_is;
  logic [7:0][2:0] slice_owner;
  logic [7:0][2:0] first_slice;

  always_ff @(posedge clk) begin
    configuration <= configuration_in;
    for (int set = 1; set < 16; set++) begin
      mode_in[set] <= 1'((set >> configuration_in) & 1);
    end
  end

  function automatic logic [3:0] owner_set(input int slice, input int position);
    logic [3:0] set;
    for (int c = 0; c < 4; c++) begin
      set[c] = 1'((slice >> (3 - c) >> position) & 1);
    end
    return set;
  endfunction

  function automatic logic [3:0] first_set(input int port, input int position);
    logic [3:0] set;
    for (int c = 0; c < 4; c++) begin
      set[c] = 1'((port << (3 - c) >> position) & 1);
    end
    return set;
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      width_is[c] = mode_in[1 << c];
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 3; b++) begin
        slice_owner[s][b] = owner_set(s, b) != 4'd0 && mode_in[owner_set(s, b)];
      end
    end
    for (int p = 0; p < MAX_PORTS; p++) begin
      for (int b = 0; b < 3; b++) begin
        first_slice[p][b] = first_set(p, b) != 4'd0 && mode_in[first_set(p, b)];
      end
    end
  end

  // These only select among constants, so they need no flops of their own.
  logic [9:0]      window;
  logic [7:0]      port_active;
  logic [7:0][2:0] slice_offset;

  always_comb begin
    window = 10'd512 >> configuration;
    for (int s = 0; s < SLICES; s++) begin
      slice_offset[s] = 3'(s) & 3'(8'hFF >> (4'd5 + 4'(configuration)));
    end
    for (int p = 0; p < MAX_PORTS; p++) begin
      port_active[p] = p < (1 << configuration);
    end
  end

  // Descriptors in flight for each port. A TLP a cycle needs five in the
  // credit loop, which only port 0 can send (1x16), so it gets six.
  function automatic logic [3:0] descriptor_depth(input int port);
    return port == 0 ? 4'd6 : 4'd4;
  endfunction

  function automatic logic [10:0] clamp_length(input logic [10:0] length);
    if (length < 11'd2) begin
      return 11'd2;
    end
    if (length > 11'd1031) begin
      return 11'd1031;
    end
    return length;
  endfunction

  // DW index of the last DW within its beat. Only the low bits of the length
  // matter, so the clamp is two flags instead of a compare and subtract, which
  // keeps the path from the pins short.
  function automatic logic [3:0] end_of(input logic [10:0] length, input logic [1:0] config_value);
    logic [3:0] last_dw;
    if (length[10:1] == 10'd0) begin
      last_dw = 4'd1;
    end else if (length[10] && length[9:3] != 7'd0) begin
      last_dw = 4'd6;
    end else begin
      last_dw = length[3:0] - 4'd1;
    end
    return last_dw & (4'hF >> config_value);
  endfunction

  // beats of the TLP less two
  function automatic logic [9:0] beats_after_second(input logic [10:0] length,
                                                    input logic [1:0] config_value);
    logic [10:0] last_dw;
    logic [10:0] last_beat;
    last_dw = clamp_length(length) - 11'd1;
    last_beat = last_dw >> (3'd4 - {1'b0, config_value});
    return 10'(last_beat - 11'd1);
  endfunction

  // words of 128 bits, rounded up to the storage unit, with one adder
  function automatic logic [8:0] words_of(input logic [10:0] length, input logic [1:0] config_value);
    logic [11:0] rounded;
    logic [8:0]  quarters;
    case (config_value)
      CONFIG_1X16: rounded = {1'b0, clamp_length(length)} + 12'd15;
      CONFIG_2X8: rounded = {1'b0, clamp_length(length)} + 12'd7;
      default: rounded = {1'b0, clamp_length(length)} + 12'd3;
    endcase
    quarters = 9'(rounded >> 2);
    case (config_value)
      CONFIG_1X16: return {quarters[8:2], 2'b00};
      CONFIG_2X8: return {quarters[8:1], 1'b0};
      default: return quarters[8:0];
    endcase
  endfunction

  // Per-port views of the pins. Each width has its own constant slice for a
  // port, so the length compares sit right on the pins and the width only
  // picks among their results.
  logic [7:0]       port_ready;
  logic [7:0]       first_one_beat;
  logic [7:0]       first_two_beats;
  logic [7:0][3:0]  first_end;

  assign port_taking = port_ready;
  logic [7:0]       offered;
  logic [7:0][10:0] offered_length;

  always_comb begin
    logic [10:0] length_in;
    for (int p = 0; p < MAX_PORTS; p++) begin
      port_ready[p] = ingress_ready[first_slice[p]];
      offered[p] = 1'b0;
      offered_length[p] = '0;
      first_one_beat[p] = 1'b0;
      first_two_beats[p] = 1'b0;
      first_end[p] = '0;
      for (int c = 0; c < 4; c++) begin
        if (p < (1 << c)) begin
          length_in = ingress_data[64 * (p << (3 - c)) +: 11];
          offered[p] = offered[p] || width_is[c] && ingress_valid[p << (3 - c)];
          offered_length[p] = offered_length[p] | {11{width_is[c]}} & length_in;
          first_one_beat[p] = first_one_beat[p] || width_is[c] && length_in <= 11'(16 >> c);
          first_two_beats[p] = first_two_beats[p] || width_is[c] && length_in <= 11'(32 >> c);
          first_end[p] = first_end[p] | {4{width_is[c]}} & end_of(length_in, 2'(c));
        end
      end
    end
  end

  // Length tracking state. After the second beat, length holds the beats
  // still to come.
  logic [7:0]       expect_first;
  logic [7:0]       fresh;
  logic [7:0]       next_last;
  logic [7:0][10:0] length;
  logic [7:0][3:0]  tlp_end;

  // S1 and skid
  logic [7:0]       s1_valid;
  logic [7:0]       s1_first;
  logic [7:0]       s1_last;
  logic [7:0][3:0]  s1_end;
  logic [7:0]       s1_bad;
  logic [7:0]       s1_assured;
  logic [7:0]       s1_long;
  logic [7:0]       s1_longest;
  logic [7:0]       s1_fresh;
  logic [511:0]     s1_data;
  logic [7:0]       s1_slice_valid;
  logic [7:0]       s1_tag_bad;
  logic [7:0]       s1_flag_first;
  logic [7:0]       s1_flag_last;

  logic [7:0]       skid_valid;
  logic [7:0]       skid_first;
  logic [7:0]       skid_last;
  logic [7:0][3:0]  skid_end;
  logic [7:0]       skid_bad;
  logic [7:0]       skid_assured;
  logic [7:0]       skid_long;
  logic [7:0]       skid_longest;
  logic [511:0]     skid_data;
  logic [7:0]       skid_slice_valid;
  logic [7:0]       skid_tag_bad;
  logic [7:0]       skid_flag_first;
  logic [7:0]       skid_flag_last;

  // window and descriptor credit
  logic [7:0][11:0] next_sequence;
  logic [7:0][11:0] sequence_now;
  logic [7:0]       first_taken;
  logic [7:0][11:0] acknowledged;
  logic [7:0][2:0]  descriptor_count;
  logic [7:0][2:0]  count_now;
  logic [7:0]       room_one;
  logic [7:0]       room_two;

  // attributes of the beat offered now
  logic [7:0]       accept;
  logic [7:0]       accept_first;
  logic [7:0]       offered_last;
  logic [7:0][3:0]  offered_end;
  logic [7:0]       offered_bad;
  logic [7:0]       offered_long;
  logic [7:0]       offered_longest;
  logic [7:0][9:0]  left_now;
  // Kept as a wire of its own: synthesis folded the ingress enable into this compare's tree,
  // which put the pins at its far end.
  (* keep *) logic [7:0] left_one;
  logic [7:0]       s1_free;
  logic [7:0]       skid_full_next;
  logic [7:0]       boundary_next;
  logic [7:0]       allow;
  logic [7:0]       ready_inside;
  logic [7:0]       ready_between;
  logic [7:0]       port_empty;

  // A grant is kept until its first beat leaves S1, so the pool's answer
  // does not wait for the writer.
  logic [7:0] granted;

  // Ports whose latest TLP is shorter than 16 DW
  logic [7:0] short_run;

  // Starts are counted at a coarse need that is never below the real one:
  // one run up to 64 DW, 9 up to 496 DW and 17 beyond. The count of the
  // cycle's first beats is bounded from flops, by the ports that may start
  // (ready high between TLPs), so the pins only pick the largest class among
  // the starts and whether at most one port starts. A lone start is then
  // checked against the budget on its own, which keeps it assured whenever
  // ready was high for it. Ready may stay high at a TLP boundary only while
  // one more TLP of the largest size fits behind the bound.
  logic [7:0]       may_start;
  logic [7:0]       start_slice;
  logic [7:0]       start_at;
  logic             long_now;
  logic             longest_now;
  logic             single_now;
  logic [8:0][2:0]  budget_covers;
  logic [8:0][2:0]  budget_covers_more;
  logic [2:0]       covers_all;
  logic [2:0]       covers_all_more;
  logic             assure_now;
  logic             budget_fits_next;

  // Ready is low while the skid is full, and the skid loads the pins
  // whenever it is empty, so in the cycle after a beat is taken the skid
  // holds a copy of it, and the pass-through takes the beat from there. When
  // the beat went into the skid alone, S1 stays put in that cycle, because
  // the writer takes the words of a beat that moves on from the pass-through
  // register in the next cycle.
  logic [7:0] taken;
  logic [7:0] skid_passing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= '0;
    end else begin
      taken <= accept;
    end
  end

  assign skid_passing = taken & skid_valid;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      start_request[p] = s1_valid[p] && s1_first[p] && !granted[p];
    end
  end

  assign start_assured = s1_assured;

  // starts still in the pipeline: new in S1 this cycle, or waiting in the skid
  always_comb begin
    logic [4:0] starts;
    logic [5:0] over;
    logic       s1_start;
    logic       skid_start;
    starts = '0;
    over = '0;
    for (int p = 0; p < MAX_PORTS; p++) begin
      s1_start = s1_valid[p] && s1_first[p] && s1_fresh[p];
      skid_start = skid_valid[p] && skid_first[p];
      starts = starts + 5'(s1_start) + 5'(skid_start);
      over = over + 6'(s1_start && s1_long[p]) + 6'(s1_start && s1_longest[p])
                  + 6'(skid_start && skid_long[p]) + 6'(skid_start && skid_longest[p]);
    end
    pipeline_runs = {over, 3'b0} + {4'b0, starts};
  end

  // requests counted by the link manager: every first beat in S1 not granted
  always_comb begin
    logic [3:0] starts;
    logic [4:0] over;
    starts = '0;
    over = '0;
    for (int p = 0; p < MAX_PORTS; p++) begin
      if (start_request[p] && port_active[p]) begin
        starts = starts + 4'd1;
        over = over + 5'(s1_long[p]) + 5'(s1_longest[p]);
      end
    end
    request_runs = {1'b0, over, 3'b0} + {5'b0, starts};
  end

  // For n starts of at most one, 9 or 17 runs, and for one more of 17 behind
  // them.
  always_comb begin
    for (int n = 0; n <= 8; n++) begin
      budget_covers[n][0] = start_budget >= $signed(10'(n));
      budget_covers[n][1] = start_budget >= $signed(10'(9 * n));
      budget_covers[n][2] = start_budget >= $signed(10'(17 * n));
      budget_covers_more[n][0] = start_budget >= $signed(10'(n + 17));
      budget_covers_more[n][1] = start_budget >= $signed(10'(9 * n + 17));
      budget_covers_more[n][2] = start_budget >= $signed(10'(17 * n + 17));
    end
  end

  // The ports that may start are counted by halves, and both halves look up
  // the budget table at once. All of it comes from flops.
  always_comb begin
    logic [4:0] lower_is;
    logic [4:0] upper_is;
    for (int p = 0; p < MAX_PORTS; p++) begin
      may_start[p] = port_ready[p] && expect_first[p] && port_active[p];
    end
    lower_is = '0;
    upper_is = '0;
    lower_is[$countones(may_start[3:0])] = 1'b1;
    upper_is[$countones(may_start[7:4])] = 1'b1;
    covers_all = '0;
    covers_all_more = '0;
    for (int lower = 0; lower <= 4; lower++) begin
      for (int upper = 0; upper <= 4; upper++) begin
        if (lower_is[lower] && upper_is[upper]) begin
          covers_all = covers_all | budget_covers[lower + upper];
          covers_all_more = covers_all_more | budget_covers_more[lower + upper];
        end
      end
    end
  end

  // first slice of each port that may start
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      start_slice[s] = slice_offset[s] == 3'd0 && may_start[slice_owner[s]];
    end
  end

  // Pins of the first slices only, and no per-port select on their path
  always_comb begin
    logic [7:0] slice_long;
    logic [7:0] slice_longest;
    logic       pair;
    for (int s = 0; s < SLICES; s++) begin
      slice_long[s] = ingress_data[64 * s +: 11] > 11'd64;
      slice_longest[s] = ingress_data[64 * s +: 11] > 11'd496;
      start_at[s] = ingress_valid[s] && start_slice[s];
    end
    long_now = |(start_at & slice_long);
    longest_now = |(start_at & slice_longest);
    pair = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      for (int j = i + 1; j < SLICES; j++) begin
        pair = pair || start_at[i] && start_at[j];
      end
    end
    single_now = !pair;
  end

  always_comb begin
    assure_now = covers_all[2] || single_now && budget_covers[1][2]
              || (covers_all[1] || single_now && budget_covers[1][1]) && !longest_now
              || (covers_all[0] || single_now && budget_covers[1][0]) && !long_now;
    budget_fits_next = covers_all_more[2] || single_now && budget_covers_more[1][2]
                    || (covers_all_more[1] || single_now && budget_covers_more[1][1]) && !longest_now
                    || (covers_all_more[0] || single_now && budget_covers_more[1][0]) && !long_now;
  end

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      accept[p] = offered[p] && port_ready[p] && port_active[p];
      accept_first[p] = accept[p] && expect_first[p];

      if (expect_first[p]) begin
        offered_last[p] = first_one_beat[p];
        offered_end[p] = first_end[p];
        offered_bad[p] = offered_length[p] < 11'd2
                      || offered_length[p] > 11'd1031;
        offered_long[p] = offered_length[p] > 11'd64;
        offered_longest[p] = offered_length[p] > 11'd496;
      end else begin
        offered_last[p] = next_last[p];
        offered_end[p] = tlp_end[p];
        offered_bad[p] = 1'b0;
        offered_long[p] = 1'b0;
        offered_longest[p] = 1'b0;
      end
      left_now[p] = fresh[p] ? beats_after_second(length[p], configuration) : length[p][9:0];
      left_one[p] = left_now[p] == 10'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      // S1 moves on
      beat_advance[p] = s1_valid[p] && writer_ready[p] && !skid_passing[p]
                     && (!s1_first[p] || s1_assured[p] || granted[p]);
      s1_free[p] = !s1_valid[p] || beat_advance[p];
      skid_full_next[p] = s1_free[p] ? skid_valid[p] && accept[p] : skid_valid[p] || accept[p];

      // Between TLPs ready needs room for one more TLP, or for two when a
      // first beat is taken in this same cycle.
      boundary_next[p] = accept[p] ? offered_last[p] : expect_first[p];
      allow[p] = !hold && (staging_room[p] || !short_run[p]) && port_active[p] && port_enable[p] && !replay_busy[p]
              && (accept_first[p] ? room_two[p] : room_one[p]);
      ready_inside[p] = !skid_full_next[p] && !boundary_next[p];
      ready_between[p] = !skid_full_next[p] && allow[p];
      ready_next[p] = ready_inside[p] || ready_between[p] && budget_fits_next;

      port_empty[p] = expect_first[p] && !s1_valid[p] && !skid_valid[p];
      port_idle[p] = port_empty[p] && !port_ready[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      granted <= '0;
    end else begin
      granted <= (granted | start_grant) & ~beat_advance;
    end
  end

  // The staging hold applies only to ports that run short TLPs. Ports whose
  // TLPs are 16 DW or more write a word at most every second cycle, and the
  // slots take every word such ports can bring, so their starts never wait on
  // the staging.
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      short_run <= '1;
    end else begin
      for (int p = 0; p < MAX_PORTS; p++) begin
        if (accept_first[p]) begin
          short_run[p] <= offered_length[p] < 11'd16;
        end
      end
    end
  end

  // S1 in the next cycle, for the writer's bank slots. A beat from the pins
  // may be a whole TLP, so it counts as a possible last beat, and it may be a
  // start that waits for its grant, which then claims its banks for that
  // cycle alone. The staging hold counts a beat as present whenever one may
  // be there, which keeps the pins and the grant off its path to ready.
  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      beat_present_next[p] = !s1_free[p] || skid_valid[p] || port_ready[p];
      if (!s1_free[p]) begin
        beat_valid_next[p] = !s1_first[p] || s1_assured[p] || granted[p] || start_grant[p];
        beat_last_next[p] = s1_last[p];
      end else if (skid_valid[p]) begin
        beat_valid_next[p] = !skid_first[p] || skid_assured[p];
        beat_last_next[p] = skid_last[p];
      end else begin
        beat_valid_next[p] = accept[p];
        beat_last_next[p] = expect_first[p] || next_last[p];
      end
    end
  end

  // Ready, the same on every slice of a port. The budget check settles last,
  // so it meets each slice's select at its final gate.
  logic [7:0] slice_inside;
  logic [7:0] slice_between;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_inside[s] = 1'b0;
      slice_between[s] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        slice_inside[s] = slice_inside[s] || width_is[c] && ready_inside[s >> (3 - c)];
        slice_between[s] = slice_between[s] || width_is[c] && ready_between[s >> (3 - c)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_early_n) begin
      ingress_ready <= '0;
    end else begin
      ingress_ready <= slice_inside | slice_between & {8{budget_fits_next}};
    end
  end

  // length tracking
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_first <= '1;
      fresh <= '0;
      next_last <= '0;
      length <= '0;
      tlp_end <= '0;
    end else begin
      for (int p = 0; p < MAX_PORTS; p++) begin
        if (accept[p]) begin
          expect_first[p] <= offered_last[p];
          if (expect_first[p]) begin
            fresh[p] <= 1'b1;
            length[p] <= offered_length[p];
            tlp_end[p] <= offered_end[p];
            next_last[p] <= first_two_beats[p];
          end else begin
            fresh[p] <= 1'b0;
            next_last[p] <= left_one[p];
            length[p] <= {1'b0, left_now[p] - 10'd1};
          end
        end
      end
    end
  end

  // S1 and skid, per port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= '0;
      s1_fresh <= '0;
      skid_valid <= '0;
    end else begin
      for (int p = 0; p < MAX_PORTS; p++) begin
        s1_fresh[p] <= s1_free[p] && (skid_valid[p] || accept[p]);
        if (s1_free[p]) begin
          s1_valid[p] <= skid_valid[p] || accept[p];
          skid_valid[p] <= skid_valid[p] && accept[p];
        end else if (accept[p]) begin
          skid_valid[p] <= 1'b1;
        end
      end
    end
  end

  // The skid takes the pins whenever it is free or being emptied, so the wide
  // enables do not wait for the handshake. Its valid flag alone follows it.
  logic [7:0] skid_load;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      skid_load[p] = !skid_valid[p] || s1_free[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      if (skid_load[p]) begin
        skid_first[p] <= expect_first[p];
        skid_last[p] <= offered_last[p];
        skid_end[p] <= offered_end[p];
        skid_bad[p] <= offered_bad[p];
        skid_assured[p] <= assure_now;
        skid_long[p] <= offered_long[p];
        skid_longest[p] <= offered_longest[p];
      end
      if (s1_free[p]) begin
        if (skid_valid[p]) begin
          s1_first[p] <= skid_first[p];
          s1_last[p] <= skid_last[p];
          s1_end[p] <= skid_end[p];
          s1_bad[p] <= skid_bad[p];
          s1_assured[p] <= skid_assured[p];
          s1_long[p] <= skid_long[p];
          s1_longest[p] <= skid_longest[p];
        end else begin
          s1_first[p] <= expect_first[p];
          s1_last[p] <= offered_last[p];
          s1_end[p] <= offered_end[p];
          s1_bad[p] <= offered_bad[p];
          s1_assured[p] <= assure_now;
          s1_long[p] <= offered_long[p];
          s1_longest[p] <= offered_longest[p];
        end
      end
    end
  end

  // slice data follows its owner's port
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (skid_load[slice_owner[s]]) begin
        skid_data[64 * s +: 64] <= ingress_data[64 * s +: 64];
        skid_slice_valid[s] <= ingress_valid[s];
        skid_tag_bad[s] <= ingress_port[3 * s +: 3] != slice_owner[s];
        skid_flag_first[s] <= ingress_first[s];
        skid_flag_last[s] <= ingress_last[s];
      end
      if (s1_free[slice_owner[s]]) begin
        if (skid_valid[slice_owner[s]]) begin
          s1_data[64 * s +: 64] <= skid_data[64 * s +: 64];
          s1_slice_valid[s] <= skid_slice_valid[s];
          s1_tag_bad[s] <= skid_tag_bad[s];
          s1_flag_first[s] <= skid_flag_first[s];
          s1_flag_last[s] <= skid_flag_last[s];
        end else begin
          s1_data[64 * s +: 64] <= ingress_data[64 * s +: 64];
          s1_slice_valid[s] <= ingress_valid[s];
          s1_tag_bad[s] <= ingress_port[3 * s +: 3] != slice_owner[s];
          s1_flag_first[s] <= ingress_first[s];
          s1_flag_last[s] <= ingress_last[s];
        end
      end
    end
  end

  assign beat_valid = s1_valid & (~s1_first | s1_assured | granted);
  assign beat_data = s1_data;
  assign beat_last = s1_last;
  assign beat_end = s1_end;

  // Pass-through beats come from the skid copy. In the other cycles S1 goes
  // to the centre as well, for the writer.
  assign pass_valid = taken;
  assign pass_first = skid_first;
  assign pass_last = skid_last;
  assign pass_end = skid_end;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pass_data[64 * s +: 64] = taken[slice_owner[s]] ? skid_data[64 * s +: 64] : s1_data[64 * s +: 64];
    end
  end

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      start_words[p] = words_of(s1_data[64 * first_slice[p] +: 11], configuration);
    end
  end

  // sequence numbers, acknowledged sequence and descriptor credit
  logic [7:0][11:0] outstanding;
  logic [7:0]       window_one;
  logic [7:0]       window_two;
  logic [7:0]       window_three;
  logic [7:0]       credit_one;
  logic [7:0]       credit_two;
  logic [7:0]       credit_three;

  // A first beat is counted in the cycle after it is taken (first_taken, from
  // the skid's copy), so no adder hangs on the valid pins. The counts in
  // force include it. A clear comes only after the port's ready has been low
  // for a cycle, so it never meets a first beat counted late.
  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      first_taken[p] = taken[p] && skid_first[p];
      sequence_now[p] = next_sequence[p] + 12'(first_taken[p]);
      count_now[p] = descriptor_count[p] + 3'(first_taken[p]);
      descriptor_base[p] = sequence_now[p] - 12'(count_now[p]);
      outstanding[p] = sequence_now[p] - acknowledged[p] - 12'd1;
      window_one[p] = outstanding[p] + 12'd1 <= 12'(window);
      window_two[p] = outstanding[p] + 12'd2 <= 12'(window);
      window_three[p] = outstanding[p] + 12'd3 <= 12'(window);
      credit_one[p] = 4'(count_now[p]) + 4'd1 <= descriptor_depth(p);
      credit_two[p] = 4'(count_now[p]) + 4'd2 <= descriptor_depth(p);
      credit_three[p] = 4'(count_now[p]) + 4'd3 <= descriptor_depth(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_sequence <= '0;
      acknowledged <= '1;
      descriptor_count <= '0;
      room_one <= '0;
      room_two <= '0;
    end else begin
      for (int p = 0; p < MAX_PORTS; p++) begin
        // room after this cycle's first beat; purges and pops count a cycle late
        if (accept_first[p]) begin
          room_one[p] <= window_two[p] && credit_two[p];
          room_two[p] <= window_three[p] && credit_three[p];
        end else begin
          room_one[p] <= window_one[p] && credit_one[p];
          room_two[p] <= window_two[p] && credit_two[p];
        end

        // With link_reset high at edge t (seen here a cycle later), a start
        // taken at t + 1 is the first TLP of the new numbering. The TLPs
        // before it keep their descriptor credit and are numbered below 0.
        if (clear) begin
          next_sequence[p] <= '0;
          acknowledged[p] <= '1;
          descriptor_count[p] <= '0;
        end else if (link_reset[p]) begin
          next_sequence[p] <= 12'(first_taken[p]);
          acknowledged[p] <= '1;
          descriptor_count[p] <= count_now[p] - 3'(descriptor_pop[p]);
        end else begin
          next_sequence[p] <= sequence_now[p];
          if (purge_valid && !purge_flush && purge_port == 3'(p)) begin
            acknowledged[p] <= purge_sequence;
          end
          descriptor_count[p] <= count_now[p] - 3'(descriptor_pop[p]);
        end
      end
    end
  end

  // TLPs before a link_reset
  // A TLP that started at or before an edge with link_reset high is
  // discarded, so its tlp_stored is dropped when it ends later than that
  // edge. The top drops the ones that end sooner. old_left counts the
  // descriptors of such TLPs not yet sent, and the link manager may discard
  // up to the last of them once the count is zero and no further start can
  // be old. That holds once link_reset is low, or once port_enable has been
  // low for four cycles, after which no start is taken and the last one has
  // been counted.
  logic [7:0]      open_old;
  logic [7:0]      ends_old;
  logic [7:0][2:0] old_left;
  logic [7:0][2:0] enable_history;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      ends_old[p] = open_old[p] || link_reset[p] && !first_taken[p];
      descriptor_old[p] = link_reset[p] || old_left[p] != 3'd0;
      discard_ready[p] = old_left[p] == 3'd0
                      && (!link_reset[p] || !port_enable[p] && enable_history[p] == 3'd0);
      numbering_fresh[p] = next_sequence[p] == 12'd0 && !first_taken[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      open_old <= '0;
      old_left <= '0;
      enable_history <= '0;
    end else begin
      for (int p = 0; p < MAX_PORTS; p++) begin
        enable_history[p] <= {enable_history[p][1:0], port_enable[p]};
        open_old[p] <= !expect_first[p] && ends_old[p];
        if (link_reset[p]) begin
          old_left[p] <= descriptor_count[p] - 3'(descriptor_pop[p]);
        end else if (descriptor_pop[p] && old_left[p] != 3'd0) begin
          old_left[p] <= old_left[p] - 3'd1;
        end
      end
    end
  end

  // A TLP counts as taken in the cycle after its last beat, well before that
  // beat reaches the egress.
  assign tlp_stored = taken & skid_last & ~ends_old;

  // Sequence numbers, judged a cycle after the ingress sees link_reset of the
  // edge that took the first beat, since a start taken while link_reset is
  // high still carries the old numbering and the first one after it carries
  // 0. The verdicts wait in a short queue for their beats, which the checks
  // below take two cycles after they leave S1, so a verdict is always ready.
  logic [7:0]       start_seen;
  logic [7:0]       start_zero;
  logic [7:0]       start_follows;
  logic [7:0][11:0] source_next;
  logic [7:0][11:0] source_after;
  logic [7:0]       reset_seen;
  logic [7:0][11:0] number_expected;
  logic [7:0]       number_bad;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      number_expected[p] = reset_seen[p] && !link_reset[p] ? 12'd0 : source_next[p];
      number_bad[p] = reset_seen[p] && !link_reset[p] ? !start_zero[p] : !start_follows[p];
      source_after[p] = start_seen[p] ? number_expected[p] + 12'd1 : source_next[p];
    end
  end

  // The number is compared while it is in the skid, against both values that
  // can be expected of it a cycle later: 0, and source_next as it will be then.
  always_ff @(posedge clk) begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      if (first_taken[p]) begin
        start_zero[p] <= skid_data[64 * first_slice[p] + 16 +: 12] == 12'd0;
        start_follows[p] <= skid_data[64 * first_slice[p] + 16 +: 12] == source_after[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      start_seen <= '0;
      source_next <= '0;
      reset_seen <= '0;
    end else begin
      start_seen <= first_taken;
      for (int p = 0; p < MAX_PORTS; p++) begin
        if (start_seen[p]) begin
          source_next[p] <= number_expected[p] + 12'd1;
          reset_seen[p] <= link_reset[p];
        end else if (link_reset[p]) begin
          reset_seen[p] <= 1'b1;
        end
      end
    end
  end

  logic [7:0][3:0] verdict;
  logic [7:0][1:0] verdict_head;
  logic [7:0][2:0] verdict_count;

  // malformed checks on the beat leaving S1
  logic [7:0] beat_error;
  logic [7:0] tlp_error;
  logic [7:0] malformed_end;
  logic [3:0] malformed_new;
  logic [1:0][7:0] left_first;
  logic [1:0][7:0] left_last;
  logic [1:0][7:0] left_error;
  logic [7:0] late_error;

  always_comb begin
    for (int p = 0; p < MAX_PORTS; p++) begin
      beat_error[p] = s1_bad[p];
    end
    for (int s = 0; s < SLICES; s++) begin
      logic [2:0] owner;
      logic       first_expected;
      logic       last_expected;
      owner = slice_owner[s];
      first_expected = s1_first[owner] && slice_offset[s] == 3'd0;
      last_expected = s1_last[owner] && slice_offset[s] == s1_end[owner][3:1];
      if (s1_slice_valid[s] && s1_tag_bad[s]) begin
        beat_error[owner] = 1'b1;
      end
      if ((s1_flag_first[s] && s1_slice_valid[s]) != first_expected) begin
        beat_error[owner] = 1'b1;
      end
      if ((s1_flag_last[s] && s1_slice_valid[s]) != last_expected) begin
        beat_error[owner] = 1'b1;
      end
    end
    for (int p = 0; p < MAX_PORTS; p++) begin
      late_error[p] = left_error[1][p] || left_first[1][p] && verdict[p][verdict_head[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      left_first <= '0;
      left_last <= '0;
      left_error <= '0;
      verdict_head <= '0;
      verdict_count <= '0;
    end else begin
      left_first <= {left_first[0], beat_advance & s1_first};
      left_last <= {left_last[0], beat_advance & s1_last};
      left_error <= {left_error[0], beat_error & beat_advance};
      for (int p = 0; p < MAX_PORTS; p++) begin
        if (start_seen[p]) begin
          verdict[p][2'(verdict_head[p] + verdict_count[p][1:0])] <= number_bad[p];
        end
        verdict_head[p] <= verdict_head[p] + 2'(left_first[1][p]);
        verdict_count[p] <= verdict_count[p] + 3'(start_seen[p]) - 3'(left_first[1][p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tlp_error <= '0;
      malformed_end <= '0;
    end else begin
      for (int p = 0; p < MAX_PORTS; p++) begin
        malformed_end[p] <= left_last[1][p] && (tlp_error[p] || late_error[p]);
        if (left_first[1][p] || left_last[1][p] || left_error[1][p]) begin
          tlp_error[p] <= !left_last[1][p] && (tlp_error[p] || late_error[p]);
        end
      end
    end
  end

  // saturating count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      malformed_new <= '0;
      malformed_count <= '0;
    end else begin
      malformed_new <= 4'($countones(malformed_end));
      if (17'(malformed_count) + 17'(malformed_new) > 17'hFFFF) begin
        malformed_count <= 16'hFFFF;
      end else begin
        malformed_count <= malformed_count + 16'(malformed_new);
      end
    end
  end

endmodule
