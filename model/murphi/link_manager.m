-- Link manager of one partition, one rule firing per clock cycle

-- A block holds 2 units here (8 words in the design) and the ordinal counts
-- modulo the pool size, as 8-bit ordinals do for 256 blocks.
const
  PORTS: 2;
  BLOCKS: 4;
  UNITS: 2;
  MAX_LENGTH: 3;
  MAX_RESERVE: 2;
  ORDINALS: 4;
  WINDOW: 2;
  TAGS: 4;
  QUEUE: 2;
  PIPE: 1;
  STALL_LIMIT: 3;
  FREE: PORTS;
  QUEUED: PORTS + 1;

type
  port_t: 0..PORTS-1;
  block_t: 0..BLOCKS-1;
  unit_t: 0..UNITS-1;
  offset_t: 0..UNITS;
  ordinal_t: 0..ORDINALS-1;
  length_t: 1..MAX_LENGTH;
  input_t: 0..MAX_LENGTH;
  remaining_t: 0..MAX_LENGTH;
  index_t: 0..MAX_LENGTH-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..WINDOW-1;
  stored_t: 0..WINDOW;
  owner_t: 0..PORTS+1;
  count_t: 0..BLOCKS;
  queue_slot_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  pipe_slot_t: 0..PIPE-1;
  mode_t: enum { pass, replay_pending, replay_running, draining };
  command_t: enum { no_command, purge_oldest, replay_command, flush_command };

  data_t: record
    tag: tag_t;
    index: index_t;
    last: boolean;
  end;

  tlp_record_t: record
    complete: boolean;
    sent: boolean;
    last_block: block_t;
    before_last: block_t;
    last_ordinal: ordinal_t;
    end_offset: unit_t;
  end;

  queue_entry_t: record
    block: block_t;
    follows: block_t;
  end;

  port_state_t: record
    mode: mode_t;
    replay_again: boolean;

    -- ingress and admission
    admit: boolean;
    held_length: length_t;
    remaining: remaining_t;
    index: index_t;
    reserved: 0..MAX_RESERVE+1;
    stall: 0..STALL_LIMIT+1;
    read_wait: 0..STALL_LIMIT+1;

    -- stored TLPs and purges
    next_tag: tag_t;
    oldest_tag: tag_t;
    stored: stored_t;
    tlp: array[slot_t] of tlp_record_t;
    purge_tag: tag_t;
    purge_flush: boolean;

    -- chain
    release_block: block_t;
    release_ordinal: ordinal_t;
    release_offset: offset_t;
    write_block: block_t;
    write_ordinal: ordinal_t;
    write_offset: offset_t;
    previous_block: block_t;
    spare: block_t;
    append_from: block_t;
    append_to: block_t;

    -- replay read context and the pool path to the egress
    read_block: block_t;
    read_offset: offset_t;
    read_next: block_t;
    pipe: array[pipe_slot_t] of data_t;
    egress_tag: tag_t;
    egress_index: index_t;
  end;

var
  link: array[block_t] of block_t;
  free_head: block_t;
  head_follows: block_t;
  head_next: block_t;
  next_follows: block_t;
  free_tail: block_t;
  free_count: count_t;
  queue: array[queue_slot_t] of queue_entry_t;
  queue_count: queue_count_t;
  port: array[port_t] of port_state_t;

  -- checking only
  owner: array[block_t] of owner_t;
  content: array[block_t] of array[unit_t] of data_t;
  any_write: boolean;
  link_busy: boolean;
  reads: 0..2;

-- pool figures
function reserved_total(): 0..PORTS*(MAX_RESERVE+1);
var
  total: 0..PORTS*(MAX_RESERVE+1);
begin
  total := 0;
  for p: port_t do
    total := total + port[p].reserved;
  end;
  return total;
end;

function unpromised(): -PORTS*(MAX_RESERVE+1)..BLOCKS;
begin
  return free_count + queue_count - reserved_total();
end;

function has_chain(p: port_t): boolean;
begin
  return !isundefined(port[p].release_block);
end;

function tail_block(p: port_t): block_t;
begin
  if !isundefined(port[p].spare) then
    return port[p].spare;
  end;
  return port[p].write_block;
end;

function tail_ordinal(p: port_t): ordinal_t;
begin
  if !isundefined(port[p].spare) then
    return (port[p].write_ordinal + 1) % ORDINALS;
  end;
  return port[p].write_ordinal;
end;

function chain_length(p: port_t): count_t;
begin
  if !has_chain(p) then
    return 0;
  end;
  return (tail_ordinal(p) - port[p].release_ordinal + ORDINALS) % ORDINALS + 1;
end;

function chain_next(p: port_t; b: block_t): block_t;
begin
  if !isundefined(port[p].append_from) then
    if port[p].append_from = b then
      return port[p].append_to;
    end;
  end;
  return link[b];
end;

function slot_of(t: tag_t): slot_t;
begin
  return t % WINDOW;
end;

function is_stored(p: port_t; t: tag_t): boolean;
begin
  return (t - port[p].oldest_tag + TAGS) % TAGS < port[p].stored;
end;

function has_room(p: port_t): boolean;
begin
  if !has_chain(p) then
    return false;
  end;
  return port[p].write_offset < UNITS;
end;

function at_boundary(p: port_t): boolean;
begin
  return port[p].remaining = 0 & isundefined(port[p].held_length);
end;

-- units of room the port already holds: its write block, its spare and its reservation
function room(p: port_t): 0..UNITS*(MAX_RESERVE+3);
var
  units: 0..UNITS*(MAX_RESERVE+3);
begin
  units := port[p].reserved * UNITS;
  if has_chain(p) then
    units := units + UNITS - port[p].write_offset;
  end;
  if !isundefined(port[p].spare) then
    units := units + UNITS;
  end;
  return units;
end;

-- blocks to reserve for a TLP, in whole runs of two
function reservation(p: port_t; length: length_t): 0..MAX_RESERVE;
var
  blocks: 0..MAX_RESERVE;
begin
  if length <= room(p) then
    return 0;
  end;
  blocks := (length - room(p) + UNITS - 1) / UNITS;
  return ((blocks + 1) / 2) * 2;
end;

-- free list
procedure pop_free();
begin
  queue[queue_count].block := free_head;
  if isundefined(head_follows) then
    undefine queue[queue_count].follows;
  else
    queue[queue_count].follows := head_follows;
  end;
  queue_count := queue_count + 1;
  owner[free_head] := QUEUED;
  free_count := free_count - 1;

  if free_count > 0 then
    assert !isundefined(link[free_head]) "free list link holds no block";
    head_next := link[free_head];
    next_follows := free_head;
  else
    undefine free_tail;
  end;
  undefine free_head;
  undefine head_follows;
end;

procedure take_from_queue();
begin
  for i: queue_slot_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Put first..last, count blocks, on the free list tail. The link write is
-- skipped on an empty list, because the old tail may sit in a chain by now.
procedure append_to_free(first: block_t; last: block_t; count: count_t);
begin
  if free_count = 0 then
    free_head := first;
    undefine head_follows;
  else
    link[free_tail] := first;
  end;
  free_tail := last;
  undefine link[last];
  free_count := free_count + count;
end;

procedure release_blocks(p: port_t; count: count_t);
var
  b: block_t;
begin
  b := port[p].release_block;
  for i: count_t do
    if i < count then
      assert owner[b] = p "splice frees a block the port does not own";
      owner[b] := FREE;
      for u: unit_t do
        undefine content[b][u];
      end;
      if i + 1 < count then
        b := chain_next(p, b);
      end;
    end;
  end;
end;

-- Tags and ordinals are kept relative to the oldest stored TLP and to the
-- release block, so that states which differ only by that offset are one.
procedure rebase(p: port_t);
var
  tag_shift: tag_t;
  ordinal_shift: ordinal_t;
  records: array[slot_t] of tlp_record_t;
begin
  ordinal_shift := port[p].release_ordinal;
  port[p].release_ordinal := 0;
  port[p].write_ordinal := (port[p].write_ordinal - ordinal_shift + ORDINALS) % ORDINALS;
  for i: slot_t do
    if !isundefined(port[p].tlp[i].last_ordinal) then
      port[p].tlp[i].last_ordinal := (port[p].tlp[i].last_ordinal - ordinal_shift + ORDINALS) % ORDINALS;
    end;
  end;

  tag_shift := port[p].oldest_tag;
  if tag_shift = 0 then
    return;
  end;
  records := port[p].tlp;
  for i: slot_t do
    port[p].tlp[(i - tag_shift + TAGS) % WINDOW] := records[i];
  end;
  port[p].oldest_tag := 0;
  port[p].next_tag := (port[p].next_tag - tag_shift + TAGS) % TAGS;
  port[p].egress_tag := (port[p].egress_tag - tag_shift + TAGS) % TAGS;
  if !isundefined(port[p].purge_tag) then
    port[p].purge_tag := (port[p].purge_tag - tag_shift + TAGS) % TAGS;
  end;
  for b: block_t do
    if owner[b] = p then
      for u: unit_t do
        if !isundefined(content[b][u].tag) then
          content[b][u].tag := (content[b][u].tag - tag_shift + TAGS) % TAGS;
        end;
      end;
    end;
  end;
  for i: pipe_slot_t do
    if !isundefined(port[p].pipe[i].tag) then
      port[p].pipe[i].tag := (port[p].pipe[i].tag - tag_shift + TAGS) % TAGS;
    end;
  end;
end;

-- purge of one port, up to its purge_tag
procedure splice(p: port_t);
var
  t: tag_t;
  freed: count_t;
  released: stored_t;
begin
  t := port[p].purge_tag;
  freed := (port[p].tlp[slot_of(t)].last_ordinal - port[p].release_ordinal + ORDINALS) % ORDINALS;
  release_blocks(p, freed);
  if freed > 0 then
    append_to_free(port[p].release_block, port[p].tlp[slot_of(t)].before_last, freed);
  end;

  -- units of the freed TLPs in the kept block
  for u: unit_t do
    if u <= port[p].tlp[slot_of(t)].end_offset then
      undefine content[port[p].tlp[slot_of(t)].last_block][u];
    end;
  end;

  port[p].release_block := port[p].tlp[slot_of(t)].last_block;
  port[p].release_ordinal := port[p].tlp[slot_of(t)].last_ordinal;
  port[p].release_offset := port[p].tlp[slot_of(t)].end_offset + 1;

  released := (t - port[p].oldest_tag + TAGS) % TAGS + 1;
  for i: stored_t do
    if i < released then
      undefine port[p].tlp[slot_of((port[p].oldest_tag + i) % TAGS)];
    end;
  end;
  port[p].oldest_tag := (t + 1) % TAGS;
  port[p].stored := port[p].stored - released;
  undefine port[p].purge_tag;
  rebase(p);
end;

-- Flush frees the whole chain. The count is the ordinal difference plus one,
-- taken after the modulo, because a chain may hold every block of the pool.
procedure flush(p: port_t);
var
  count: count_t;
begin
  count := chain_length(p);
  if count > 0 then
    release_blocks(p, count);
    append_to_free(port[p].release_block, tail_block(p), count);
  end;

  port[p].reserved := 0;
  port[p].next_tag := 0;
  port[p].oldest_tag := 0;
  port[p].stored := 0;
  undefine port[p].tlp;
  undefine port[p].purge_tag;
  port[p].purge_flush := false;
  undefine port[p].release_block;
  undefine port[p].release_ordinal;
  undefine port[p].release_offset;
  undefine port[p].write_block;
  undefine port[p].write_ordinal;
  undefine port[p].write_offset;
  undefine port[p].previous_block;
  undefine port[p].spare;
  port[p].egress_tag := 0;
  port[p].egress_index := 0;
end;

-- egress
procedure egress_send(p: port_t; d: data_t);
begin
  assert d.tag = port[p].egress_tag & d.index = port[p].egress_index "egress out of order";
  if d.last then
    if is_stored(p, d.tag) then
      port[p].tlp[slot_of(d.tag)].sent := true;
    end;
    port[p].egress_tag := (d.tag + 1) % TAGS;
    port[p].egress_index := 0;
  else
    port[p].egress_index := d.index + 1;
  end;
end;

-- some block still to be taken was popped through the link of b
function followed(b: block_t): boolean;
begin
  for i: queue_slot_t do
    if i < queue_count then
      if !isundefined(queue[i].follows) then
        if queue[i].follows = b then
          return true;
        end;
      end;
    end;
  end;
  if !isundefined(head_follows) then
    if head_follows = b then
      return true;
    end;
  end;
  if !isundefined(next_follows) then
    if next_follows = b then
      return true;
    end;
  end;
  return false;
end;

-- writer: make room for the next unit, taking a run from the prefetch queue
procedure make_room(p: port_t);
var
  first: block_t;
begin
  if has_chain(p) then
    if port[p].write_offset < UNITS then
      return;
    end;
  end;

  if !isundefined(port[p].spare) then
    port[p].previous_block := port[p].write_block;
    port[p].write_block := port[p].spare;
    port[p].write_ordinal := (port[p].write_ordinal + 1) % ORDINALS;
    port[p].write_offset := 0;
    undefine port[p].spare;
    return;
  end;

  if queue_count = 0 | port[p].reserved = 0 | !isundefined(port[p].append_from) then
    return;
  end;

  first := queue[0].block;
  if has_chain(p) then
    if isundefined(queue[0].follows) then
      port[p].append_from := port[p].write_block;
      port[p].append_to := first;
    elsif queue[0].follows != port[p].write_block then
      port[p].append_from := port[p].write_block;
      port[p].append_to := first;
    end;
    port[p].previous_block := port[p].write_block;
    port[p].write_ordinal := (port[p].write_ordinal + 1) % ORDINALS;
  else
    port[p].release_block := first;
    port[p].release_ordinal := 0;
    port[p].release_offset := 0;
    port[p].write_ordinal := 0;
  end;
  port[p].write_block := first;
  port[p].write_offset := 0;
  owner[first] := p;
  port[p].reserved := port[p].reserved - 1;
  take_from_queue();

  -- second block of the run, when it follows the first in the free list
  if queue_count > 0 & port[p].reserved > 0 then
    if !isundefined(queue[0].follows) then
      if queue[0].follows = first then
        port[p].spare := queue[0].block;
        owner[queue[0].block] := p;
        port[p].reserved := port[p].reserved - 1;
        take_from_queue();
      end;
    end;
  end;

  -- The tail's link is stale unless a block still to be taken follows it.
  -- The model forgets a stale link, so that reading one is reported.
  if !followed(tail_block(p)) then
    undefine link[tail_block(p)];
  end;
end;

procedure write_unit(p: port_t);
var
  d: data_t;
  t: tag_t;
begin
  t := port[p].next_tag;
  d.tag := t;
  d.index := port[p].index;
  d.last := port[p].remaining = 1;
  content[port[p].write_block][port[p].write_offset] := d;
  any_write := true;

  if d.last then
    port[p].tlp[slot_of(t)].complete := true;
    port[p].tlp[slot_of(t)].last_block := port[p].write_block;
    if !isundefined(port[p].previous_block) then
      port[p].tlp[slot_of(t)].before_last := port[p].previous_block;
    end;
    port[p].tlp[slot_of(t)].last_ordinal := port[p].write_ordinal;
    port[p].tlp[slot_of(t)].end_offset := port[p].write_offset;
    port[p].next_tag := (t + 1) % TAGS;
    undefine port[p].index;
  else
    port[p].index := port[p].index + 1;
  end;
  port[p].write_offset := port[p].write_offset + 1;
  port[p].remaining := port[p].remaining - 1;

  -- pass-through
  egress_send(p, d);
end;

-- start of a TLP: the whole TLP is reserved, or the first beat waits
procedure start(p: port_t; length: length_t);
var
  need: 0..MAX_RESERVE;
  t: tag_t;
begin
  need := reservation(p, length);
  if need > unpromised() then
    port[p].held_length := length;
    return;
  end;
  undefine port[p].held_length;
  port[p].reserved := port[p].reserved + need;
  port[p].remaining := length;
  port[p].index := 0;
  t := port[p].next_tag;
  port[p].tlp[slot_of(t)].complete := false;
  port[p].tlp[slot_of(t)].sent := false;
  port[p].stored := port[p].stored + 1;
end;

function wants_start(p: port_t; offer: boolean): boolean;
begin
  if !isundefined(port[p].held_length) then
    return true;
  end;
  return offer & at_boundary(p) & port[p].admit & port[p].mode = pass
         & port[p].stored < WINDOW & !port[p].purge_flush;
end;

-- grants, in port order
procedure grant(p: port_t; offer: boolean; length: length_t);
begin
  if !isundefined(port[p].held_length) then
    start(p, port[p].held_length);
  elsif wants_start(p, offer) then
    start(p, length);
  end;
end;

procedure write(p: port_t; wants: boolean);
begin
  if port[p].remaining > 0 & wants then
    make_room(p);
    if has_room(p) then
      write_unit(p);
      port[p].stall := 0;
    else
      port[p].stall := port[p].stall + 1;
    end;
  elsif !isundefined(port[p].held_length) then
    port[p].stall := port[p].stall + 1;
  else
    port[p].stall := 0;
  end;
  assert port[p].stall <= STALL_LIMIT "ingress held within a TLP too long";
end;

-- A port that waited longer takes from the prefetch queue first. In plain
-- port order a port can wait for as long as lower ports keep starting TLPs.
procedure ingress(offer0: boolean; length0: length_t; offer1: boolean; length1: length_t);
var
  wants0: boolean;
  wants1: boolean;
begin
  wants0 := offer0 | !isundefined(port[0].held_length);
  wants1 := offer1 | !isundefined(port[1].held_length);
  if port[0].remaining = 0 & isundefined(port[0].held_length) then
    wants0 := wants_start(0, offer0);
  end;
  if port[1].remaining = 0 & isundefined(port[1].held_length) then
    wants1 := wants_start(1, offer1);
  end;

  grant(0, offer0, length0);
  grant(1, offer1, length1);
  if port[1].stall > port[0].stall then
    write(1, wants1);
    write(0, wants0);
  else
    write(0, wants0);
    write(1, wants1);
  end;
end;

-- top commands
procedure command(c: command_t; p: port_t);
begin
  switch c
  case no_command:
  case purge_oldest:
    if isundefined(port[p].purge_tag) then
      port[p].purge_tag := port[p].oldest_tag;
    else
      port[p].purge_tag := (port[p].purge_tag + 1) % TAGS;
    end;
  case replay_command:
    switch port[p].mode
    case pass:
      port[p].mode := replay_pending;
    case replay_pending:
    case replay_running, draining:
      port[p].replay_again := true;
    end;
  case flush_command:
    undefine port[p].purge_tag;
    port[p].purge_flush := true;
  end;
end;

function purge_allowed(c: command_t; p: port_t): boolean;
var
  t: tag_t;
begin
  if port[p].purge_flush then
    return false;
  end;
  if isundefined(port[p].purge_tag) then
    t := port[p].oldest_tag;
  else
    t := (port[p].purge_tag + 1) % TAGS;
  end;
  if !is_stored(p, t) then
    return false;
  end;
  return port[p].tlp[slot_of(t)].complete & port[p].tlp[slot_of(t)].sent;
end;

function command_allowed(c: command_t; p: port_t): boolean;
begin
  switch c
  case no_command:
    return p = 0;
  case purge_oldest:
    return purge_allowed(c, p);
  case replay_command:
    return p = 0 & !port[p].purge_flush;
  case flush_command:
    return p = 1 & at_boundary(p) & port[p].mode = pass & isundefined(port[p].append_from)
           & !port[p].purge_flush;
  end;
  return false;
end;

function at_write_point(p: port_t): boolean;
begin
  return port[p].read_block = port[p].write_block & port[p].read_offset = port[p].write_offset;
end;

-- replay reader, one unit a cycle into the pool path
procedure pool_path(p: port_t);
var
  d: data_t;
begin
  if !isundefined(port[p].pipe[PIPE - 1].tag) then
    egress_send(p, port[p].pipe[PIPE - 1]);
  end;
  for i: pipe_slot_t do
    if PIPE - 1 - i > 0 then
      if isundefined(port[p].pipe[PIPE - 2 - i].tag) then
        undefine port[p].pipe[PIPE - 1 - i];
      else
        port[p].pipe[PIPE - 1 - i] := port[p].pipe[PIPE - 2 - i];
      end;
    end;
  end;
  undefine port[p].pipe[0];

  if port[p].mode = replay_running then
    if !at_write_point(p) then
      if port[p].read_offset = UNITS & !isundefined(port[p].read_next) then
        port[p].read_block := port[p].read_next;
        port[p].read_offset := 0;
        undefine port[p].read_next;
      end;

      -- every write this cycle is taken to win the reader's bank
      if port[p].read_offset < UNITS & !any_write then
        assert owner[port[p].read_block] = p "replay reads a block of another owner";
        assert !isundefined(content[port[p].read_block][port[p].read_offset].tag) "replay reads a unit that holds no TLP";
        d := content[port[p].read_block][port[p].read_offset];
        port[p].pipe[0] := d;
        port[p].read_offset := port[p].read_offset + 1;
        port[p].read_wait := 0;
      elsif !any_write then
        port[p].read_wait := port[p].read_wait + 1;
        assert port[p].read_wait <= STALL_LIMIT "replay reader waits for its link too long";
      end;
    end;

    if at_write_point(p) then
      -- what the reader read still has to leave the egress
      port[p].mode := draining;
      port[p].read_wait := 0;
      undefine port[p].read_block;
      undefine port[p].read_offset;
      undefine port[p].read_next;
    end;
  end;

  if port[p].mode = draining then
    if isundefined(port[p].pipe[0].tag) & isundefined(port[p].pipe[PIPE - 1].tag) then
      assert port[p].egress_tag = port[p].next_tag & port[p].egress_index = 0 "replay ended short of the last TLP taken";
      if port[p].replay_again then
        port[p].mode := replay_pending;
        port[p].replay_again := false;
      else
        port[p].mode := pass;
      end;
    end;
  end;
end;

function walk_wanted(p: port_t): boolean;
begin
  if port[p].mode != replay_running | !isundefined(port[p].read_next) then
    return false;
  end;
  if isundefined(port[p].read_block) then
    return false;
  end;
  return port[p].read_block != tail_block(p);
end;

-- link RAMs: a write takes both copies, otherwise each copy serves one read
procedure link_access();
var
  done: boolean;
begin
  link_busy := false;
  reads := 0;

  for p: port_t do
    if !link_busy & !isundefined(port[p].append_from) then
      link[port[p].append_from] := port[p].append_to;
      undefine port[p].append_from;
      undefine port[p].append_to;
      link_busy := true;
    end;
  end;
  if link_busy then
    return;
  end;

  if queue_count < QUEUE & !isundefined(free_head) then
    pop_free();
    reads := reads + 1;
  end;
  for p: port_t do
    if reads < 2 & walk_wanted(p) then
      assert !isundefined(link[port[p].read_block]) "replay walk reads a link that holds no block";
      port[p].read_next := link[port[p].read_block];
      reads := reads + 1;
    end;
  end;
  if reads > 0 then
    return;
  end;

  done := false;
  for p: port_t do
    if !done & port[p].purge_flush then
      flush(p);
      done := true;
    elsif !done & !isundefined(port[p].purge_tag) & port[p].mode != replay_running then
      splice(p);
      done := true;
    end;
  end;
end;

-- Purges that free no block need no link access.
procedure quick_purges();
var
  t: tag_t;
begin
  for p: port_t do
    if !isundefined(port[p].purge_tag) & port[p].mode != replay_running then
      t := port[p].purge_tag;
      if port[p].tlp[slot_of(t)].last_ordinal = port[p].release_ordinal then
        splice(p);
      end;
    end;
  end;
end;

-- A pending replay starts once the port's open TLP has ended. It starts behind
-- a purge still waiting for its splice, which is then held to the end.
procedure start_replays();
var
  t: tag_t;
begin
  for p: port_t do
    if port[p].mode = replay_pending & at_boundary(p) then
      if !isundefined(port[p].purge_tag) then
        t := port[p].purge_tag;
        port[p].read_block := port[p].tlp[slot_of(t)].last_block;
        port[p].read_offset := port[p].tlp[slot_of(t)].end_offset + 1;
        port[p].egress_tag := (t + 1) % TAGS;
      elsif has_chain(p) then
        port[p].read_block := port[p].release_block;
        port[p].read_offset := port[p].release_offset;
        port[p].egress_tag := port[p].oldest_tag;
      end;
      port[p].egress_index := 0;
      if isundefined(port[p].read_block) then
        port[p].mode := pass;
      else
        port[p].mode := replay_running;
      end;
    end;
  end;
end;

-- Admission in port order, each admitted port holding a largest TLP, so
-- that ports starting together are all granted.
procedure update_admit();
var
  left: -PORTS*(MAX_RESERVE+1)..BLOCKS;
begin
  left := unpromised();
  for p: port_t do
    if at_boundary(p) & port[p].mode = pass & left >= MAX_RESERVE then
      port[p].admit := true;
      left := left - MAX_RESERVE;
    else
      port[p].admit := false;
    end;
  end;
end;

-- Each input is 0 for no beat, or a beat, whose value is the TLP length
-- when it starts a TLP. Starts are of one unit or of a largest TLP, and
-- within a TLP the source sends a beat every cycle. Both sources start a
-- TLP whenever ready is high, and the top's commands make the timing vary.
procedure cycle(input0: input_t; input1: input_t; c: command_t; target: port_t);
begin
  any_write := false;
  if !isundefined(head_next) then
    free_head := head_next;
    head_follows := next_follows;
    undefine head_next;
    undefine next_follows;
  end;

  command(c, target);

  ingress(input0 > 0, input0 = 0 ? 1 : input0, input1 > 0, input1 = 0 ? 1 : input1);
  for p: port_t do
    pool_path(p);
  end;
  quick_purges();
  link_access();
  start_replays();
  update_admit();
end;

startstate
begin
  for b: block_t do
    if b < BLOCKS - 1 then
      link[b] := b + 1;
    else
      undefine link[b];
    end;
    owner[b] := FREE;
  end;
  undefine content;
  free_head := 0;
  undefine head_follows;
  undefine head_next;
  undefine next_follows;
  free_tail := BLOCKS - 1;
  free_count := BLOCKS;
  undefine queue;
  queue_count := 0;
  undefine port;
  for p: port_t do
    port[p].mode := pass;
    port[p].replay_again := false;
    port[p].admit := false;
    port[p].remaining := 0;
    port[p].reserved := 0;
    port[p].stall := 0;
    port[p].read_wait := 0;
    port[p].next_tag := 0;
    port[p].oldest_tag := 0;
    port[p].stored := 0;
    port[p].purge_flush := false;
    port[p].egress_tag := 0;
    port[p].egress_index := 0;
  end;
  any_write := false;
  link_busy := false;
  reads := 0;
end;

-- Port 0 gets the replays and port 1 the flushes, to keep the run short.
ruleset input0: input_t; input1: input_t; c: command_t; target: port_t do
  rule "clock"
    input0 != 2 & input1 != 2 &
    (input0 = 1 | port[0].remaining = 0) &
    (input0 > 0 | !wants_start(0, true)) &
    (input1 > 0 | !wants_start(1, true)) &
    (input1 = 1 | port[1].remaining = 0) &
    (input0 <= 1 | at_boundary(0)) &
    (input1 <= 1 | at_boundary(1)) &
    command_allowed(c, target)
  ==>
  begin
    cycle(input0, input1, c, target);
    any_write := false;
    link_busy := false;
    reads := 0;
  end;
end;

-- ownership
function owned_by(o: owner_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for b: block_t do
    if owner[b] = o then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_list_sound(): boolean;
var
  b: block_t;
begin
  if free_count = 0 then
    return isundefined(free_head) & isundefined(head_next) & isundefined(free_tail);
  end;
  if isundefined(free_head) then
    b := head_next;
  else
    b := free_head;
  end;
  for i: count_t do
    if i < free_count then
      if owner[b] != FREE then
        return false;
      end;
      if i + 1 < free_count then
        if isundefined(link[b]) then
          return false;
        end;
        b := link[b];
      end;
    end;
  end;
  return b = free_tail;
end;

function chain_sound(p: port_t): boolean;
var
  b: block_t;
  n: count_t;
begin
  if !has_chain(p) then
    return true;
  end;
  n := chain_length(p);
  b := port[p].release_block;
  for i: count_t do
    if i < n then
      if owner[b] != p then
        return false;
      end;
      if i + 1 < n then
        b := chain_next(p, b);
      end;
    end;
  end;
  return b = tail_block(p);
end;

invariant "every block free, queued or in exactly one chain"
  owned_by(FREE) = free_count & owned_by(QUEUED) = queue_count &
  (forall p: port_t do owned_by(p) = chain_length(p) end);

invariant "free list links reach the free tail"
  free_list_sound();

invariant "port chains link release head to tail"
  forall p: port_t do chain_sound(p) end;

invariant "reservations covered by free blocks"
  unpromised() >= 0;

invariant "queue holds popped blocks"
  forall i: queue_slot_t do i >= queue_count | owner[queue[i].block] = QUEUED end;

