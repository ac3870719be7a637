-- Replay messages of one port: the transmitter, a lossy link and the link partner

-- Sequence numbers run modulo 8 instead of 4096. The window keeps fewer than
-- half of them outstanding, as the descriptor window does for 4096.
const
  SEQ_MOD: 8;
  WINDOW: 3;
  TAGS: 16;
  CHANNEL: 2;

type
  seq_t: 0..SEQ_MOD-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  channel_count_t: 0..CHANNEL;
  channel_slot_t: 0..CHANNEL-1;
  replay_t: enum { replay_idle, replay_pending, replay_running };

  tlp_t: record
    seq: seq_t;
    tag: tag_t;
  end;

  dllp_t: record
    nak: boolean;
    seq: seq_t;
  end;

var
  -- top: sequence numbers, REPLAY_NUM, link state
  ackd_seq: seq_t;
  next_transmit_seq: seq_t;
  replay_num: 0..3;
  retrain_wait: boolean;
  link_up: boolean;

  -- partition: stored TLPs from the newest one freed, replay
  released_seq: seq_t;
  held_purge: seq_t;
  stored: array[slot_t] of tag_t;
  replay: replay_t;
  replay_next: count_t;

  -- link, in order and lossy
  to_partner: array[channel_slot_t] of tlp_t;
  to_partner_count: channel_count_t;
  to_transmitter: array[channel_slot_t] of dllp_t;
  to_transmitter_count: channel_count_t;

  -- link partner
  next_receive_seq: seq_t;
  nak_scheduled: boolean;
  ack_due: boolean;

  -- checking only
  issue_tag: tag_t;
  expected_tag: tag_t;
  replays_since_ack: 0..4;
  link_cycled: boolean;

-- common functions
function seq_distance(newer: seq_t; older: seq_t): seq_t;
begin
  return (newer - older + SEQ_MOD) % SEQ_MOD;
end;

function stored_count(): count_t;
begin
  return seq_distance(next_transmit_seq, released_seq) - 1;
end;

function outstanding(): count_t;
begin
  return seq_distance(next_transmit_seq, ackd_seq) - 1;
end;

function in_window(s: seq_t): boolean;
begin
  return seq_distance(s, ackd_seq) <= outstanding();
end;

function delivered(t: tag_t): boolean;
begin
  return (expected_tag - t - 1 + TAGS) % TAGS < TAGS / 2;
end;

procedure send_tlp(s: seq_t; t: tag_t);
begin
  -- a full channel stands for a TLP lost on the wire
  if to_partner_count < CHANNEL then
    to_partner[to_partner_count].seq := s;
    to_partner[to_partner_count].tag := t;
    to_partner_count := to_partner_count + 1;
  end;
end;

procedure send_dllp(nak: boolean; s: seq_t);
begin
  if to_transmitter_count < CHANNEL then
    to_transmitter[to_transmitter_count].nak := nak;
    to_transmitter[to_transmitter_count].seq := s;
    to_transmitter_count := to_transmitter_count + 1;
  end;
end;

procedure pop_to_partner();
begin
  for i: channel_slot_t do
    if i < to_partner_count - 1 then
      to_partner[i] := to_partner[i + 1];
    end;
  end;
  to_partner_count := to_partner_count - 1;
  undefine to_partner[to_partner_count];
end;

procedure pop_to_transmitter();
begin
  for i: channel_slot_t do
    if i < to_transmitter_count - 1 then
      to_transmitter[i] := to_transmitter[i + 1];
    end;
  end;
  to_transmitter_count := to_transmitter_count - 1;
  undefine to_transmitter[to_transmitter_count];
end;

-- free every stored TLP up to s
procedure apply_purge(s: seq_t);
var
  freed: count_t;
begin
  freed := seq_distance(s, released_seq);
  assert freed <= stored_count() "purge beyond the stored TLPs";
  for i: slot_t do
    if i < freed then
      assert delivered(stored[i]) "a TLP is freed before the partner has it";
    end;
  end;
  for i: slot_t do
    if i + freed < stored_count() then
      stored[i] := stored[i + freed];
    else
      undefine stored[i];
    end;
  end;
  released_seq := s;
end;

procedure apply_held_purge();
begin
  if !isundefined(held_purge) then
    apply_purge(held_purge);
    undefine held_purge;
  end;
end;

procedure purge(s: seq_t);
begin
  if replay = replay_running then
    held_purge := s;
  else
    apply_purge(s);
  end;
end;

procedure end_replay();
begin
  replay := replay_idle;
  undefine replay_next;
  apply_held_purge();
end;

-- a NAK or a timeout
procedure counted_replay();
begin
  if retrain_wait then
    -- the replay on the rise of link_up covers it
    return;
  end;

  replays_since_ack := replays_since_ack + 1;
  if replay_num = 3 then
    assert replays_since_ack = 4 "retrain request without four replays";
    assert link_cycled "second retrain request before the link went down";
    replay_num := 0;
    replays_since_ack := 0;
    retrain_wait := true;
    link_cycled := false;
    if replay = replay_running then
      end_replay();
    end;
    replay := replay_pending;
    return;
  end;
  replay_num := replay_num + 1;

  if replay = replay_running then
    -- restart: the running replay ends here, so its held purge applies first
    apply_held_purge();
    replay_next := 0;
    if stored_count() = 0 then
      end_replay();
    end;
  else
    replay := replay_pending;
  end;
end;

startstate
begin
  ackd_seq := SEQ_MOD - 1;
  next_transmit_seq := 0;
  replay_num := 0;
  retrain_wait := false;
  link_up := true;
  released_seq := SEQ_MOD - 1;
  undefine held_purge;
  undefine stored;
  replay := replay_idle;
  undefine replay_next;
  undefine to_partner;
  to_partner_count := 0;
  undefine to_transmitter;
  to_transmitter_count := 0;
  next_receive_seq := 0;
  nak_scheduled := false;
  ack_due := false;
  issue_tag := 0;
  expected_tag := 0;
  replays_since_ack := 0;
  link_cycled := true;
end;

-- transmitter
rule "take a TLP"
  link_up & replay = replay_idle & !retrain_wait & stored_count() < WINDOW
==>
begin
  stored[stored_count()] := issue_tag;
  send_tlp(next_transmit_seq, issue_tag);
  next_transmit_seq := (next_transmit_seq + 1) % SEQ_MOD;
  issue_tag := (issue_tag + 1) % TAGS;
end;

rule "replay timer expires"
  link_up & replay = replay_idle & !retrain_wait & outstanding() > 0
==>
begin
  counted_replay();
end;

rule "replay starts"
  link_up & replay = replay_pending & !retrain_wait
==>
begin
  apply_held_purge();
  assert released_seq = ackd_seq "replay starts behind an applied ACK";
  if stored_count() = 0 then
    replay := replay_idle;
  else
    replay := replay_running;
    replay_next := 0;
  end;
end;

rule "replay sends a TLP"
  link_up & replay = replay_running
==>
begin
  assert !retrain_wait "replay into a retraining link";
  send_tlp((released_seq + 1 + replay_next) % SEQ_MOD, stored[replay_next]);
  replay_next := replay_next + 1;
  if replay_next = stored_count() then
    end_replay();
  end;
end;

rule "transmitter takes a DLLP"
  to_transmitter_count > 0
==>
var
  dllp: dllp_t;
begin
  dllp := to_transmitter[0];
  pop_to_transmitter();

  if !in_window(dllp.seq) then
    error "DLLP outside the window";
  end;

  if dllp.seq != ackd_seq then
    ackd_seq := dllp.seq;
    purge(dllp.seq);
    replay_num := 0;
    replays_since_ack := 0;
  end;

  if dllp.nak then
    counted_replay();
  end;
end;

-- link state
rule "link goes down"
  link_up
==>
begin
  link_up := false;
  if replay = replay_running then
    end_replay();
    replay := replay_pending;
  end;
end;

rule "link comes up"
  !link_up
==>
begin
  link_up := true;
  link_cycled := true;
  retrain_wait := false;
  if stored_count() > 0 then
    replay := replay_pending;
  end;
end;

-- The data link only goes down with the physical link, so link_up falls with it.
rule "link reset"
  true
==>
begin
  link_up := false;
  ackd_seq := SEQ_MOD - 1;
  next_transmit_seq := 0;
  replay_num := 0;
  retrain_wait := false;
  released_seq := SEQ_MOD - 1;
  undefine held_purge;
  undefine stored;
  replay := replay_idle;
  undefine replay_next;
  undefine to_partner;
  to_partner_count := 0;
  undefine to_transmitter;
  to_transmitter_count := 0;
  next_receive_seq := 0;
  nak_scheduled := false;
  ack_due := false;
  issue_tag := 0;
  expected_tag := 0;
  replays_since_ack := 0;
end;

-- link partner, after the data link layer receive rules of the PCI Express Base Specification
ruleset corrupted: boolean do
  rule "partner takes a TLP"
    to_partner_count > 0
  ==>
  var
    tlp: tlp_t;
    behind: seq_t;
  begin
    tlp := to_partner[0];
    pop_to_partner();
    behind := seq_distance(next_receive_seq, tlp.seq);

    if !corrupted & tlp.seq = next_receive_seq then
      assert tlp.tag = expected_tag "TLP out of order at the partner";
      next_receive_seq := (next_receive_seq + 1) % SEQ_MOD;
      expected_tag := (expected_tag + 1) % TAGS;
      nak_scheduled := false;
      ack_due := true;
    elsif !corrupted & behind >= 1 & behind <= SEQ_MOD / 2 then
      ack_due := true;
    elsif !nak_scheduled then
      nak_scheduled := true;
      send_dllp(true, (next_receive_seq - 1 + SEQ_MOD) % SEQ_MOD);
    end;
  end;
end;

rule "partner sends an ACK"
  link_up & ack_due
==>
begin
  ack_due := false;
  send_dllp(false, (next_receive_seq - 1 + SEQ_MOD) % SEQ_MOD);
end;

-- losses
rule "TLP lost"
  to_partner_count > 0
==>
begin
  pop_to_partner();
end;

rule "DLLP lost"
  to_transmitter_count > 0
==>
begin
  pop_to_transmitter();
end;

-- properties
invariant "stored TLPs fit the window"
  stored_count() <= WINDOW & outstanding() <= stored_count();

invariant "held purge only during a replay"
  isundefined(held_purge) | replay = replay_running;

invariant "partner never ahead of the transmitter"
  seq_distance(next_transmit_seq, next_receive_seq) <= stored_count();

liveness "every TLP acknowledged"
  outstanding() = 0 & replay = replay_idle & link_up;
