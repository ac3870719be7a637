Hassan-RPB specification
========================

Hassan-RPB is the transmit replay buffer of a 64-lane PCIe Gen5 switch. It
sits between the four transaction layers and the PCS of four x16 port groups,
passes every transmitted TLP straight through to the PCS and keeps a copy
until the link partner acknowledges it, so that a NAK or a replay timeout can
send it again. It runs at 1.0 GHz in ASAP7.

The top level, ``rpb_top``, holds four copies of one hardened partition,
``rpb_partition`` (instances ``u_partition0`` to ``u_partition3``), and the
logic that the groups share. A partition serves one port group, which the
register ring sets as 1x16, 2x8, 4x4 or 8x2, so it carries up to eight ports.
It holds the datapath and a pool of 32 KB in eight SRAM banks with two link
RAMs. The top holds the DLLP intake, the sequence numbers, the descriptors of
stored TLPs, the replay timers, the TAP and the memory test of its own eight
macros. In all there are 48 SRAM macros and, by our estimate, about 112,000
cells.

What is seen at the ports and registers is specified in Hassan-RPB interface,
and we do not repeat it here. This document explains how the block works
inside, why it has the sizes it has, how it is laid out and how we verify it.
Figures marked as estimates stand until the first synthesis and placement
replace them with measured ones.

Life of a TLP
-------------

The 512-bit bus of a group is cut into eight 64-bit slices, and each port owns
a fixed run of them (Hassan-RPB interface, "Port groups and slices"). A TLP
arrives with its sequence number and LCRC already in place. Its first DW is a
framing DW that carries its length and sequence number, and the length field
is what the block uses to find the TLP's end, on the way in and on replay.

We follow one TLP of port ``p`` through the block.

Ingress
   ``rpb_ingress`` registers the beat at the west edge of the partition
   (stage S1). S1 has one entry and one skid entry per slice. For a first
   beat it parses the framing DW, counts malformed TLPs and asks the link
   manager to reserve pool space for the whole TLP (see "Admission"). Until
   the reservation is granted the first beat stays in S1 for the writer.

Pass-through
   The skid entry loads the pins whenever it is empty, so in the cycle after
   a beat is taken it holds a copy of that beat, wherever the beat waits for
   the writer. The beat moves from there to the centre register (S2) and then
   to the egress register (S3) at the east edge, whose outputs are the
   partition's egress ports. It never waits for the pool. A beat taken at
   rising edge ``t`` is in S2 after ``t+1`` and in S3 after ``t+2``, so it is
   driven on the egress from ``t+2`` and taken by the PCS at ``t+3``. The top
   has no flop on this path, so the latency at the top's ports is three
   cycles, one less than the requirement's four.

Storage in the pool
   The same beat also feeds ``rpb_segment_writer``. Every TLP is stored,
   whichever path it is sent on. The writer cuts the port's beats into
   128-bit words, takes blocks from the link manager's queue for the port in
   chain order, and asks the bank arbiters for a write slot for every word.
   Every bank takes its words from the beat in S2, in the cycle after the
   words won their banks, so no copy of the beat is kept for the pool. The
   west banks' words therefore run back from the centre column.

Descriptor
   When the TLP's last word is in the banks, the writer sends its descriptor
   to the top (``descriptor_*``) and raises the port's bit of ``tlp_stored``.
   The descriptor holds the block with the TLP's last DW, the block before
   it, that block's ordinal in the port's chain and the DW offset of the end.
   The top's descriptor store writes it at an address given by the sequence
   number.

ACK and purge
   The receive link layer offers each ACK or NAK DLLP to ``rpb_dllp_intake``.
   An accepted ACK moves the port's ``ACKD_SEQ`` in ``rpb_ack_engine``, which
   reads the descriptor of the newest acknowledged TLP and sends a purge
   command to the partition. The link manager splices the acknowledged blocks
   onto the free list in one link write.

NAK or timeout and replay
   A NAK acts as an ACK of its sequence number and is then followed by a
   replay command. ``rpb_replay_timer`` sends a replay command when the
   port's timer reaches ``REPLAY_TIMEOUT``. The partition marks the port busy
   and lowers its ingress ready at the next TLP boundary. The egress finishes
   the TLP it is sending, and then ``rpb_replay_reader`` reads the port's
   chain from the first TLP not acknowledged, and the egress takes the port's
   slices from the pool instead of the pass-through.

Return to the pass-through
   The reader stops at the port's write point. Once every beat that it read
   for the port has left the egress, the port is no longer busy, its ready
   rises at the next TLP boundary, and its next TLP takes the pass-through.

While a port is not busy, every TLP it starts is sent through the
pass-through. The pool is read only by replays.

Units
-----

Every unit has one module in one file. The names below are used in the RTL,
the constraints and the layout scripts.

.. list-table:: Units of a partition
   :header-rows: 1

   * - unit
     - count
     - what it does
   * - ``rpb_ingress``
     - 1
     - S1 and its skid, framing parse, malformed checks, ingress ready,
       reservation requests and the per-port choice of path
   * - ``rpb_segment_writer``
     - 1
     - per-port staging of chunks into words, write requests per bank, the
       port's write point, descriptors and their queue, ``tlp_stored``, the
       descriptor window
   * - ``rpb_bank_arbiter``
     - 8
     - grant of one bank per cycle between the write side and the replay
       reader, writes first, driving the bank's enables in the same cycle
   * - ``rpb_sram_bank``
     - 8
     - wrapper of ``fakeram_256x128`` with its BIST multiplexer and comparator
   * - ``rpb_link_manager``
     - 1
     - the link table in two ``rpb_sram_link``, the free list, the
       initialization sweep, block allocation in runs, appends, splices,
       reservations, purges, and the discard point of each port for a flush
   * - ``rpb_replay_reader``
     - 1
     - per-port replay state, read contexts, reads into the free bank slots,
       the read buffers, pool beats for the egress and the drain counters
   * - ``rpb_egress``
     - 1
     - S2 and S3, choice of pass-through or pool per slice, muting a port
       whose link is down
   * - ``rpb_ring_node``
     - 1
     - the partition's ring node and registers, in ``ring_clk``
   * - ``rpb_mbist_controller``
     - 1
     - March C- on the partition's ten macros
   * - ``rpb_partition``
     - 1
     - integration, reset synchronizers, crossings of the ring registers into
       the core, configuration update and re-initialization, memory test
       entry with its drain

.. list-table:: Units of the top
   :header-rows: 1

   * - unit
     - count
     - what it does
   * - ``rpb_dllp_intake``
     - 4
     - takes one ACK or NAK DLLP a cycle, checks it against the port's
       window, counts dropped ones
   * - ``rpb_ack_engine``
     - 4
     - ``ACKD_SEQ`` and ``NEXT_TRANSMIT_SEQ`` of each port, coalescing of
       ACKs, descriptor lookup, purge and replay commands, flush on
       ``link_reset``
   * - ``rpb_descriptor_store``
     - 4
     - two ``rpb_sram_link`` (``fakeram7_256x32``) holding one descriptor per
       stored TLP
   * - ``rpb_replay_timer``
     - 1
     - a replay timer and a 2-bit REPLAY_NUM for each of the 32 ports, and
       ``retrain_request``
   * - ``rpb_ring_node``
     - 1
     - the top's ring node, ``REPLAY_TIMEOUT``, ``IDENTITY`` and
       ``DLLP_DROPPED``
   * - ``rpb_tap``
     - 1
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the memory test instructions
   * - ``rpb_mbist_controller``
     - 1
     - March C- on the eight descriptor macros, and start and results of
       all four partitions
   * - ``rpb_top``
     - 1
     - integration, reset synchronizers, ``partition_id`` ties

Both levels use the same wrappers: ``rpb_sync`` (two flops, no reset) for
every single-bit crossing, ``rpb_reset_sync`` for each reset,
``rpb_clock_gate`` around the ASAP7 ICG with its test enable, and the two
SRAM wrappers.

Each clock gate serves a whole word, and its enable comes from flops or from
one gate after them, because the gate sits early on the clock tree. The read
buffer gates open exactly when a word loads. The pass-through and egress
words are read only where a valid flag is set, and the pass-through word also
in the cycle after a beat leaves S1 for the writer. Their gates open at every
edge that loads a value read later, and may open at other edges too, so a
word holds the same value whenever it is read as it would on the free clock.

.. list-table:: Clock gates
   :header-rows: 1

   * - register
     - unit
     - gates
     - flops
     - gate opens when
   * - read buffer, each half of a slot
     - ``rpb_replay_reader``
     - 16
     - 1,024
     - a replay word lands in that half
   * - high chunk of a west word, held for 8x2
     - ``rpb_replay_reader``
     - 4
     - 256
     - that bank returns a replay word
   * - pass-through data (S2), a slice each
     - ``rpb_centre_stage``
     - 8
     - 512
     - the slice's port has a beat taken or a beat in S1
   * - egress data (S3), a slice each
     - ``rpb_egress``
     - 8
     - 512
     - the slice has a pool or pass-through beat
   * - replay timer of each port (top)
     - ``rpb_replay_timer``
     - 32
     - 512
     - in reset, on a clear or restart, or while the timer runs

A partition thus has 36 gates over 2,304 flops. Its ingress registers (S1 and
the skid), the staging slots and the writer's registers run on the free clock.

Segment pool
------------

Banks, groups, segments and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool of a partition is eight single-port banks of 256 x 128 bits
(``fakeram_256x128``, no write mask), 32 KB in all. Each bank has its own
address, chip enable and write enable and its own arbiter.

.. list-table:: Pool units
   :header-rows: 1

   * - unit
     - size
     - in the pool
   * - word
     - 128 bits, 16 bytes
     - 2,048
   * - segment
     - 4 words, 64 bytes
     - 512
   * - block
     - 2 segments in different bank groups, 128 bytes
     - 256
   * - bank
     - 256 words
     - 8

The eight banks form two bank groups of four. ``rpb_partition`` keeps the
count in its parameter ``BANK_GROUPS``, which must be 2, and elaboration
stops on any other value. The word-to-bank mapping, the nine staging slots
and the start hold below are worked out for two groups only. The block is
the unit of allocation, and its two segments lie in different groups, so a
port's consecutive segments alternate between groups. With one port at line
rate the writer fills one group while the reader can read the other.

A port stores whole beats of its own width back to back, so every TLP starts
and ends on a 128-bit word. An x2 port collects two beats into a word, and a
TLP that ends in the first half of a word is padded to the word, which is
written at once. Without that pad the last half would wait in staging for the
next TLP, and a replay after an idle period would stop one chunk short. The
pad costs pool bandwidth only in 8x2. The worst case there is a 17-DW TLP,
which takes 9 beats and 5 words (20 DW), so eight ports store at most
8 x 20 DW x 4 bytes / 9 cycles = 71.1 bytes a cycle (4.44 words) for TLPs of
64 bytes or more, against 64 bytes a cycle in the other configurations.

Word-to-bank mapping
~~~~~~~~~~~~~~~~~~~~

``rpb_pkg`` gives the mapping in two functions, and both the writer and the
reader use them. Word ``w`` (0 to 7) of block ``b`` lies in bank
``bank_of(w, rotation)`` at row ``b``, with ``rotation =
rotation_of(configuration, p)`` for the owning port ``p``.

The bank is ``{w[2], lane}``. Group 0 is banks 0 to 3 and holds segment 0
of every block, group 1 is banks 4 to 7 and holds segment 1. The rotation
has three bits. The lane is ``rotation[1:0] + w[1:0]`` when ``rotation[2]`` is 0 and
``rotation[1:0] - w[1:0]`` when it is 1, both modulo 4, so bit 2 reverses the
walk across the lanes. The rotation is 0 in 1x16, 0 or 2 in 2x8 (by
``p[0]``), ``p[1:0]`` in 4x4 and ``p`` in 8x2, where ports 4 to 7 therefore
walk the lanes in reverse.

The rotation exists because ports tend to run in step. Right after a reset
every port starts a TLP in the same cycle, and without rotation the eight x2
ports would all finish word ``k`` of a segment together and write the same
bank, so the last would wait seven cycles. With rotation, at most two writes
meet at a bank in 8x2, and none meet in the other configurations.

For example, take four 4x4 ports in step, each writing word 5 of its own
block. Word 5 lies in group 1, and the lane is ``(1 + p) mod 4``:

.. list-table:: Bank of each word in 4x4
   :header-rows: 1

   * - port (rotation)
     - w0
     - w1
     - w2
     - w3
     - w4
     - w5
     - w6
     - w7
   * - 0 (0)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1 (1)
     - 1
     - 2
     - 3
     - 0
     - 5
     - 6
     - 7
     - 4
   * - 2 (2)
     - 2
     - 3
     - 0
     - 1
     - 6
     - 7
     - 4
     - 5
   * - 3 (3)
     - 3
     - 0
     - 1
     - 2
     - 7
     - 4
     - 5
     - 6

The four ports write banks 5, 6, 7 and 4 in that cycle, each at the row of
its own block. In 8x2, ports 0 to 3 do the same and ports 4 to 7 take lanes
3, 0, 1 and 2 for word 5, so they write banks 7, 4, 5 and 6. Each bank of
group 1 then receives two words, and the four that lose wait in staging for
the next cycle, in which x2 ports in step bring no word.

The reversed walk is for ports out of step. A port of 0 to 3 moves one lane
up with each word and a port of 4 to 7 one lane down, so two such ports that
meet at a bank write different banks with their next words. Had ports ``p``
and ``p+4`` the same rotation, two of them that met once would meet again at
every word while both ran at line rate.

Link RAMs and the free list
---------------------------

Table and free list
~~~~~~~~~~~~~~~~~~~

The link table has one 8-bit entry per block, holding the next block in
whatever list the block is on. It lives in two ``fakeram7_256x32`` macros
that are mirror copies. A read goes to either copy, so two reads fit in a
cycle, and a write goes to both. Each copy serves half of the reads and every
write, so the link RAMs keep up as long as the reads per cycle over two plus
the writes per cycle stay below one.

The free list is a linked list through this table, with its head, tail and
count in flops in ``rpb_link_manager``. After every core reset, every MBIST
run and every configuration change, a sweep of 256 cycles writes entry ``i``
as ``i + 1`` in both copies, so the free list is 0, 1, ..., 255 with a count
of 256. Every ready of the group stays low until the sweep ends.

Runs, appends and ordinals
~~~~~~~~~~~~~~~~~~~~~~~~~~

Allocation pops the free head, one link read a block, into a small prefetch
queue. A port takes blocks in runs of two consecutive free-list blocks. The
link inside a run is already in the table, so a run needs no write inside
it, and the only write is the append that joins the run to the port's chain.
With a single port the runs continue each other in the free list, and no
append is needed at all.

The prefetch queue holds 16 blocks, one run for each port of 8x2, and a run
can go out in the cycle that writes the append of the run before it, which
is always another port's. Eight x2 ports in step ask for their next run
within a cycle or two of each other, each with one block left (16 cycles of
data at 16 DW), so the runs must go out back to back. Refilled one block per
free link RAM cycle, the queue yields one run in three cycles (pop, append,
pop) once it is empty, so a queue of eight blocks served only four of the
eight at once, and the last of them ran out of blocks inside a TLP.

For example, in 2x8 right after the sweep, port 0 takes run (0, 1) and port 1
takes run (2, 3). When port 0 needs more, it takes run (4, 5), and the append
writes entry 1 as 4, which replaces the free-list link 1 to 2. Port 1 then
takes (6, 7), and entry 3 is written as 6. In 1x16, the only port takes
(0, 1) and then (2, 3), and entry 1 already holds 2.

Each port numbers its blocks with an 8-bit ordinal that rises by one per
block along its chain. The ordinal of a block is handed to the writer with
the block and ends up in the descriptor. A port never holds more than 256
blocks, so the difference of two ordinals, modulo 256, is the number of
blocks between them.

Splices
~~~~~~~

A purge for sequence number ``N`` of port ``p`` carries ``N``'s descriptor:
the last block ``L``, the block before it ``P``, the ordinal ``o(L)`` and the
end offset. The link manager keeps for each port its release head ``R``, the
oldest block the port still holds, with its ordinal ``o(R)``. The splice
moves the blocks from ``R`` up to ``P`` onto the tail of the free list with
one write in both copies:

1. write the entry of the free tail as ``R``,
2. make ``P`` the free tail,
3. add ``o(L) - o(R)`` to the free count,
4. make ``L`` the port's release head.

``L`` stays with the port, because the next TLP may start in it. When
``o(L) = o(R)`` the acknowledged TLP ends in the release head itself, and
nothing is spliced. The descriptor carries ``P`` and the ordinal because the
splice cannot afford to walk the chain to find the new free tail or to count
what it frees.

As a worked example, port 1 of a 4x4 group holds the chain 4, 5, 12, 13, 20,
21 with ordinals 0 to 5, built from the runs (4, 5), (12, 13) and (20, 21)
with appends in entries 5 and 13. Sequence number 0 ends in block 5, number
1 ends at DW 30 of block 13 and number 2 ends in block 21. The free list has
its head at 30, its tail at 200 and a count of 220.

.. list-table:: Splice for an ACK of sequence number 1 (``L`` 13, ``P`` 12, ``o(L)`` 3)
   :header-rows: 1

   * - state
     - before
     - after
   * - link entry 200
     - (tail, unused)
     - 4
   * - free tail
     - 200
     - 12
   * - free count
     - 220
     - 223
   * - release head of port 1
     - 4, ordinal 0
     - 13, ordinal 3

Blocks 4, 5 and 12 are free again. Entry 12 still holds 13, which is a live
block of port 1, but 12 is now the free tail and nobody follows the link of
the tail. The next splice overwrites it: an ACK of number 2 (``L`` 21, ``P``
20, ``o(L)`` 5) writes entry 12 as 13, makes 20 the free tail and adds 2 to
the count.

This is also a hazard when the free list runs empty. After the last free
block is popped, the head's link still points into a live chain, so the link
manager must take the new head from the next splice and never from the
table. The link manager model checks this case.

Purges and the link RAMs
~~~~~~~~~~~~~~~~~~~~~~~~

Purge commands can arrive every cycle. A newer purge for a port replaces a
pending one, because ACKs are cumulative, and a pending splice runs when both
link RAM copies are free. A splice never passes the block that the reader is
reading for the port. We get that by holding every purge of a port while it
replays and applying the newest when the replay ends (Hassan-RPB interface,
"Where requests meet").

A flush purge (``purge_flush``, sent by the top after a rise of
``link_reset``) discards the port's TLPs that started before the link reset
and keeps the ones that started after it ("Link state" below). It waits
until the descriptors of every old TLP have been sent and the port's write
staging is empty, so a TLP open at the link reset is taken to its end first
and no word of an old TLP is written into a block after it is freed. It
also waits until no later start can be old, that is until ``link_reset`` is
low or ``port_enable`` has been low for four cycles. The port's runs go on
meanwhile.

When the port has taken no TLP since the link reset, which is the usual
case, the flush frees every block of the port in one splice, from its
release head to its chain tail, drops what is still reserved for it, and
clears the writer's state of the port. The port then starts again with one
run, as after the initialization sweep.

When the port has taken new TLPs, the flush must keep them, and their words
may share a block with the end of the last old TLP. The link manager keeps
two copies of a descriptor for each port as the writer sends them: the
latest, and the latest of a TLP that started before the port's last link
reset edge. The flush then acts as an ACK of that TLP, once the port is not
replaying. It moves the port's start point to the block that holds the TLP's
end and leaves a splice pending, which frees the blocks before it in one
link write. Afterwards the port holds what a port whose TLPs are all
acknowledged holds, and its replay starts at the first new TLP.

The top clears a group's ACK state only once it sees ``initializing``, so
the purge of an ACK taken during a configuration drain can still reach the
partition in the 256-cycle sweep. The link manager and the ingress both drop
a purge that arrives while ``link_initializing`` is high. Before this, the
ingress applied such a purge to its cleared window, counted about 4,000 TLPs
outstanding and kept the port's ready low for good (``configuration`` run).

Descriptor store
----------------

Each partition has a descriptor store of two ``fakeram7_256x32`` at the top,
512 entries of 29 bits. A port's window is 512 divided by the partition's
port count, and the two macros are split by sequence number parity. The
field layout and address are given in Hassan-RPB interface, "Partition
ports". For example, sequence number 1000 of port 5 in 8x2 (window 64) is in
macro 0 at address 5 x 32 + (1000 mod 64) / 2 = 180.

The partition writes a descriptor when a TLP is complete in the banks, and
the ack engine reads one for each purge. The parity split lets a lookup and a
write share a cycle whenever they are on different macros. When they are on
the same one, the write goes first and the lookup keeps its sequence number
until its macro is free. If the lookup moved on to the newest ACK instead, a
1x16 port with an ACK every cycle at an even lag could meet the write on
every try and never purge.

A TLP counts as taken from the cycle after its last beat (Hassan-RPB
interface, "ACK and NAK DLLPs"), so a DLLP that acknowledges it can arrive
before its descriptor has been written. The ack engine must not read a
descriptor that the partition has not yet written, and holds such a lookup
until the descriptor of that sequence number has passed.

Admission
---------

Admission is decided between TLPs. A port's ready can be high at a TLP
boundary only while the conditions of Hassan-RPB interface, "Ingress ready
and admission", hold. The pool part of them is a budget of runs that the link
manager gives the ingress every cycle, set against the starts that the
ingress takes in that same cycle.

Every start is counted at a coarse need that is never below its real one:
one run up to 64 DW, 9 runs up to 496 DW and 17 runs beyond. The largest TLP
is 1,031 DW, 258 words, 33 blocks, and because blocks are allocated in runs
of two it can take 17 runs. When the first beat reaches S1, its length gives
the words the TLP really needs, padded to the port's storage unit, and the
link manager reserves that need, rounded up to whole runs beyond what the
port's current run still has free. The reservation is released run by run
as the writer takes blocks.

The link manager registers in every cycle the runs that are spare after the
cycle's requests: free blocks not yet promised, less the grants of the cycle
before at their real need, less every request of the cycle at its coarse
need. The budget of the next cycle is that figure less the starts that are
still on their way, which are the first beats that have just entered S1 and
those waiting in a skid entry.

The ingress bounds the coarse needs of the first beats taken in the current
cycle without counting them. A start can only come from a port whose ready
is high between TLPs, and those ports are known from flops. Their number
times each class is looked up in a table of the budget, all before the pins
settle. The pins then give only two things: the largest class among the
cycle's first beats, read from their length fields, and whether more than
one port starts. Both are a few gates deep, with no adder or count on the
way to the ready and assurance flops.

* When the number of ports that may start, times the largest class among
  the starts, fits in the budget, every start of the cycle is assured. A
  start that is alone in its cycle is assured when its class alone fits.
  An assured start is granted in its first cycle in S1 without a check, and
  its first beat moves on at once.
* Ready is high at a boundary in the next cycle only while the same bound
  plus 17 runs fits, so one more TLP of the largest size fits behind them.

Both bounds are at least the coarse needs of the cycle's starts, since the
starts are among the ports that may start and none is above the largest
class, so an assured start never takes more than the budget. A port that
starts alone while its ready is high is always assured, however close
behind other starts it comes. The budget of a cycle
is at least the budget of the cycle before less the starts of that cycle,
because each of those starts is then on its way or a request, and each
request of that cycle was either granted at no more than its coarse need or
still waits and is counted again. The port's ready was high because 17 runs
fitted behind the starts of that cycle, so at least 17 runs are left for its
own start. Starts of one cycle that do not fit together are not assured,
and neither are starts of one cycle whose ports, together with the ports
that could have started beside them, do not fit.
They wait in S1 and claim no bank while they wait, so they keep no bank from
the replay reader. Each is granted as soon as the budget is not negative,
which means that every request fits, or otherwise in port order while the
waiting starts fit in the room that the starts on their way leave. It moves
on in the cycle after its grant. The assurance and the grant of a waiting
start are both in flops, so the wide load enables of S1 and the skid wait
for neither the reservation nor the grant of their own cycle.

For example, in 8x2 right after reset all eight ports can start 4,124-byte
TLPs in the same cycle. Their coarse needs add up to 136 runs against the
120 that the pool has after the sweep, so none is assured. In the next cycle
the budget is negative, and the link manager grants ports 0 to 6 at their
real need of 17 runs each, 238 blocks, while port 7 waits.

A first beat that waits keeps its port's ready high for one more cycle, so
one more beat of the TLP goes into the skid entry, and then the port's ready
falls. The beats held in S1 and the skid entry have already gone on to the
pass-through, so the egress of the port pauses inside the TLP until its
ready rises again. Once granted, a TLP never waits for blocks, because the
writer keeps enough in reserve to take every beat as it comes. Each queued
descriptor carries the block with the TLP's end, the block before it and
that block's ordinal from the moment it is queued, so a descriptor that
waits for the descriptor output holds nothing up.

Words that lose their banks wait in the writer's nine staging slots, which
all ports of the partition share. Slots go first to the words of ports whose
ready is high, since a beat of such a port that cannot move on drops ready
inside its TLP, and then in source order. A slot whose word wins its bank
takes a new word in the same cycle. The new word's row and bank are loaded at
the next edge, and its data one edge later from the bus behind the centre,
because the bank still reads the old word during the write cycle.

Nine slots are enough for ports whose TLPs are 16 DW or more. We searched a
cycle model of eight x2 ports at line rate, in step and out of step, with
TLPs of 16 to 80 DW, and found at most nine staged words. This is a search
and not a proof. When a port's words may also come one cycle apart at any
point, as they can with TLPs under 16 DW, the search reached ten.
model/write_staging.py reproduces these figures.

Ports with shorter TLPs are therefore held at TLP starts. A port whose
latest TLP was shorter than 16 DW, and every port after reset or
re-initialization until it takes its first TLP, may take a new start only
while the staging has room. The hold applies when the port's S1 beat of the
next cycle holds a word, which at a boundary is the last beat of its TLP,
because that beat must move on for the start to go on behind it. The
staging has room while every word that S1 may hold in the next cycle fits in
the slots left after the current cycle's writes and losing words, counting
that every bank claimed by a staged or a new word in the next cycle writes
one of them. A port whose latest TLP was 16 DW or more is never held for the
staging.

The testbench's workload run measures 8x2 at line rate in every group. Each
case below gave 1000.0 beats in and 1000.0 out per 1,000 cycles in every
group, and in every port of the cases that report ports one by one (all but
the first):

.. list-table::
   :header-rows: 1

   * - case
     - lengths
   * - ports in step, one length at a time
     - 16 to 35, 60 to 63 and 100 to 103 DW
   * - ports out of step by 5, 0, 6, 7, 1, 6, 0 and 4 cycles, and by three
       drawn sets of shifts
     - 16, 17, 18 or 20 DW by group
   * - a new length drawn for every TLP, ACKs 20 to 120 cycles late
     - 16 to 64 DW or 16 to 255 DW by group
   * - ports in step, then a NAK to every port, two rounds
     - 16 DW

The ``pool_limits`` and ``mbist`` runs, with TLPs of 2 to 80 DW and random
gaps, see no fall of ready inside a TLP.

In a cycle without a new beat, S2 loads S1 instead,
because the writer takes the words of a beat that leaves S1 from S2 one
cycle later. A beat that went into the skid entry alone has S1 occupied by
an older beat, so in the cycle after it was taken S1 does not move on, even
if the writer could take it.

The grant order is fixed by port number. A port that waits can in principle
be passed over by lower ports as long as they keep starting TLPs that fit,
which the link manager model has to rule out or bound (see "Open items").

Replay
------

Read contexts and bank slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rpb_replay_reader`` keeps a read context for every port: the block, the
word and the words left in the current TLP, taken from the length field of
each TLP as it is read. Each cycle it starts reads for every replaying port,
one word per bank at most, into the banks that the writer leaves free. The
writer announces a cycle ahead which banks it will write
(``bank_write_next``), and the reader never requests those, so the arbiter's
write-first rule rarely has to refuse a read. Purges do not touch the banks,
so the arbiter has two requesters only.

Read data leaves a bank the cycle after the read and is written into the
read buffers, two 64-bit chunks per slice (1,024 bits), which sit beside the
egress column. A word of the west banks counts as landed a cycle later than
one of the east banks, so its length field is taken from the buffer register
and not over the long wire from the west. In 8x2 a port's buffer is a single
word whose high chunk may still be on its way out when the next west word
arrives, so that chunk waits a cycle in a 64-bit register per west bank. The egress
takes a port's slices from the buffers while the port's ``pool_sending`` bit
is set.

The replay start point is the first TLP that no purge before the start has
freed. It begins at the first storage unit of the port after the end offset
of the last purge, in the release head block, or at the next block when that
offset was in the block's last unit. After reset, with nothing purged, it is word 0 of the port's first
block.

Hold and drain
~~~~~~~~~~~~~~

A port is busy (``replay_busy``, also the partition's ``replay_active``)
while a replay is pending, running or waiting for the link, and until its
last replayed beat has left the egress. While it is busy, its ready is low at
TLP boundaries, so no new TLP is taken behind the replay.

The reason is bank bandwidth. The banks give 8 words a cycle. In 8x2 the
writes at line rate take up to 4.44 words a cycle, and a full-rate replay of
every port would need as much again, 8.89 in all. New TLPs stored behind
replayed ones would then have to be read from the pool too, and the port
could never return to the pass-through. With the hold, a port either writes
or replays, so the pool sees at most 4.44 words a cycle in any configuration.

The reader stops when its context reaches the port's write point and the
port has no TLP open at the ingress. A drain counter per port counts the
beats read but not yet sent. When the reader is at the write point and the
counter is zero, the port is no longer busy, and the next TLP takes the
pass-through. This choice is made per port at S1, so a new TLP can never
overtake the end of a replay.

A replay command for a port that is already replaying is held: the running
replay ends, and the port then replays again from the first TLP not
acknowledged at that time.

No replay starts while the partition control stops the core (draining for a
memory test or a configuration change, testing, or initializing). A port
whose replay runs has no TLP at its ingress or in the pass-through, so it
counts as drained, and the running replay is abandoned in the cycle that the
memory test or a re-initialization starts: the reader is cleared and the pool
beat on its way to the egress register is dropped. Before this, a replay
asked for just before ``MBIST_START`` could start in the cycle the drain
ended and send words of banks under test (``mbist`` run).

Link state
~~~~~~~~~~

``link_up`` reaches the partition as ``port_enable``. When it falls, the
egress stops the port at once, even within a TLP, the rest of that TLP is
still taken and stored, and the port waits. Its timer holds and any replay
waits. When ``link_up`` rises, the port replays everything not acknowledged,
which covers the tail of the cut TLP and never puts a TLP on the link without
its framing DW. A fall during a replay counts as a new replay request: the
reader runs the cut replay out unseen, since the egress mutes the port's pool
beats from the fall until that replay ends, even if the link rises meanwhile,
and the port then replays from the first TLP not acknowledged. Before this,
the egress sent the rest of the cut TLP without its first flag once the link
rose (``link_down`` run). If the cut TLP is still arriving, the reader waits at the
port's written point for its remaining words, and the egress drops the
pass-through copies of those beats.

A REPLAY_NUM rollover pulses the port's ``retrain_request`` and stops further
replays until the next rise of ``link_up``, so the block never replays into a
link in Recovery.

``link_reset`` means that the port's data link is down, and PCIe then
discards the retry buffer. While it is high the ack engine holds the port's
``ACKD_SEQ`` at 4095, ``NEXT_TRANSMIT_SEQ`` at 0 and the timer and REPLAY_NUM
at 0, and drops DLLPs for the port. On its rise it sends a flush purge. The
other ports of the group go on.

Ready reacts to ``link_up`` four edges late, so a source that offers TLP 0 as
soon as ``link_reset`` falls can have it taken while ``link_up`` is still
low. With ``link_up`` low at edges ``f`` to ``f+3`` and ``link_reset`` high at
``f+1`` only, for example, a start offered at ``f+3`` is taken. We keep that
TLP. A TLP is old when its first beat is taken at or before the last edge
with ``link_reset`` high, and new otherwise, and each part of the design acts
on the split where it can see it:

* The partition takes ``link_reset`` from the top's first flop on the pins,
  a cycle ahead of ``port_enable``. In every cycle in which the ingress sees
  it high, it numbers the port's TLPs from the first start after that edge,
  so old TLPs fall below 0 before any new TLP can send its descriptor.
* The ingress sends no ``tlp_stored`` for an old TLP that ends after the
  edge, and the ack engine drops the ``tlp_stored`` that reach it in the two
  cycles after ``link_reset`` falls, which belong to old TLPs that ended
  sooner. The first one counted is TLP 0's.
* The ack engine counts a descriptor as written only when it carries the
  sequence number that it expects next and arrives from the fourth cycle
  after ``link_reset`` falls, so the descriptor of an old TLP never stands in
  for a new one. Old descriptors are still written into the store, where the
  new TLPs' own descriptors replace them before any lookup needs them.
* The flush frees only the old TLPs ("Purges and the link RAMs"). It waits
  for the descriptors of every old TLP, whose count the ingress keeps from
  the last cycle in which it sees ``link_reset`` high.

The top keeps ``port_enable`` low until the flush has been sent, so the
partition holds the port's replay pending until the flush has run, and takes
no new start before that replay ends. The new TLPs taken while ``link_up``
was low leave in that replay. A link reset during a replay waits for the cut
replay to run out before the flush acts, and the replay after it starts from
the new start point.

The sequence check of the ingress follows the same split. A start taken
while ``link_reset`` is high continues the old numbering, and the first one
after it carries 0, so the ingress judges each start's number a cycle after
it sees ``link_reset`` of that start's edge. The verdicts wait in a queue of
four for each port, and the other checks of a beat are delayed by two cycles
to meet them, so ``MALFORMED`` counts two cycles later than the beat leaves
S1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - where
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - ``rst_n``
     - everywhere
   * - ``ring_clk``
     - 10 ns
     - ``ring_rst_n``
     - ring nodes at the top and in each partition
   * - ``tck``
     - 20 ns, 10 ns in scan shift
     - ``trst_n``
     - TAP, top only

The three clocks are asynchronous to one another. Every crossing goes through
``rpb_sync``, or is a held value that a synchronized strobe qualifies. Ring
registers are held values of this kind. A write sends a strobe through
``rpb_sync`` into the core, and the core copies the value on the strobe. The
copy follows the write and not the value, so a ring reset does not change
the configuration in force.

After its own reset a core asks the ring for a copy, and these requests are
levels that stay high until the core has taken its answer. The ring answers
a request for as long as it sees it high, not once per rising edge. We chose
this over a full four-phase handshake because a core reset can lose an
answer and then raise the request again after a low of only four cycles,
which the ring, sampling at 10 ns, can miss. A request that is answered by
level is answered again after every reset whatever came before it, and it
needs no new crossing. A partition's core holds its request until a
``CONFIGURATION`` transfer arrives and drops it one cycle later. Its ring
node starts a transfer for the request whenever no transfer is in its
handshake and no write comes in that ring cycle, and the drop reaches the
node before the acknowledge of that transfer falls, so the core gets one
transfer per reset. The core acknowledges transfers while it is in reset
but takes only one whose request rises after its release, so a transfer
started before a reset is never taken as new after it, and a write made
while the core is in reset initializes the group once with the written
value. The top's core raises its request for ``REPLAY_TIMEOUT`` once
it has left reset and holds it until it sees the ring's toggle flip. The
ring flips the toggle every fourth ``ring_clk`` cycle while the request is
high, and the value is stable from each flip on, so any flip will do. Until
the copy arrives, replays are timed with the register's reset value.

Each level has its own ``rpb_reset_sync`` for ``rst_n`` and ``ring_rst_n``.
ASAP7 has no scan flop with an asynchronous reset, so the synchronizer is
built of plain flops, and core and ring logic use synchronous resets from
it. Its early output, one stage ahead of the logic's reset, drives every
ready low. This way no port accepts a transfer in the cycle where the logic
behind it enters reset. The clock must run while a reset is asserted, and
the reset must last at least four cycles of its clock.

The TAP is reset asynchronously by ``trst_n``. Its flops are ASAP7's flop
with asynchronous set and reset behind a scan multiplexer, and ``trst_n`` is
blocked while ``test_mode`` is 1. Without the asynchronous reset, a TAP whose
``tck`` is stopped would never leave its power-up state, and a BIST select
that powers up set would take the SRAMs away from traffic.

.. list-table:: Reset of one domain alone (Hassan-RPB interface, "Resets of one domain")
   :header-rows: 1

   * - reset
     - what is cleared
     - what goes on
   * - ``rst_n``
     - Every ingress ready and ``dllp<n>_ready`` falls one cycle before the
       core enters reset, and the egress is idle from the first cycle of
       reset. Stored TLPs, sequence numbers, timers and REPLAY_NUM are
       cleared, as are a running memory test and its results. No ready rises
       before the free list is rebuilt.
     - The ring registers keep their values, and the partition takes
       ``CONFIGURATION`` from the ring as it leaves reset. The TAP is not
       affected.
   * - ``ring_rst_n``
     - ``ring_in_ready`` is low, the ring registers return to their reset
       values and frames in flight are lost.
     - Traffic runs on with the configuration and timeout in force. The TAP
       and a memory test are not affected.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset.
     - Traffic, the ring and a running memory test go on, and results stay
       readable.

A write of ``CONFIGURATION`` takes effect only at a TLP boundary of every
port. The partition lowers every ready of the group, waits for its
pass-through to empty, discards the stored TLPs, has the top clear the
group's sequence numbers, descriptors, timers and REPLAY_NUM
(``initializing``), and rebuilds the free list with the 256-cycle sweep. Old
blocks and write points never carry over into the new configuration.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each partition's ``clk`` and ``ring_clk`` pins lie on one vertical line, one
partition pitch (157 um) apart. At the top the tree builder builds one tree
for each clock over the top's own registers and the four partition pins,
and each SRAM clock pin gets a buffer of its own on the net that feeds the
nearest leaf buffer of standard-cell registers, since side by side up to six
of them (25 fF each) loaded one net to 260 ps of slew. A partition's
registers sit about 318 ps after its ``clk`` pin at SS on the mean
(``release-7``), so the tree stage and again the ECO stage delay each
partition pin by buffers until that mean meets the top's own. The pins that
the tree already brings later than that are left as they are, and in
``release-7`` the partitions' registers stand up to 45 ps after the top's own
at SS and up to 80 ps at FF.

.. list-table:: Insertion delay at SS, as routed (``top-final-11``)
   :header-rows: 1

   * - part
     - delay
   * - port to a partition pin
     - 270 to 340 ps
   * - partition pin to its registers (timing view)
     - 228 to 310 ps, mean 286 ps
   * - port to the top's registers
     - 557 to 597 ps
   * - partition's own skew
     - 78 ps

Skew through the hierarchy is a partition's own 78 ps, plus the spread of
the four pins, plus however far the top's registers reach outside a
partition's window. The top's registers spread over 40 ps and lie inside
that window, so about 20 ps are left for the pins. On-chip variation does not
enter the skew figure, which takes each register midway between its early
and late arrival, but it costs timing: the port budgets count from a top
register through ``-reference_pin``, which shares only the first few tree
levels with the capture side, so 5% of most of both latencies is lost on
every path into a partition, about 40 ps at SS. A deeper, matched trunk
(run record "The top's clock through the hierarchy") met skew but lost more of it. The pins of
partitions 1 and 2 still come about 40 ps after those of 0 and 3 once
routed, which keeps skew at 120 ps at SS (see "Open items").

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1 ns, ``ring_clk`` 10 ns, ``tck`` 20 ns
   * - ``shift``
     - 1
     - 1
     - all three at 10 ns, timed together
   * - ``capture``
     - 1
     - 0
     - as in ``func``
   * - ``mbist``
     - 0
     - 0
     - as in ``func``, with the BIST select set from the TAP

In ``shift`` the tester drives the three clocks in phase, and the
constraints treat them as one clock so that hold across the lockup latches is
checked. In ``capture`` the core clock captures at speed and the crossings
are asynchronous as in ``func``. With ``test_mode`` at 1, the clock gates
pass the clock, ``trst_n`` is blocked and TDO leaves on the rising edge of
``tck``. The core is not functional with ``test_mode`` high, because the
read buffers' clock gates are their load enables, so traffic needs
``test_mode`` low. In shift a falling-edge TDO would launch at 5 ns of the 10 ns
period, while the 8 ns output budget needs it valid 2 ns after the rising
edge, so shift uses the rising edge.

Test logic
----------

TAP
~~~

``rpb_tap`` follows IEEE 1149.1 with a 4-bit instruction register. The
instructions are IDCODE (0x10525001), BYPASS, ``MBIST_START`` and
``MBIST_STATUS``, with the codes and the 49-bit status register of
Hassan-RPB interface, "Test access port". The TAP starts the memory test
through a synchronized strobe into the core, and samples the results, which
are held values, through the status capture.

Memory BIST
~~~~~~~~~~~

Each partition and the top have one ``rpb_mbist_controller``, which drives
every SRAM wrapper of its level with one broadcast BIST bus. All 48 macros
run at once. Entering the test is a core state. The top passes the start to
every partition, every ready falls at the next TLP boundary, DLLP intake
included, and each level starts its controller once its own ports have
drained. The top reports done when all five controllers are done, with the
48 fail bits. Leaving the test re-initializes the
core as a reset does, with the 256-cycle sweep, because March C- leaves every
link entry zero.

A start that arrives while a level tests restarts its controller from the
first March C- element, and the start clears done at every level, so the
done that the top reports is that of the last start's test. Before this, a
partition ended its first run, raised done and tested again, and the top
reported done up to about 2,800 cycles before the second run ended
(``mbist`` run).

March C- runs ``up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1,
w0); up (r0)``, 10 operations per word. With 256 words per macro that is
2,560 cycles, and the turns between elements and the start strobe bring it to
about 2,600, against the requirement's 10,000. That is an estimate until the
mbist run measures it. The data background is all zeros or all ones, so one
comparator bit per wrapper suffices. In this mode every macro is accessed
every cycle, which is the same macro power as the IR-drop check assumes.

Scan chains
~~~~~~~~~~~

Every flop is a scan flop, and chains are ordered by placement. A partition
has 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]`` on its south
edge. The top has 64. Top chain ``16n + c`` enters chain ``c`` of partition
``n`` straight from the top's ``scan_in`` pin, leaves the partition and
continues through a segment of the top's own flops to ``scan_out[16n + c]``.

A lockup latch sits wherever a chain changes clock domain and at every
partition exit. The partition ends every chain with a latch before its
``scan_out``, which covers the exit wherever the chain goes next. Inside a
chain, flops are grouped by domain (``clk`` first, then ``ring_clk``, and at
the top ``tck`` last), so a chain changes domain at most twice. Each latch
is transparent while the clock of the flop before it is low.

.. list-table:: Chain plan (flop budgets)
   :header-rows: 1

   * - level
     - flops
     - chains
     - flops per chain
     - limit
   * - partition
     - at most 8,500
     - 16
     - at most 532
     - 600
   * - top segments
     - at most 3,000
     - 64
     - at most 47
     - --
   * - top chains
     - at most 37,000
     - 64
     - at most 579
     - 600

Partition chains are balanced to within one flop, and so are the top's
segments, so every top chain is within a few flops of the others, well inside
the 2% that the requirements allow. The first synthesis gave about 9,400
flops a partition and 3,900 at the top, 41,400 in all, which is more than the
64 x 600 = 38,400 that the requirements allow. The chains therefore take the
largest count the top allows, 16 per partition, and the flop budgets above
are what the RTL must meet.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle twice as wide as tall at 53% starting
utilization. Its outline is derived by ``flow/floorplan.py`` from the
synthesized netlist, with every flop counted at the area of the scan twin
that the floorplan swaps in, so the starting utilization holds once scan is
inserted.

.. list-table:: Partition outline at RTL freeze (``partition-synth-7``)
   :header-rows: 1

   * - item
     - area
   * - eight ``fakeram_256x128``, 16.72 x 84 um each
     - 11,236 um2
   * - two ``fakeram7_256x32``, 8.36 x 42 um each
     - 702 um2
   * - 69,822 cells, flops as scan flops
     - 9,813 um2
   * - total at 53%
     - 41,039 um2, so 2h x h with h = 143.2 um

The height is rounded up to the macro placement grid, 144.72 um, and the
width to twice that, 289.44 um. The core of 41,888 um2 then starts at 51.9%,
and a 1.08 um margin on every side gives a die of 291.60 x 146.88 um
(42,830 um2).

The ten macros stand in one row across the middle, in mirrored pairs whose
pins face a common channel. A macro has all its signal pins on its west edge
on M4, so the west macro of each pair is mirrored to turn its pins east.
From west to east:

.. code-block:: text

    west                                                                                     east
   +------+------------------------------------------------------------------------------+------+
   |      |                              cell strip, 18 um                               |      |
   |      |--------------+--------------+------------------+--------------+--------------|      |
   | S1   |  B0> ch <B1  |  B2> ch <B3  |  L0> centre <L1  |  B4> ch <B5  |  B6> ch <B7  | S3   |
   |      |--------------+--------------+------------------+--------------+--------------|      |
   |      |                              cell strip, 18 um                               |      |
   +------+------------------------------------------------------------------------------+------+
             south edge: top interface, ring, scan, clocks

.. list-table:: Columns across the partition (from ``flow/floorplan.py``)
   :header-rows: 1

   * - column
     - width
     - holds
   * - west ingress column
     - 25.27 um
     - S1 with its skid, framing parse, ready logic
   * - banks 0 and 1 with their channel
     - 16.72 + 18.95 + 16.72 um
     - two arbiters, write registers, staging words, hold buffers
   * - banks 2 and 3 with their channel
     - 16.72 + 18.95 + 16.72 um
     - as above
   * - link RAMs 0 and 1 with the centre column
     - 8.36 + 25.27 + 8.36 um
     - S2, the link manager, the south interface to the top
   * - banks 4 and 5, banks 6 and 7
     - as for banks 0 to 3
     - as above
   * - east egress column
     - 11.14 um
     - S3, the read buffers, pool beat selection

The width left beside the macros, 138.96 um, is divided by weight: 2 for the
ingress column, 1 for the egress column, 1.5 for each bank channel and 2 for
the centre column, and the egress column gives up what snapping the macros to
their grid takes. The egress registers are held in their
column by a region. The ingress registers are not: held in a 13.9 um column
flush against bank 0, they filled its east edge, and the global route
overflowed there on 180 gcell edges (``partition-route-1``). With the column
twice as wide and its registers free, the placed partition overflowed on 3
edges (``partition-column-3``) and the routed one on none. The link RAMs are
42 um tall and sit at mid-height, so the centre column also has cells above
and below them inside the macro row. The macro row is 84 um tall, which
leaves a cell strip of 18 um above and below it.

Banks 0 to 3 form group 0. The read words of these west banks travel up to
200 um east to the read buffers after the macro's 218 ps clock-to-output.
Only the buffer write sits at the end of that wire, because the reader counts a west word as landed a cycle
later. The SRAM views are typical only, so that figure and every timing figure that
rests on it are estimates. Each arbiter sits in its pair's channel at its
bank's pins, because the grant drives the macro's enables in the cycle it is
decided. Its requests are registered. The SRAM clock pins hang on the
register tree, which keeps the hold buffers on the 1,188 SRAM inputs of a
partition few.

Wires over the macro row
~~~~~~~~~~~~~~~~~~~~~~~~

Only M5 and M6 pass over the macros, and M6 is the horizontal one. The
west-to-east wires are the beat (560 wires between S1 and S2, and again
between S2 and S3), the west read bus (512) and a few dozen control wires.
The write words of the west banks (512) run the other way, from S2 to the
channels of banks 0 to 3.

.. list-table:: Wires and tracks (estimates)
   :header-rows: 1

   * - cut
     - wires
   * - west half, centre to banks 2 and 3 (S1 to S2 beat, west read bus,
       west write words, control)
     - about 1,650
   * - east half, centre to banks 4 and 5 (S2 to S3 beat, west read bus)
     - about 1,100
   * - east half, between the two east pairs (adds the read words of banks 4
       and 5)
     - about 1,350
   * - M6 tracks over the 84 um row at 64 nm
     - 1,312, about 1,120 free beside the M6 straps
   * - M4 and M6 tracks in the two 18 um strips
     - 2 x (375 + 281) = 1,312

The free M6 count takes out the partition's M6 straps, a pair of 0.288 um
straps every 5.4 um. M6 alone cannot carry the busiest cut, so the
router must use the strips as well. Together they give about 1.5 times the
tracks that the busiest cut needs. The partition's global-route congestion map is the check.

Pins
~~~~

.. list-table:: Partition pins (derived from Hassan-RPB interface, "Partition ports")
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ingress
     - 568
     - M4 and M6
   * - east
     - egress
     - 560
     - M4 and M6
   * - south
     - descriptors, purges, replays, link state, memory test, ring, scan,
       clocks and resets, ``partition_id``
     - 232
     - M5

The south edge has about 5,000 M5 tracks, so 232 pins leave a wide
pitch. The partition's supply pins are its M6 straps.

Top
~~~

The top stacks the four partitions in a column, partition 0 at the south, all
in the same orientation, with plain channels of 10 um between them. The
common logic, the eight descriptor macros and the TAP sit in a south region
about 60 um tall. Strips of 8.64 um on the west and east edges hold the port
buffers, so each partition's ingress pins face the top's west pins at the
same height and its egress pins face the top's east pins.

.. list-table:: Top outline at RTL freeze (``top-synth-5``)
   :header-rows: 1

   * - item
     - figure
   * - width
     - 8.64 um port strip, a 291.60 um partition die and the east strip,
       rounded to the site grid: a core 308.988 um wide
   * - height
     - 60.48 um south region, four partition dies of 146.88 um and three
       channels of 10.176 um, rounded to the row grid: a core 678.78 um tall
   * - south region contents
     - eight ``fakeram7_256x32`` (2,809 um2) and 16,262 cells (2,373 um2),
       27.7% of the region

The south region is as tall as the 42 um descriptor macros with a row band
above and below them needs, so the top's own logic starts well below 53%.
The 53% target applies to the partition, and the top's outline follows from
the partition's die, the column and the channels.

Top pins follow the partitions. The ingress pins of all four groups (2,272)
are on the west edge on M4 and M6, the egress pins (2,240) on the east edge,
and the other 342 on the south edge on M5. The top routes signals on M1 to
M7 and uses M7 over the partitions. The wires from the south region to
partitions 1 to 3 run north on M7 and drop to each partition's south pins in
the channel below it. The longest, to partition 3, is about 450 um. The
channels have no rows and carry wires only, so these wires are not cut for
length, and the repeaters that slew repair adds stand in the port strips.
Partition ports are registered at both ends, which leaves about 600 ps of
such a path for wire (an estimate).

The strips were 4.32 um wide at first. The port, slew, repair and hold
buffers beside partition 0 then filled the west strip, and the router left
1,339 violations, most of them where that strip meets the first channel
(``top-route-3``). Rows in the channels at half density drew logic as well
as repeaters out of the south region and made it worse (15,242 gcell edges
over at global route). With strips of 8.64 um the router leaves none
(``top-route-4``).

The top's clock tree has its root in the south region and balances the
partitions' clock pins against the top's own flops, taking each partition's
internal insertion delay from its timing view. Skew is at most 80 ps within a
partition and 100 ps through the hierarchy.

Power grid and IR drop
----------------------

Inside a partition the grid has M1 and M2 rails and M5 and M6 straps. The M5
straps cross the macros' M4 power stripes and connect to them, and the M6
straps are the partition's supply pins. At the top, each rail is fed from
one array of bumps at a 50 um pitch over the whole die, 6 x 14 bumps with
16 um pads centred on the die, which VDD and VSS share in a checkerboard
(see "Top grid" below). M9 straps under the pads take the current
to M8, M8 to M7, and M7 down to the partitions' M6 pins and to the M6 and M5
straps of the south region and the port strips. Every via joins two
neighbouring layers, so no stack lands on a wide M6 or M7 shape. The kit
allows at most 640 nm on M6 and M7 and 2.0 um on M8 and M9.

The macros set the density. A bank at its estimate of 6 mW over 1,404 um2 is
about 4.3 W/mm2, and a partition's macros draw 8 x 6 + 2 x 2.8 = 53.6 mW at
the heaviest workload, about 77 mA at 0.7 V before the cells are counted.

The requirement is a static drop of at most 3% per rail at 1.25 times the
power of the heaviest workload. The drops of the two levels add, so we split
the 3% into 0.75% inside a partition and 2.25% at the top. The top gets the
larger share because it carries the current of all four partitions from the
bumps through M9, M8 and M7, while inside a partition the current only drops
from an M6 strap through M5 to the rails below. The sign-off check runs at
the workload's own power, not at 1.25 times it, so its limits are 0.75 / 1.25
= 0.6% and 2.25 / 1.25 = 1.8%, the specification's limits for the two levels.

The macros' timing views already give about 2.8 mW each at 1 GHz (clock pin
and leakage). The partition's limits therefore add 3.2 mW to each 256x128
bank to reach its estimate of 6 mW, and take the 256x32 macros at the
Liberty's 2.8 mW, above their estimate of 2 mW. The top's check counts each
partition with the power of the partition's own run, which includes that
addition. This is to be confirmed in the top's sign-off power report.

The requirement names the heaviest workload as every group writing at line
rate, purging every cycle and replaying from the other bank group. A port
writes or replays but never both, since a replaying port holds its ingress
ready low, so the design cannot write and replay at line rate on one port.
We measured both ends of the range on one layout (partition-final-11). The
testbench's workload run writes at line rate and purges every cycle, with a
few replays. Its replay load (``+heavy``) NAKs every port after each TLP, so
the ports replay about 95% of the time and write little, and replays in 2x8,
4x4 and 8x2 run beside other ports' writes in both bank groups.

.. list-table::
   :header-rows: 1

   * - activity
     - ingress, egress, replay beats per 1,000 cycles
     - partition power
     - logic (combinational, sequential, clock)
     - SRAM macros
   * - workload run
     - 993, 997, 2
     - 91.6 mW
     - 19.0, 13.1, 5.5 mW
     - 54.0 mW
   * - replay load
     - 50, 465, 410
     - 80.7 mW
     - 9.3, 11.8, 5.5 mW
     - 54.1 mW

The workload run is the heavier by 11 mW, nearly all of it in the ingress
path's logic, so sign-off's power and IR checks take their activity from it.
The macro power does not depend on the choice, because the limits take each
bank at one access every cycle.

Top grid
~~~~~~~~

The top carries 401 mW in the workload run, 92.0 mW for each partition and
33 mW for its own cells and descriptor macros. At the slow corner's 0.63 V
that is 0.64 A per rail (0.80 A at 1.25 times), against a limit of 1.8% or
11.3 mV. The sign-off analysis runs at the typical corner's 0.7 V, where the
same power is 0.57 A against 12.6 mV, so a budget made at 0.63 V keeps about
20% in hand there. Each rail has 42 bumps, 14 mA each on average, and about
9 of them lie over each partition, which draws 146 mA.

Spread over a partition that current is 2.1 W/mm2, and 4 W/mm2 in the macro
row. The sign-off analysis does not spread it, though. It draws the whole
partition's current where its supply pins cross the partition's vertical
centre line, 5.4 mA on each of the 27 pins of a rail, or 1.0 mA for each um
of the line. From there the only way to a bump runs east or west on M8 to an
M9 strap under a pad of the same rail, then north or south on M9 to the pad.
The centre line lies 25 um from the nearest column of the array on either
side, and the checkerboard puts a bump of each rail on one side or the other
every 50 um along it, so the current crosses 17 to 25 um of M8 before it
reaches a pad.

M8 is the only layer that carries current from west to east, so it gets as
much metal as its rules allow. A strap under 0.5 um wide needs only the
minimum spacing, against 1.0 um beside a strap of 1.0 um or more, so M8 has
0.44 um straps at 0.08 um spacing, VDD and VSS in turn, 85% of the layer. The
pitch is the partitions' spacing of 157.056 um over 151 straps of each rail,
so every partition sees the same pattern. M9 carries current north and south
to the pads and has the same straps, so every pad covers about 15 straps of
its rail. M7 may be at most 640 nm wide and also carries the top's signals
over the partitions, so it has 0.544 um straps in pairs every 10.8 um, which
leaves about 90% of its tracks. One pair straddles the partitions' centre
line, VDD to the west, so that the pins reach M7 where the analysis draws
their current. In the south region and the port strips, M6 straps of the
partition's size join the M5 straps to M7. They are placed 2.4 um below
partition 0 and at least 1.0 um from the other partitions' edges, so that the
top's wires can reach the pins there.

.. list-table:: Top grid straps
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per rail
     - share per rail
     - resistance
   * - M9
     - north-south
     - 0.44 um
     - 1.04 um
     - 42%
     - 0.91 ohm/um
   * - M8
     - east-west
     - 0.44 um
     - 1.040 um
     - 42%
     - 0.91 ohm/um
   * - M7
     - north-south
     - 0.544 um
     - 10.8 um
     - 5%
     - 0.74 ohm/um
   * - M6, the partition's pins
     - east-west
     - 0.288 um
     - 5.4 um
     - 5%
     - 1.32 ohm/um

The resistances are those of the sign-off analysis, 0.38 ohm a square on M6
and 0.40 on M7, M8 and M9. Note that M8 and M9 are no better than M7 a
square there, so only their share of the layer lowers their drop. The cut
pitches keep V6 and V7 at least 45 nm apart and V8 57 nm, as the kit's rules
require.

The expected drop adds up along the path from a pad to the centre line. M8
at 42% per rail is a sheet of 0.95 ohm a square for each rail. Half of the
line's 1.0 mA per um flows each way across about 17 um of it to the straps
under the nearest pads, which is 0.5 x 0.95 x 17 = 8 mV. The pins' V6
arrays, M7 and the V7 arrays at the line add about 3.5 mV, and M9 from the
M8 crossings to the pads' feed points about 2.5 mV. That is some 14 mV, or
2.0% at 0.7 V, against the limit of 1.8% (12.6 mV). With the array's columns
25 um from the line, only less current meets the limit with this grid: the
partition's clock gates lower it, and the figure below is the one that
sign-off reads.

.. list-table:: Static drop in the sign-off analysis
   :header-rows: 1

   * - layout
     - partition power
     - VDD
     - VSS
   * - top of b626d08 (``top-ir-array-3``), straps of 1.7 and 2.0 um
     - 92.10 mW
     - 2.17%
     - 2.34%
   * - top of b626d08 (``top-ir-array-4``), the present straps
     - 92.10 mW
     - 1.97%
     - 2.01%

Sizes and margins
-----------------

Pool and bandwidth
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - pool capacity
     - 32 KB
     - 8 banks x 256 rows x 16 bytes
   * - line rate of a group
     - 64 bytes a cycle
     - 512 bits at 1.0 GHz, 64 GB/s
   * - bank bandwidth
     - 8 words, 128 bytes a cycle
     - one access per bank and cycle
   * - pool time at line rate
     - 512 cycles
     - 32,768 / 64

.. list-table:: Bank words per cycle at line rate
   :header-rows: 1

   * - configuration
     - ports
     - written
     - left for replay
     - full-rate replay of every port
   * - 1x16
     - 1
     - 4.00
     - 4.00
     - 4.00
   * - 2x8
     - 2
     - 4.00
     - 4.00
     - 4.00
   * - 4x4
     - 4
     - 4.00
     - 4.00
     - 4.00
   * - 8x2
     - 8
     - up to 4.44
     - 3.56
     - up to 4.44

Writes and a full-rate replay together would need 8 words a cycle in the
first three configurations and 8.89 in 8x2. With the hold of a replaying
port's ingress the sum is at most 4.44, so replay bandwidth is set by bank
conflicts and not by capacity. The workload run records it as
``replay_beats_per_kcycle``.

Line rate also needs ACKs to come back in time. The pool must hold what is
outstanding plus the 34 blocks that admission keeps for a largest TLP and up
to one open run per port. That leaves room for about 440 cycles of
outstanding data in 1x16 ((32,768 - 4,352 - 256) / 64) and about 370 in 8x2
((32,768 - 4,352 - 2,048) / 71.1). Longer ACK latencies throttle the ingress
but lose nothing.

Link RAMs and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Link RAM accesses per partition and cycle at line rate, TLPs of 64 bytes or more
   :header-rows: 1

   * - access
     - 1x16
     - 8x2
   * - free-list pops (reads)
     - 0.5
     - up to 0.56
   * - replay walk (reads)
     - up to 0.5
     - up to 0.56
   * - appends (writes)
     - 0
     - up to 0.28
   * - left for splices (writes)
     - 0.5
     - about 0.16

The pops follow the storage rate (64 or 71.1 bytes a cycle over 128 bytes a
block), the walk does the same on replay, and there is one append per run of
two in 8x2. The splices get what is left of (reads / 2) + writes < 1. The
table counts pops and walk together, although with the hold they never come
from one port at once, so it is conservative. One splice frees any number of
blocks, so about one splice every six cycles in 8x2 is enough, with newer
ACKs replacing waiting ones.

.. list-table:: Descriptor windows
   :header-rows: 1

   * - configuration
     - window per port
     - cycles per 64-byte TLP
     - cycles the window covers
   * - 1x16
     - 512
     - 1
     - 512
   * - 2x8
     - 256
     - 2
     - 512
   * - 4x4
     - 128
     - 4
     - 512
   * - 8x2
     - 64
     - 8
     - 512

In every configuration the window covers 512 cycles of 64-byte TLPs, the same
time as the pool, so neither runs out first at the smallest TLP with line
rate. The window is far below the 2,048 outstanding TLPs that 12-bit sequence
numbers allow.

Latency, test and size
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Measured figures, each with its run
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - pass-through latency (S1, S2, S3)
     - 3 cycles
     - 4 cycles
     - ``bench-2``
   * - ingress input budget
     - 450 ps outside, 500 ps at the partition
     - 1,000 ps less 30 ps uncertainty
     - constraints
   * - egress output budget
     - 550 ps outside, 600 ps at the partition
     - as above
     - constraints
   * - memory test
     - 2,680 cycles
     - 10,000 cycles
     - ``bench-2``
   * - cells
     - 70,768 per partition and 17,374 at the top after synthesis
     - after synthesis, 1.5 times the ceilings of 48,000 and 32,000
     - ``release-7``
   * - flops
     - 10,266 per partition, 3,073 at the top; the partition is over its
       bound (a miss)
     - 38,400 in all (64 chains of 600), so about 8,800 a partition
     - ``release-7``
   * - scan chains
     - 16 per partition of 641 to 642 flops, 64 at the top of 689 to 691,
       each a partition's chain and 48 or 49 of the top's flops (a miss)
     - 64 chains, 600 flops, 2%
     - ``release-7``
   * - partition die
     - 291.60 x 146.88 um (42,830 um2), kept as frozen, 57% as routed
     - twice as wide as tall, 53%
     - ``release-7``
   * - top die
     - 311.148 x 680.940 um (211,873 um2)
     - channels of at most 12 um
     - ``top-place-9``
   * - SRAM macros
     - 48
     - 48
     - --

The large registers are S1 with its skid, S2, S3, the bank write words, the
held high chunks of west read words and the read buffers. The nine shared
staging slots, the per-port read contexts and the link manager's runs and
prefetch make up most of the rest.

The plan's estimates of about 24,000 cells a partition and 16,000 at the top
counted the registers and a light share of logic. The design's own count is
below. The 512-bit datapath registered four times across the partition, with
its multiplexers into the banks and the egress, is most of the logic, and
repair at 1 GHz adds about one cell for every three and a half logic cells.
These are the figures a reader should compare against.

After synthesis of the RTL of commit e66e2be the partition has 71,690
cells, 8,627 of them registers, and its 10 macros, 310 cells under the size
bar of 72,000. The top has 16,262 cells, 2,995 of them registers, its 8
descriptor macros and the four partitions. Synthesis itself reports 71,700
and 16,274, because it counts the macros and partitions as cells. Both
figures come from the synthesis step of the clean rebuild
(``make-signoff-4``) that built ``partition-left-hold-5`` and
``top-final-20``.

.. list-table:: Cells by kind, as routed
   :header-rows: 1

   * - kind
     - partition (``partition-left-hold-5``)
     - top (``top-final-20``)
   * - logic
     - 60,266
     - 13,173
   * - registers
     - 8,627
     - 2,995
   * - clock tree buffers
     - 542
     - 351
   * - clock gates
     - 0
     - 32
   * - hold buffers
     - 1,149
     - 7,360
   * - timing and slew repair buffers and inverters
     - 18,884
     - 3,025
   * - port buffers
     - 1,336
     - 4,770
   * - lockup latches
     - 17
     - 2
   * - all of the above
     - 90,821
     - 31,708
   * - tap cells
     - 6,201
     - 12,628
   * - decap and filler cells
     - 133,305
     - 87,251
   * - macros
     - 10 SRAMs
     - 8 SRAMs and 4 partitions

The count comes from ``flow/cell_count.py --breakdown`` on a DEF written
from each level's final database, and the top's count holds only the top's
own cells. The script sorts the cells that the flow adds by their instance
names, so the logic row still holds 25 of them in the partition (17 port
buffers and the 8 clock buffers of the ingress ready registers) and 71 at
the top (56 buffers at chain ends, 6 buffers and 7 ties at the partitions'
tied pins, one port buffer and one tie in the TAP). The
clock trees are built of buffers alone. On the final netlists the script
gives one cell more at each level, because it counts the module header as
a cell.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit d7a0c2d. The testbench then found ingress
ready falling inside a TLP with eight 8x2 ports in step (``replay_order``,
TLPs of 9 to 20 DW), and that failing test was the reason for a change in
the link manager and the segment writer. The RTL was frozen again at commit
3064099. The change adds about 140 flops to a partition and keeps the die
outline of each level, which follows from the first freeze as derived above:

.. list-table::
   :header-rows: 1

   * - level
     - die width
     - die height
     - die area
   * - ``rpb_partition``
     - 291.60 um
     - 146.88 um
     - 42,830 um2
   * - ``rpb_top``
     - 311.148 um
     - 680.940 um
     - 211,873 um2

After release 1.0, three runs of the testbench failed on that RTL, and they
are the reason for the changes since. The RTL is frozen again at commit
e66e2be, with the die outlines above:

* ``link_down``: a pending flush no longer stops the port's runs, so a TLP
  open when ``link_reset`` rises is taken to its end before the flush
  (``rpb_link_manager``).
* ``mbist``: a start during a test restarts March C- from its first element,
  so done reports the last start's test (``rpb_partition_control``).
* ``configuration``: the ingress drops a purge that arrives while the
  partition initializes (``rpb_partition``).

Verification
------------

The specification and a reference model come before the RTL, and the
testbench is written from this document and Hassan-RPB interface by someone
other than the RTL's author.

Models
~~~~~~

Replay and ordering are the main job of this block, so its protocol is
model-checked in Murphi before the RTL of those units is written. ``make
model`` runs the models outside CI, and each must finish within five
minutes.

.. list-table::
   :header-rows: 1

   * - model
     - contents
     - checks
   * - message model
     - one port with its sequence numbers, ACKs, NAKs (including NAK equal
       to ``ACKD_SEQ``), timeouts, REPLAY_NUM with retrain, ``link_up`` and
       ``link_reset``. A message that a state does not expect is an error.
     - order of TLPs on the link, no TLP freed before its ACK, no replay into
       a link that is down, deadlock
   * - link manager model
     - cycle by cycle, two ports sharing a few blocks, the link table with
       both copies, free list, prefetch, runs, appends, splices with
       ordinals, reservations of one cycle together, the hold and the drain
       counter, with only the stalls and bypasses this document states
     - every block owned once, free count equal to the free list, data read
       on replay equal to data written, order at the return to the
       pass-through, deadlock

The reference model is a Python model of a partition and the top's port state
at the transaction level. It gives the testbench the expected egress stream
and the expected ``FREE_BLOCKS`` and counter values.

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench of ``rpb_top`` has these runs, selected by
``+test=``. Together they must stay under 40 seconds, because sign-off runs
them again on the netlists and for the mutants.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - the heaviest case: the four partitions in the four configurations,
       every partition writing at line rate, ACKs every cycle, several ports
       replaying at once. It prints the throughput figures of Hassan-RPB
       interface, "Throughput figures", and gives the activity for power
   * - ``mbist``
     - memory test through the TAP on all 48 macros, results and
       ``mbist_cycles``, then traffic in the first cycle the ports allow, and
       a second start while the macros are tested
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, a transfer offered every cycle across
       both edges, an access in the first cycle after the sweep
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, traffic checked to run on, ring
       access in the first cycle after
   * - ``tap_reset``
     - ``trst_n`` alone during traffic and during a memory test
   * - ``configuration``
     - configuration changes after traffic in every configuration, with ACKs
       taken during the drain, every ready high again, the pool whole and
       sequence numbers restarted afterwards
   * - ``link_down``
     - ``link_up`` falling within a TLP and rising again, held low across a
       REPLAY_NUM rollover, and ``link_reset`` in mid-traffic and while a
       port is taking a TLP
   * - ``malformed``
     - every malformed case of Hassan-RPB interface, "Malformed TLPs"
   * - ``replay_order``
     - NAKs and timeouts in every configuration, odd-chunk TLPs before an
       idle period, new TLPs at every gap from 0 to 10 cycles after a
       replay, NAK equal to ``ACKD_SEQ`` and across the wrap, purges during
       replays
   * - ``pool_limits``
     - all ports starting largest TLPs in one cycle, a full pool, ACKs
       within one block, descriptor windows full

Own scripts and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Beside the sign-off command, which checks the testbench on RTL and netlists,
coverage, mutants, equivalence, crossings, timing in every mode at both
corners, the layout and static IR drop, the project has short scripts of its
own for:

* a scan shift simulation through every chain of each level, on the final
  netlists,
* a four-state simulation in which no control output is unknown after reset,
  with ``tck`` held,
* flat timing across the hierarchy with each partition's parasitics,
* the targets that the sign-off command does not measure, among them the
  outline, pin sides, macro orientation, chain count and lengths, lockup
  latches and routing layers, which CI also checks on the placed design.

Open items
----------

* Ready's next value at a first beat still depends on the beat's length
  field in the same cycle, through the 500 ps ingress budget. The ready
  registers are clocked 24 ps after the mean arrival to meet it, within the
  sign-off bound on port registers.
* The partitions' clock pins are delayed by buffers after routing until
  their registers' mean arrival meets the top's at the slow corner, but the
  top's own registers spread over 127 ps there, so skew through the
  hierarchy is 136 ps at the slow corner against 100 ps (``checks-4``), and
  sign-off, which takes the port budgets from a register 35 ps later than
  the flow does, reads the inputs into partition 0 12.7 ps short
  (``signoff-top-2``).
* In shift mode every clock runs in phase at 10 ns, and flat timing reads
  hold 7.9 ps short at the fast corner on a ring-to-core synchronizer's first
  stage inside partition 2, whose clock pin was delayed for the port budgets
  (``checks-4``).
* The top's sign-off power report must confirm that each partition counts
  with its own run's power, including the 3.2 mW added per bank.
* Whether a port that waits for its reservation can be passed over for long
  by lower ports is not settled. The link manager model is to bound it.
* A core reset released before the ring's reset has acted can take a
  configuration from the ring's power-up state through the configuration
  request synchronizer. The four-state simulation of the netlists shows every
  ready unknown from 27 ns when the core is released after 20 cycles, so it
  holds the first core reset for 60 cycles. The ring must be reset no later
  than the core until the design orders the two itself.
