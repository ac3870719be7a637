// Traffic: TLP sources, egress scoreboard, link partner and DLLP model

  localparam int FAULT_NONE = 0;
  localparam int FAULT_TAG = 1;
  localparam int FAULT_FIRST_MISSING = 2;
  localparam int FAULT_FIRST_EXTRA = 3;
  localparam int FAULT_LAST_MISSING = 4;
  localparam int FAULT_LAST_EXTRA = 5;
  localparam int FAULT_SEQUENCE = 6;
  localparam int FAULT_SHORT = 7;
  localparam int FAULT_LONG = 8;

  localparam int ACK_OFF = 0;
  localparam int ACK_NEWEST = 1;
  localparam int ACK_EACH = 2;
  localparam int ACK_LAG = 3;
  localparam int ACK_LATE = 4;

  // group geometry
  int configuration [GROUPS];

  function automatic int ports_of(input int group);
    return 1 << configuration[group];
  endfunction

  function automatic int width_of(input int group);
    return 8 >> configuration[group];
  endfunction

  function automatic int dw_per_beat(input int group);
    return 16 >> configuration[group];
  endfunction

  // TLP payload
  function automatic logic [31:0] data_word(input int uid, input int index);
    logic [31:0] x;
    x = (uid * 32'h9E37_79B1) ^ (index * 32'h85EB_CA6B) ^ 32'h5BD1_E995;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // records of TLPs taken, by port and running index
  int record_length [KEYS*RECORDS];
  logic [31:0] record_framing [KEYS*RECORDS];
  int record_uid [KEYS*RECORDS];
  int record_take_cycle [KEYS*RECORDS];
  int record_first_beat [KEYS*RECORDS];
  int beat_take_cycle [KEYS*BEAT_SLOTS];

  function automatic int record_at(input int key, input int index);
    return key * RECORDS + (index & (RECORDS - 1));
  endfunction

  function automatic logic [31:0] expected_dw(input int at, input int index);
    if (index == 0)
      return record_framing[at];
    return data_word(record_uid[at], index);
  endfunction

  // sources
  bit source_on [KEYS];
  int source_left [KEYS];
  int source_min_length [KEYS];
  int source_max_length [KEYS];
  int source_not_before [KEYS];
  int source_gap [KEYS];
  int source_fault_next [KEYS];
  bit source_busy [KEYS];
  int source_index [KEYS];
  int source_dw [KEYS];
  int source_length [KEYS];
  int source_field [KEYS];
  int source_uid [KEYS];
  int source_fault [KEYS];
  int source_stall [KEYS];
  bit source_stall_allowed [KEYS];
  bit source_withdraw [KEYS];
  int source_pause [KEYS];
  int source_start_pause [KEYS];
  bit source_hold [KEYS];
  int source_cycle [KEYS][$];
  int source_turn [KEYS];
  int next_uid = 1;

  // the top's sequence state as the specification defines it
  int base [KEYS];
  int started [KEYS];
  int taken [KEYS];
  int acked [KEYS];
  int beats_in [KEYS];
  int replay_num [KEYS];
  bit replay_blocked [KEYS];
  int retrain_expected [KEYS];
  int retrain_count [KEYS];
  bit retrain_last [KEYS];
  int timer_ref [KEYS];
  bit replay_cause [KEYS];
  int cause_limit [KEYS];
  int floor_old [KEYS];
  int floor_new [KEYS];
  int expect_restart [KEYS];
  int last_restart [KEYS];
  int restart_count [KEYS];
  int replay_timeout = 3000;

  // egress scoreboard
  bit egress_in_tlp [KEYS];
  int egress_index [KEYS];
  int egress_dw [KEYS];
  int egress_cursor [KEYS];
  int egress_next_new [KEYS];
  bit egress_garbage [KEYS];
  bit egress_bad [KEYS];
  int egress_last_cycle [KEYS];
  int egress_replay_end [KEYS];
  int gap_after_replay [KEYS];
  int gap_restarts [KEYS];
  int port_ready_rise [KEYS];
  int dllp_ready_rise [GROUPS];
  int dllp_first_take [GROUPS];

  // link partner
  int receive_next [KEYS];
  bit corrupt_next [KEYS];
  bit ack_hold [KEYS];
  bit partner_nak_pending [KEYS];
  int partner_nak_index [KEYS];
  int received_at [GROUPS*64];
  int ack_mode [GROUPS];
  bit ack_filler [GROUPS];
  int ack_lag [GROUPS];
  int ack_turn [GROUPS];
  int late_low [GROUPS];
  int late_high [GROUPS];
  int late_index [KEYS][$];
  int late_due [KEYS][$];
  int forced_dllp [GROUPS][$];
  bit dllp_offered [GROUPS];
  bit dllp_offer_nak [GROUPS];
  int dllp_offer_port [GROUPS];
  int dllp_offer_sequence [GROUPS];
  int dllp_accepted [GROUPS];

  // link state wanted by the tests
  logic [31:0] link_up_want = '1;
  logic [31:0] link_reset_want = '0;

  // Levels that pins_follow has taken up, which the pins then follow. A test
  // task can write a wanted level after the clocked block has run at that
  // edge, so the pins never move before the bench has seen the change.
  logic [31:0] link_up_seen = '1;
  logic [31:0] link_reset_seen = '0;
  logic rst_n_seen = 1'b0;
  int link_fall [KEYS];
  int link_rise [KEYS];
  int link_reset_from [KEYS];
  bit discard_at_end [KEYS];

  // measurement
  bit measuring [GROUPS];
  int measure_from [GROUPS];
  int measure_cycles [GROUPS];
  int ingress_eighths [GROUPS];
  int egress_eighths [GROUPS];
  int port_beats_in [KEYS];
  int port_beats_out [KEYS];
  int start_wait [KEYS];
  int purge_count [GROUPS];
  int replay_eighths [GROUPS];
  int latency_max = 0;
  int latency_beats = 0;

  // windows in which ports must not accept
  logic rst_n_want = 1'b0;
  int core_block_from = 6;
  int core_block_until = FOREVER;
  int core_discard_at = FOREVER;
  int start_block_from = FOREVER;
  int start_block_until = 0;
  int quiet_from [GROUPS];
  int quiet_until [GROUPS];
  int ready_rise [GROUPS];
  bit checks_on = 1'b0;
  bit reconfiguring [GROUPS];
  int dropped_expected [GROUPS];
  int malformed_expected [GROUPS];

  // next values of the driven inputs
  logic [7:0] next_valid [GROUPS];
  logic [511:0] next_data [GROUPS];
  logic [23:0] next_port [GROUPS];
  logic [7:0] next_first [GROUPS];
  logic [7:0] next_last [GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      configuration[g] = 0;
      ack_mode[g] = ACK_NEWEST;
      ack_filler[g] = 1'b0;
      ack_lag[g] = 0;
      late_low[g] = 10;
      late_high[g] = 40;
      ack_turn[g] = 0;
      dllp_offered[g] = 1'b0;
      measuring[g] = 1'b0;
      ready_rise[g] = -1;
      dllp_ready_rise[g] = -1;
      dllp_first_take[g] = -1;
      reconfiguring[g] = 1'b0;
      quiet_from[g] = FOREVER;
      quiet_until[g] = 0;
      dropped_expected[g] = 0;
      malformed_expected[g] = 0;
      next_valid[g] = '0;
      next_data[g] = '0;
      next_port[g] = '0;
      next_first[g] = '0;
      next_last[g] = '0;
      in_valid[g] = '0;
      in_data[g] = '0;
      in_port[g] = '0;
      in_first[g] = '0;
      in_last[g] = '0;
      dllp_valid[g] = 1'b0;
      dllp_nak[g] = 1'b0;
      dllp_port[g] = '0;
      dllp_sequence[g] = '0;
    end
    for (int i = 0; i < GROUPS * 64; i++)
      received_at[i] = -1;
    for (int k = 0; k < KEYS; k++) begin
      source_on[k] = 1'b0;
      source_left[k] = -1;
      source_min_length[k] = 16;
      source_max_length[k] = 16;
      source_not_before[k] = 0;
      source_gap[k] = 0;
      source_fault_next[k] = FAULT_NONE;
      source_busy[k] = 1'b0;
      source_stall[k] = 0;
      source_stall_allowed[k] = 1'b0;
      source_withdraw[k] = 1'b0;
      source_pause[k] = 0;
      source_start_pause[k] = 0;
      source_hold[k] = 1'b0;
      source_turn[k] = 0;
      started[k] = 0;
      beats_in[k] = 0;
      retrain_count[k] = 0;
      retrain_last[k] = 1'b0;
      restart_count[k] = 0;
      ack_hold[k] = 1'b0;
      link_fall[k] = FOREVER;
      link_rise[k] = 0;
      link_reset_from[k] = FOREVER;
      egress_last_cycle[k] = 0;
      egress_replay_end[k] = 0;
      gap_after_replay[k] = -1;
      port_ready_rise[k] = -1;
      start_wait[k] = 0;
      port_discard(k);
    end
  end

  // Forget everything stored for a port, as a reset or a re-initialization does.
  // A start offered but not yet taken is kept and renumbered from 0.
  function automatic void port_discard(input int key);
    discard_at_end[key] = 1'b0;
    if (source_busy[key] && source_dw[key] > 0)
      source_busy[key] = 1'b0;
    base[key] = started[key];
    taken[key] = started[key];
    acked[key] = started[key] - 1;
    if (source_busy[key])
      source_index[key] = started[key];
    egress_in_tlp[key] = 1'b0;
    egress_cursor[key] = base[key];
    egress_next_new[key] = beats_in[key];
    egress_garbage[key] = 1'b0;
    receive_next[key] = base[key];
    corrupt_next[key] = 1'b0;
    partner_nak_pending[key] = 1'b0;
    late_index[key].delete();
    late_due[key].delete();
    replay_num[key] = 0;
    replay_blocked[key] = 1'b0;
    replay_cause[key] = 1'b0;
    expect_restart[key] = -1;
    retrain_expected[key] = -1;
    last_restart[key] = cycle;
    timer_ref[key] = cycle;
    floor_old[key] = base[key];
    floor_new[key] = base[key];
  endfunction

  function automatic int sequence_of(input int key, input int index);
    return (index - base[key]) & 4095;
  endfunction

  function automatic logic [31:0] framing_of(input int key);
    logic [11:0] number;
    number = 12'((source_index[key] - base[key] + (source_fault[key] == FAULT_SEQUENCE ? 7 : 0)) & 4095);
    return {4'b0, number, 5'b0, 11'(source_field[key])};
  endfunction

  function automatic bit timer_possible(input int key);
    return !replay_blocked[key] && (cycle - timer_ref[key] >= replay_timeout - 64);
  endfunction

  function automatic bit in_core_block();
    return cycle >= core_block_from && cycle < core_block_until;
  endfunction

  // new TLP at a source
  function automatic void create_tlp(input int key);
    int length;
    int field;
    int fault;
    if (source_cycle[key].size() > 0) begin
      length = source_cycle[key][source_turn[key] % source_cycle[key].size()];
      source_turn[key]++;
    end
    else
      length = random_range(source_min_length[key], source_max_length[key]);
    fault = source_fault_next[key];
    source_fault_next[key] = FAULT_NONE;
    field = length;
    if (fault == FAULT_SHORT) begin
      field = next_uid & 1;
      length = 2;
    end
    if (fault == FAULT_LONG) begin
      field = 1032 + (next_uid % 1000);
      length = 1031;
    end
    source_length[key] = length;
    source_field[key] = field;
    source_fault[key] = fault;
    source_uid[key] = next_uid;
    next_uid++;
    source_index[key] = started[key];
    source_dw[key] = 0;
    source_busy[key] = 1'b1;
  endfunction

  function automatic bit started_together(input int group, input int key);
    int when;
    when = record_take_cycle[record_at(key, source_index[key])];
    for (int port = 0; port < ports_of(group); port++)
      if (8 * group + port != key && started[8 * group + port] > base[8 * group + port]
          && record_take_cycle[record_at(8 * group + port, started[8 * group + port] - 1)] == when)
        return 1'b1;
    return 1'b0;
  endfunction

  // beats taken at the ingress
  function automatic void ingress_accept(input int group);
    int width;
    int step;
    int key;
    int first_slice;
    int at;
    width = width_of(group);
    step = dw_per_beat(group);
    for (int port = 0; port < ports_of(group); port++) begin
      key = 8 * group + port;
      first_slice = port * width;

      if (port_ready_rise[key] < 0 && cycle >= core_block_until && in_ready[group][first_slice] === 1'b1)
        port_ready_rise[key] = cycle;

      if (checks_on && !reconfiguring[group])
        for (int j = 1; j < width; j++)
          if (in_ready[group][first_slice + j] !== in_ready[group][first_slice])
            report_error($sformatf("group %0d port %0d: ready differs between the slices of one port (Top-level ports)",
                                   group, port));

      if (source_busy[key] && source_dw[key] > 0 && in_ready[group][first_slice] !== 1'b1)
        source_stall[key]++;
      else
        source_stall[key] = 0;
      if (source_busy[key] && source_dw[key] == 0 && in_valid[group][first_slice] === 1'b1
          && in_ready[group][first_slice] !== 1'b1)
        start_wait[key]++;
      else
        start_wait[key] = 0;
      // a port not granted holds its first beat and one more in its skid
      if (source_stall[key] == 3 && !source_stall_allowed[key] && !in_core_block() && checks_on
          && !(source_dw[key] <= 2 * step && started_together(group, key)))
        report_error($sformatf("group %0d port %0d: ready low for three cycles inside TLP %0d (Ingress ready and admission)",
                               group, port, sequence_of(key, source_index[key])));

      if (source_busy[key] && in_valid[group][first_slice] === 1'b1 && in_ready[group][first_slice] === 1'b1) begin
        if (in_core_block())
          report_error($sformatf("group %0d port %0d: beat taken while the core is in reset (Resets of one domain)",
                                 group, port));
        // The TLP open when link_reset rose is taken to its end. Ready follows
        // link_reset through the same flops as link_up, so a start three edges
        // after the rise is still taken.
        if (link_reset[key] && cycle - link_reset_from[key] >= 4
            && (source_dw[key] == 0 || record_take_cycle[record_at(key, source_index[key])] - link_reset_from[key] >= 4))
          report_error($sformatf("group %0d port %0d: beat taken during link_reset (Replay timer, REPLAY_NUM and retraining)",
                                 group, port));
        if (source_dw[key] == 0) begin
          if (cycle >= start_block_from && cycle < start_block_until)
            report_error($sformatf("group %0d port %0d: TLP start taken during memory test (Memory test)", group, port));
          if (!link_up[key] && cycle - link_fall[key] >= 4)
            report_error($sformatf("group %0d port %0d: TLP start taken while link_up is low (Ingress ready and admission)",
                                   group, port));
          at = record_at(key, source_index[key]);
          record_length[at] = source_length[key];
          record_framing[at] = framing_of(key);
          record_uid[at] = source_uid[key];
          record_take_cycle[at] = cycle;
          record_first_beat[at] = beats_in[key];
          started[key] = source_index[key] + 1;
          if (source_fault[key] != FAULT_NONE && malformed_expected[group] < 16'hffff)
            malformed_expected[group]++;
        end
        beat_take_cycle[key * BEAT_SLOTS + (beats_in[key] & (BEAT_SLOTS - 1))] = cycle;
        beats_in[key]++;
        if (measuring[group]) begin
          ingress_eighths[group] += width;
          port_beats_in[key]++;
        end
        source_dw[key] += step;
        if (source_dw[key] >= source_length[key]) begin
          taken[key] = source_index[key] + 1;
          source_busy[key] = 1'b0;
          if (source_left[key] > 0)
            source_left[key]--;
          source_not_before[key] = cycle + source_gap[key];
          if (source_start_pause[key] > 0 && random_range(0, 99) < source_start_pause[key])
            source_not_before[key] += random_range(1, 8);
          if (discard_at_end[key])
            port_discard(key);
        end
      end
    end
  endfunction

  // next beat of every source of a group
  function automatic void source_drive(input int group);
    int width;
    int key;
    int slice;
    int low;
    int length;
    int step;
    logic [7:0] valid;
    logic [7:0] first;
    logic [7:0] last;
    logic [511:0] data;
    logic [23:0] tag;
    width = width_of(group);
    step = dw_per_beat(group);
    valid = '0;
    first = '0;
    last = '0;
    tag = '0;
    for (int s = 0; s < 16; s++)
      data[32*s +: 32] = data_word(cycle, s + 100);
    for (int port = 0; port < ports_of(group); port++) begin
      key = 8 * group + port;
      if (source_withdraw[key] && source_busy[key] && source_dw[key] == 0)
        source_busy[key] = 1'b0;
      source_withdraw[key] = 1'b0;
      if (!source_busy[key] && source_on[key] && source_left[key] != 0 && cycle >= source_not_before[key])
        create_tlp(key);
      for (int j = 0; j < width; j++)
        tag[3 * (port * width + j) +: 3] = 3'(port);
      // valid may drop between the beats of a TLP
      if (source_busy[key] && source_dw[key] > 0 && source_hold[key])
        continue;
      if (source_busy[key] && source_dw[key] > 0 && source_pause[key] > 0
          && random_range(0, 99) < source_pause[key])
        continue;
      if (source_busy[key]) begin
        length = source_length[key];
        for (int j = 0; j < width; j++) begin
          slice = port * width + j;
          low = source_dw[key] + 2 * j;
          if (low < length) begin
            valid[slice] = 1'b1;
            data[64 * slice +: 32] = (low == 0) ? framing_of(key) : data_word(source_uid[key], low);
            if (low + 1 < length)
              data[64 * slice + 32 +: 32] = data_word(source_uid[key], low + 1);
            first[slice] = (low == 0);
            last[slice] = (length - 1 <= low + 1);
          end
        end

        // flags and tags that disagree with the length field
        slice = port * width;
        case (source_fault[key])
          FAULT_TAG:
            if (source_dw[key] == 0)
              tag[3 * slice +: 3] = 3'(port ^ 1);
          FAULT_FIRST_MISSING:
            if (source_dw[key] == 0)
              first[slice] = 1'b0;
          FAULT_FIRST_EXTRA:
            if (source_dw[key] == step)
              first[slice] = 1'b1;
          FAULT_LAST_MISSING:
            if (source_dw[key] + step >= length)
              for (int j = 0; j < width; j++)
                last[slice + j] = 1'b0;
          FAULT_LAST_EXTRA:
            if (source_dw[key] == 0)
              last[slice + width - 1] = 1'b1;
          default: ;
        endcase
      end
    end
    next_valid[group] = valid;
    next_data[group] = data;
    next_port[group] = tag;
    next_first[group] = first;
    next_last[group] = last;
  endfunction

  // egress beat of one port against record `at`, from DW `offset`
  function automatic bit beat_matches(input int group, input int port, input int at, input int offset);
    int width;
    int slice;
    int low;
    int length;
    width = width_of(group);
    length = record_length[at];
    for (int j = 0; j < width; j++) begin
      slice = port * width + j;
      low = offset + 2 * j;
      if (out_valid[group][slice] !== (low < length))
        return 1'b0;
      if (low < length) begin
        if (out_data[group][64 * slice +: 32] !== expected_dw(at, low))
          return 1'b0;
        if (low + 1 < length && out_data[group][64 * slice + 32 +: 32] !== expected_dw(at, low + 1))
          return 1'b0;
        if (out_first[group][slice] !== (low == 0))
          return 1'b0;
        if (out_last[group][slice] !== (length - 1 <= low + 1))
          return 1'b0;
        if (out_port[group][3 * slice +: 3] !== 3'(port))
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string beat_difference(input int group, input int port, input int at, input int offset);
    int width;
    int slice;
    int low;
    int length;
    width = width_of(group);
    length = record_length[at];
    for (int j = 0; j < width; j++) begin
      slice = port * width + j;
      low = offset + 2 * j;
      if (out_valid[group][slice] !== (low < length))
        return $sformatf("slice %0d valid %b, expected %b", slice, out_valid[group][slice], low < length);
      if (low < length) begin
        if (out_data[group][64 * slice +: 32] !== expected_dw(at, low))
          return $sformatf("DW %0d is %h, expected %h", low, out_data[group][64 * slice +: 32], expected_dw(at, low));
        if (low + 1 < length && out_data[group][64 * slice + 32 +: 32] !== expected_dw(at, low + 1))
          return $sformatf("DW %0d is %h, expected %h", low + 1, out_data[group][64 * slice + 32 +: 32],
                           expected_dw(at, low + 1));
        if (out_first[group][slice] !== (low == 0))
          return $sformatf("slice %0d first %b at DW %0d", slice, out_first[group][slice], low);
        if (out_last[group][slice] !== (length - 1 <= low + 1))
          return $sformatf("slice %0d last %b at DW %0d of %0d", slice, out_last[group][slice], low, length);
        if (out_port[group][3 * slice +: 3] !== 3'(port))
          return $sformatf("slice %0d port tag %0d", slice, out_port[group][3 * slice +: 3]);
      end
    end
    return "no difference";
  endfunction

  // which stored TLP a first beat on the egress is
  function automatic int identify(input int group, input int port, input int key);
    int low;
    if (egress_cursor[key] < started[key] && beat_matches(group, port, record_at(key, egress_cursor[key]), 0))
      return egress_cursor[key];
    low = egress_cursor[key] - RECORDS + 1;
    if (low < base[key])
      low = base[key];
    for (int index = egress_cursor[key] - 1; index >= low; index--)
      if (beat_matches(group, port, record_at(key, index), 0))
        return index;
    return -1;
  endfunction

  // the link partner receives a whole TLP
  function automatic void partner_receive(input int key, input int index);
    if (index != receive_next[key])
      return;
    if (corrupt_next[key]) begin
      corrupt_next[key] = 1'b0;
      partner_nak_pending[key] = 1'b1;
      partner_nak_index[key] = index - 1;
      return;
    end
    receive_next[key] = index + 1;
    if (key % 8 == 0)
      received_at[(key / 8) * 64 + cycle % 64] = index;
    if (ack_mode[key / 8] == ACK_LATE) begin
      late_index[key].push_back(index);
      late_due[key].push_back(cycle + random_range(late_low[key / 8], late_high[key / 8]));
    end
  endfunction

  function automatic void egress_check(input int group);
    int width;
    int step;
    int key;
    int first_slice;
    int index;
    int at;
    int beat;
    int latency;
    bit any;
    width = width_of(group);
    step = dw_per_beat(group);
    received_at[group * 64 + cycle % 64] = -1;
    if (cycle <= RESET_ENTRY)
      return;
    if (checks_on && $isunknown(out_valid[group]))
      report_error($sformatf("group %0d: egress valid unknown", group));
    for (int port = 0; port < ports_of(group); port++) begin
      key = 8 * group + port;
      first_slice = port * width;

      // link_up fell: the TLP on the wire is cut and replayed later
      // Every TLP taken so far now leaves by the replay after link_up rises, the cut one
      // included, so none of them is judged as a pass-through beat.
      if (!link_up[key] && cycle - link_fall[key] >= 4) begin
        last_restart[key] = cycle;
        if (egress_in_tlp[key]) begin
          egress_in_tlp[key] = 1'b0;
          egress_cursor[key] = egress_index[key];
        end
      end

      any = 1'b0;
      for (int j = 0; j < width; j++)
        any = any | (out_valid[group][first_slice + j] === 1'b1);
      if (out_valid[group][first_slice] !== 1'b1) begin
        if (any)
          report_error($sformatf("group %0d port %0d: egress slice valid while the port's first slice is idle (Port groups and slices)",
                                 group, port));
        continue;
      end
      if (cycle > core_block_from && cycle < core_block_until) begin
        report_error($sformatf("group %0d port %0d: egress active during core reset (Resets of one domain)", group, port));
        continue;
      end
      if (!link_up[key] && cycle - link_fall[key] >= 4) begin
        report_error($sformatf("group %0d port %0d: egress active %0d cycles after link_up fell (Egress)",
                               group, port, cycle - link_fall[key]));
        continue;
      end
      if (egress_garbage[key] && out_first[group][first_slice] !== 1'b1)
        continue;
      egress_garbage[key] = 1'b0;

      if (!egress_in_tlp[key]) begin
        if (out_first[group][first_slice] !== 1'b1) begin
          report_error($sformatf("group %0d port %0d: egress beat outside a TLP without first (Port groups and slices)",
                                 group, port));
          egress_garbage[key] = 1'b1;
          continue;
        end
        index = identify(group, port, key);
        if (index < 0) begin
          report_error($sformatf("group %0d port %0d: egress TLP with framing %h matches no TLP taken, next expected sequence %0d%s (Egress)",
                                 group, port, out_data[group][64 * first_slice +: 32], sequence_of(key, egress_cursor[key]),
                                 (egress_cursor[key] < started[key])
                                   ? {", ", beat_difference(group, port, record_at(key, egress_cursor[key]), 0)} : ""));
          egress_garbage[key] = 1'b1;
          continue;
        end

        if (index < egress_cursor[key]) begin
          restart_count[key]++;
          if (replay_blocked[key])
            report_error($sformatf("group %0d port %0d: replay from %0d after a REPLAY_NUM rollover, before link_up fell and rose (Replay timer, REPLAY_NUM and retraining)",
                                   group, port, sequence_of(key, index)));
          if (expect_restart[key] >= 0 && index != expect_restart[key])
            report_error($sformatf("group %0d port %0d: replay starts at sequence %0d, expected %0d (Egress)",
                                   group, port, sequence_of(key, index), sequence_of(key, expect_restart[key])));
          if (index > acked[key] + 1)
            report_error($sformatf("group %0d port %0d: replay starts at sequence %0d, after the first unacknowledged %0d (Egress)",
                                   group, port, sequence_of(key, index), sequence_of(key, acked[key] + 1)));
          if (index < floor_old[key])
            report_error($sformatf("group %0d port %0d: replay starts at sequence %0d, acknowledged long before (Egress)",
                                   group, port, sequence_of(key, index)));
          if (replay_cause[key])
            replay_cause[key] = 1'b0;
          else if (timer_possible(key)) begin
            if (replay_num[key] == 3)
              report_error($sformatf("group %0d port %0d: timeout replayed where REPLAY_NUM should roll over (Replay timer, REPLAY_NUM and retraining)",
                                     group, port));
            replay_num[key] = (replay_num[key] + 1) & 3;
          end
          else
            report_error($sformatf("group %0d port %0d: replay from sequence %0d with no NAK, timeout or link_up rise (Egress)",
                                   group, port, sequence_of(key, index)));
          expect_restart[key] = -1;
          last_restart[key] = cycle;
        end
        else begin
          if (replay_cause[key] && index <= cause_limit[key])
            replay_cause[key] = 1'b0;
          if (expect_restart[key] >= 0 && index == expect_restart[key])
            expect_restart[key] = -1;
        end
        egress_in_tlp[key] = 1'b1;
        egress_index[key] = index;
        egress_dw[key] = 0;
        egress_bad[key] = 1'b0;
      end

      at = record_at(key, egress_index[key]);
      if (!egress_bad[key] && !beat_matches(group, port, at, egress_dw[key])) begin
        report_error($sformatf("group %0d port %0d: TLP %0d differs at DW %0d, %s (Egress)", group, port,
                               sequence_of(key, egress_index[key]), egress_dw[key],
                               beat_difference(group, port, at, egress_dw[key])));
        egress_bad[key] = 1'b1;
      end

      // first transmission or replay, and pass-through latency
      beat = record_first_beat[at] + egress_dw[key] / step;
      if (beat < egress_next_new[key]) begin
        if (measuring[group])
          replay_eighths[group] += width;
        timer_ref[key] = cycle;
        egress_replay_end[key] = cycle;
      end
      else begin
        if (beat != egress_next_new[key] && !egress_bad[key])
          report_error($sformatf("group %0d port %0d: %0d beats skipped on the egress (Egress)", group, port,
                                 beat - egress_next_new[key]));
        egress_next_new[key] = beat + 1;
        if (record_take_cycle[at] > last_restart[key]) begin
          latency = cycle - beat_take_cycle[key * BEAT_SLOTS + (beat & (BEAT_SLOTS - 1))];
          if (latency != 3)
            report_error($sformatf("group %0d port %0d: pass-through beat left %0d cycles after it was taken, expected 3 (Egress)",
                                   group, port, latency));
          if (latency > latency_max)
            latency_max = latency;
          latency_beats++;
        end
      end
      if (measuring[group]) begin
        egress_eighths[group] += width;
        port_beats_out[key]++;
      end
      egress_last_cycle[key] = cycle;

      egress_dw[key] += step;
      if (egress_dw[key] >= record_length[at]) begin
        egress_in_tlp[key] = 1'b0;
        egress_cursor[key] = egress_index[key] + 1;
        if (!egress_bad[key])
          partner_receive(key, egress_index[key]);

        // a new TLP a set number of cycles after a replay has ended
        if (gap_after_replay[key] >= 0 && restart_count[key] > gap_restarts[key] && egress_cursor[key] >= started[key]) begin
          source_not_before[key] = cycle + gap_after_replay[key];
          source_min_length[key] = 16;
          source_max_length[key] = 16;
          source_left[key] = 1;
          source_on[key] = 1'b1;
          gap_after_replay[key] = -1;
        end
      end
    end
  endfunction

  // DLLP taken by the intake, judged as the ACK and NAK rules say
  function automatic void accept_dllp(input int group, input bit nak, input int port, input int number);
    int key;
    int acked_number;
    int next_number;
    int distance;
    key = 8 * group + port;
    acked_number = sequence_of(key, acked[key]);
    next_number = sequence_of(key, taken[key]);
    dllp_accepted[group]++;
    if ((link_reset[key] && cycle - link_reset_from[key] >= 3)
        || ((number - acked_number) & 4095) > ((next_number - 1 - acked_number) & 4095)) begin
      if (dropped_expected[group] < 16'hffff)
        dropped_expected[group]++;
      return;
    end
    distance = (number - acked_number) & 4095;
    if (distance != 0) begin
      acked[key] += distance;
      replay_num[key] = 0;
      timer_ref[key] = cycle;
      if (measuring[group] && !nak)
        purge_count[group]++;
    end
    if (nak) begin
      if (replay_num[key] == 3) begin
        replay_num[key] = 0;
        retrain_expected[key] = cycle;
        replay_blocked[key] = 1'b1;
      end
      else begin
        replay_num[key]++;
        if (!replay_blocked[key] && acked[key] + 1 < started[key]) begin
          if (!replay_cause[key])
            cause_limit[key] = acked[key] + 1;
          replay_cause[key] = 1'b1;
        end
      end
      if (receive_next[key] > acked[key] + 1)
        receive_next[key] = acked[key] + 1;
    end
  endfunction

  function automatic void offer_dllp(input int group, input bit nak, input int port, input int number);
    dllp_offered[group] = 1'b1;
    dllp_offer_nak[group] = nak;
    dllp_offer_port[group] = port;
    dllp_offer_sequence[group] = number & 4095;
  endfunction

  // the link partner's next DLLP
  function automatic void dllp_choose(input int group);
    int key;
    int port;
    int value;
    int index;
    if (dllp_offered[group])
      return;
    if (forced_dllp[group].size() > 0) begin
      value = forced_dllp[group].pop_front();
      offer_dllp(group, value[16], (value >> 12) & 7, value & 4095);
      return;
    end
    for (port = 0; port < ports_of(group); port++) begin
      key = 8 * group + port;
      if (partner_nak_pending[key]) begin
        partner_nak_pending[key] = 1'b0;
        offer_dllp(group, 1'b1, port, sequence_of(key, partner_nak_index[key]));
        return;
      end
    end
    case (ack_mode[group])
      ACK_NEWEST, ACK_EACH:
        for (int i = 0; i < ports_of(group); i++) begin
          port = (ack_turn[group] + i) % ports_of(group);
          key = 8 * group + port;
          if (!ack_hold[key] && receive_next[key] - 1 > acked[key]) begin
            index = (ack_mode[group] == ACK_EACH) ? acked[key] + 1 : receive_next[key] - 1;
            offer_dllp(group, 1'b0, port, sequence_of(key, index));
            ack_turn[group] = port + 1;
            return;
          end
        end
      // each TLP acknowledged its own lag after it was received
      ACK_LATE:
        for (int i = 0; i < ports_of(group); i++) begin
          port = (ack_turn[group] + i) % ports_of(group);
          key = 8 * group + port;
          index = -1;
          while (late_due[key].size() > 0 && late_due[key][0] <= cycle) begin
            index = late_index[key].pop_front();
            void'(late_due[key].pop_front());
          end
          if (!ack_hold[key] && index > acked[key]) begin
            offer_dllp(group, 1'b0, port, sequence_of(key, index));
            ack_turn[group] = port + 1;
            return;
          end
        end
      ACK_LAG: begin
        key = 8 * group;
        index = received_at[group * 64 + (cycle - ack_lag[group]) % 64];
        if (index >= 0 && index > acked[key] && !ack_hold[key]) begin
          offer_dllp(group, 1'b0, 0, sequence_of(key, index));
          return;
        end
      end
      default: ;
    endcase
    if (ack_filler[group] && ack_mode[group] != ACK_OFF) begin
      port = ack_turn[group] % ports_of(group);
      key = 8 * group + port;
      offer_dllp(group, 1'b0, port, sequence_of(key, acked[key]));
      ack_turn[group] = port + 1;
    end
  endfunction

  function automatic void retrain_check();
    if (cycle <= RESET_ENTRY)
      return;
    if (checks_on && $isunknown(retrain_request))
      report_error("retrain_request unknown");
    for (int key = 0; key < KEYS; key++) begin
      if (retrain_request[key] === 1'b1) begin
        if (retrain_last[key])
          report_error($sformatf("port %0d: retrain_request high for more than one cycle (Replay timer, REPLAY_NUM and retraining)", key));
        else begin
          retrain_count[key]++;
          if (retrain_expected[key] >= 0)
            retrain_expected[key] = -1;
          else if (replay_num[key] == 3 && timer_possible(key)) begin
            replay_num[key] = 0;
            replay_blocked[key] = 1'b1;
          end
          else
            report_error($sformatf("group %0d port %0d: retrain_request with REPLAY_NUM at %0d (Replay timer, REPLAY_NUM and retraining)",
                                   key / 8, key % 8, replay_num[key]));
        end
      end
      retrain_last[key] = (retrain_request[key] === 1'b1);
      if (retrain_expected[key] >= 0 && cycle > retrain_expected[key] + 64) begin
        report_error($sformatf("group %0d port %0d: no retrain_request after a NAK rolled REPLAY_NUM over (Replay timer, REPLAY_NUM and retraining)",
                               key / 8, key % 8));
        retrain_expected[key] = -1;
      end
    end
  endfunction

  // level checks on the readies
  function automatic void ready_check();
    bit quiet;
    for (int g = 0; g < GROUPS; g++) begin
      if (checks_on && ($isunknown(in_ready[g]) || $isunknown(dllp_ready[g])))
        report_error($sformatf("group %0d: ready unknown", g));
      quiet = in_core_block() || (cycle >= quiet_from[g] && cycle < quiet_until[g]);
      if (quiet && (in_ready[g] !== 8'h00 || dllp_ready[g] !== 1'b0))
        report_error($sformatf("group %0d: ready high (ingress %b, DLLP %b) while %s", g, in_ready[g], dllp_ready[g],
                               in_core_block() ? "the core is in reset (Resets of one domain)" : "the group must be quiet (Memory test, Register ring)"));
      if (!quiet && ready_rise[g] < 0 && cycle >= core_block_until && in_ready[g] != 8'h00)
        ready_rise[g] = cycle;
      if (dllp_ready_rise[g] < 0 && cycle >= core_block_until && dllp_ready[g] === 1'b1)
        dllp_ready_rise[g] = cycle;
    end
  endfunction

  // link and reset pins follow what the tests want
  function automatic void pins_follow();
    for (int key = 0; key < KEYS; key++) begin
      if (link_up_want[key] != link_up_seen[key]) begin
        if (!link_up_want[key])
          link_fall[key] = cycle + 1;
        else begin
          link_rise[key] = cycle + 1;
          link_fall[key] = FOREVER;
          replay_blocked[key] = 1'b0;
          if (acked[key] + 1 < started[key]) begin
            if (!replay_cause[key])
              cause_limit[key] = acked[key] + 1;
            replay_cause[key] = 1'b1;
          end
        end
      end
      if (link_reset_want[key] != link_reset_seen[key]) begin
        if (link_reset_want[key])
          link_reset_from[key] = cycle + 1;
        else begin
          // A TLP still open when link_reset falls is taken to its end and
          // discarded with the rest, so the port numbers from 0 after it.
          link_reset_from[key] = FOREVER;
          if (source_busy[key] && source_dw[key] > 0)
            discard_at_end[key] = 1'b1;
          else
            port_discard(key);
        end
      end
    end
    link_up_seen = link_up_want;
    link_reset_seen = link_reset_want;

    if (rst_n_want != rst_n_seen) begin
      if (!rst_n_want) begin
        core_block_from = cycle + 4;
        core_block_until = FOREVER;
        core_discard_at = cycle + 4;
      end
      else
        core_block_until = cycle + 1 + 256;
      for (int g = 0; g < GROUPS; g++) begin
        ready_rise[g] = -1;
        dllp_ready_rise[g] = -1;
        dllp_first_take[g] = -1;
      end
      for (int key = 0; key < KEYS; key++)
        port_ready_rise[key] = -1;
    end
    rst_n_seen = rst_n_want;
  endfunction

  // Offered DLLPs are swapped for one that does nothing, so the first one
  // taken after a reset is in the window.
  function automatic void core_discard();
    for (int key = 0; key < KEYS; key++)
      port_discard(key);
    for (int g = 0; g < GROUPS; g++) begin
      dropped_expected[g] = 0;
      malformed_expected[g] = 0;
      forced_dllp[g].delete();
      if (dllp_offered[g])
        offer_dllp(g, 1'b0, 0, 4095);
    end
  endfunction

  // pin trace for a window of cycles, +trace_from=N +trace_to=M
  int trace_from = FOREVER;
  int trace_to = 0;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  function automatic void trace_pins();
    for (int g = 0; g < GROUPS; g++)
      $display("trace %0d group %0d: in valid %b ready %b first %b last %b | out valid %b first %b last %b | dllp %b%b %0d/%0d",
               cycle, g, in_valid[g], in_ready[g], in_first[g], in_last[g], out_valid[g], out_first[g], out_last[g],
               dllp_valid[g], dllp_ready[g], dllp_port[g], dllp_sequence[g]);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle >= trace_from && cycle <= trace_to)
      trace_pins();
    for (int g = 0; g < GROUPS; g++)
      if (dllp_valid[g] === 1'b1 && dllp_ready[g] === 1'b1) begin
        if (in_core_block())
          report_error($sformatf("group %0d: DLLP taken while the core is in reset (Resets of one domain)", g));
        if (cycle >= start_block_from && cycle < start_block_until)
          report_error($sformatf("group %0d: DLLP taken during memory test (Memory test)", g));
        if (dllp_first_take[g] < 0 && cycle >= core_block_until)
          dllp_first_take[g] = cycle;
        dllp_offered[g] = 1'b0;
        accept_dllp(g, dllp_nak[g], int'(dllp_port[g]), int'(dllp_sequence[g]));
      end
    for (int g = 0; g < GROUPS; g++) begin
      ingress_accept(g);
      egress_check(g);
    end
    retrain_check();
    ready_check();
    if (cycle == core_discard_at)
      core_discard();
    if (cycle % 128 == 0)
      for (int key = 0; key < KEYS; key++) begin
        floor_old[key] = floor_new[key];
        floor_new[key] = acked[key] + 1;
      end
    pins_follow();
    for (int g = 0; g < GROUPS; g++) begin
      source_drive(g);
      dllp_choose(g);
    end
  end

  always @(negedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      in_ready[g] = pin_in_ready[g];
      out_valid[g] = pin_out_valid[g];
      out_data[g] = pin_out_data[g];
      out_port[g] = pin_out_port[g];
      out_first[g] = pin_out_first[g];
      out_last[g] = pin_out_last[g];
      dllp_ready[g] = pin_dllp_ready[g];
      in_valid[g] = next_valid[g];
      in_data[g] = next_data[g];
      in_port[g] = next_port[g];
      in_first[g] = next_first[g];
      in_last[g] = next_last[g];
      dllp_valid[g] = dllp_offered[g];
      dllp_nak[g] = dllp_offer_nak[g];
      dllp_port[g] = 3'(dllp_offer_port[g]);
      dllp_sequence[g] = 12'(dllp_offer_sequence[g]);
    end
    retrain_request = pin_retrain_request;
    link_up = link_up_seen;
    link_reset = link_reset_seen;
    rst_n = rst_n_seen;
  end

  // shared test tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void measure_start(input int group);
    measuring[group] = 1'b1;
    measure_from[group] = cycle;
    ingress_eighths[group] = 0;
    egress_eighths[group] = 0;
    purge_count[group] = 0;
    replay_eighths[group] = 0;
    for (int port = 0; port < 8; port++) begin
      port_beats_in[8 * group + port] = 0;
      port_beats_out[8 * group + port] = 0;
    end
  endfunction

  function automatic void measure_stop(input int group);
    measuring[group] = 1'b0;
    measure_cycles[group] = cycle - measure_from[group];
  endfunction

  function automatic real per_kcycle(input int eighths, input int group);
    return (real'(eighths) / 8.0) * 1000.0 / real'(measure_cycles[group]);
  endfunction

  function automatic void sources(input int group, input bit on, input int min_length, input int max_length);
    for (int port = 0; port < 8; port++) begin
      source_on[8 * group + port] = on && (port < ports_of(group));
      source_min_length[8 * group + port] = min_length;
      source_max_length[8 * group + port] = max_length;
      source_left[8 * group + port] = -1;
    end
  endfunction

  function automatic bit port_sent(input int key);
    return !egress_in_tlp[key] && egress_cursor[key] >= started[key];
  endfunction

  function automatic bit port_idle(input int key);
    return !source_busy[key] && !egress_in_tlp[key] && egress_cursor[key] >= started[key];
  endfunction

  function automatic bit port_settled(input int key);
    return port_idle(key) && receive_next[key] == taken[key] && acked[key] == taken[key] - 1;
  endfunction

  // wait until the chosen ports have sent everything, and been acknowledged if asked
  task automatic wait_settled(input int group, input int port_mask, input bit acknowledged, input int limit,
                              input string what);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int port = 0; port < 8; port++)
        if (port_mask[port]) begin
          if (acknowledged ? !port_settled(8 * group + port) : !port_idle(8 * group + port))
            done = 1'b0;
        end
      if (!done) begin
        if (waited >= limit) begin
          for (int port = 0; port < 8; port++)
            if (port_mask[port] && !port_settled(8 * group + port))
              report_error($sformatf("group %0d port %0d: %s did not finish in %0d cycles (taken %0d, sent up to %0d, received %0d, acknowledged %0d)",
                                     group, port, what, limit, sequence_of(8 * group + port, taken[8 * group + port]),
                                     sequence_of(8 * group + port, egress_cursor[8 * group + port]),
                                     sequence_of(8 * group + port, receive_next[8 * group + port]),
                                     sequence_of(8 * group + port, acked[8 * group + port] + 1)));
          return;
        end
        @(posedge clk);
        waited++;
      end
    end
  endtask

  function automatic int all_ports(input int group);
    return (1 << ports_of(group)) - 1;
  endfunction

  // A start that is offered but not yet taken is withdrawn by the clocked
  // process, after it has looked at the handshake of that edge.
  task automatic stop_sources(input int group);
    for (int port = 0; port < 8; port++) begin
      source_on[8 * group + port] = 1'b0;
      source_withdraw[8 * group + port] = 1'b1;
    end
    @(posedge clk);
    while (1'b1) begin
      bit busy;
      busy = 1'b0;
      for (int port = 0; port < 8; port++)
        busy = busy | source_busy[8 * group + port];
      if (!busy)
        break;
      @(posedge clk);
    end
  endtask

  task automatic inject_dllp(input int group, input bit nak, input int port, input int number);
    forced_dllp[group].push_back((int'(nak) << 16) | (port << 12) | (number & 4095));
  endtask

  function automatic void arm_gap(input int key, input int gap);
    gap_restarts[key] = restart_count[key];
    gap_after_replay[key] = gap;
  endfunction

  task automatic wait_restart(input int key, input int restarts_before, input int limit, input string what);
    int waited;
    waited = 0;
    while (restart_count[key] == restarts_before) begin
      if (waited >= limit) begin
        report_error($sformatf("group %0d port %0d: %s: no replay within %0d cycles", key / 8, key % 8, what, limit));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  // wait until a replay that has started on a port has sent its last beat
  task automatic wait_replay(input int key, input int restarts_before, input int limit, input string what);
    int waited;
    waited = 0;
    while (restart_count[key] == restarts_before || !port_idle(key)) begin
      if (waited >= limit) begin
        report_error($sformatf("group %0d port %0d: %s: no complete replay within %0d cycles (restarts %0d)",
                               key / 8, key % 8, what, limit, restart_count[key] - restarts_before));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask
