Hassan-RPB interface
====================

Hassan-RPB keeps a copy of every TLP that a PCIe Gen5 switch transmits on its
64 lanes until the link partner acknowledges it. This document gives what is
seen at the ports and registers of ``rpb_top`` and of its hardened partition
``rpb_partition``, with every rule that a testbench needs. Sizes and the
floorplan are in the Hassan-RPB specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - logic
   * - ``clk``
     - 1.0 ns (10 ns in scan shift)
     - ``rst_n``, active low
     - traffic, DLLP intake, timers, memory test
   * - ``ring_clk``
     - 10 ns
     - ``ring_rst_n``, active low
     - register ring and its held registers
   * - ``tck``
     - 20 ns (10 ns in scan shift)
     - ``trst_n``, active low, asynchronous
     - JTAG TAP

The three clocks are asynchronous to one another. ``rst_n`` and
``ring_rst_n`` may be asserted asynchronously and are synchronized inside
each level, so the logic behind them enters and leaves reset two to three
cycles of its own clock after the pin changes. ``trst_n`` resets the TAP at
once. A reset needs at least four cycles of its clock to be seen.

Top-level ports
---------------

``n`` is the partition, 0 to 3. Ports of partition ``n`` serve port group
``n``; its link ports are bits ``8n`` to ``8n+7`` of the 32-bit vectors.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - --
     - clocks and their resets, as in the table above
   * - ``ingress<n>_valid``
     - in
     - 8
     - ``clk``
     - slice carries data
   * - ``ingress<n>_ready``
     - out
     - 8
     - ``clk``
     - slice is accepted (same for every slice of one port)
   * - ``ingress<n>_data``
     - in
     - 512
     - ``clk``
     - slice ``s`` is bits ``64s+63`` to ``64s``
   * - ``ingress<n>_port``
     - in
     - 24
     - ``clk``
     - port tag of slice ``s`` in bits ``3s+2`` to ``3s``
   * - ``ingress<n>_first``
     - in
     - 8
     - ``clk``
     - slice starts a TLP
   * - ``ingress<n>_last``
     - in
     - 8
     - ``clk``
     - slice holds the TLP's last DW
   * - ``egress<n>_valid``, ``_data``, ``_port``, ``_first``, ``_last``
     - out
     - 8, 512, 24, 8, 8
     - ``clk``
     - as on ingress; no ready, the PCS takes every beat
   * - ``dllp<n>_valid``
     - in
     - 1
     - ``clk``
     - an ACK or NAK DLLP is offered
   * - ``dllp<n>_ready``
     - out
     - 1
     - ``clk``
     - the DLLP is taken; low only in reset, initialization and memory test
   * - ``dllp<n>_nak``
     - in
     - 1
     - ``clk``
     - 1 for NAK, 0 for ACK
   * - ``dllp<n>_port``
     - in
     - 3
     - ``clk``
     - port within the group
   * - ``dllp<n>_sequence``
     - in
     - 12
     - ``clk``
     - AckNak_Seq_Num
   * - ``link_up``
     - in
     - 32
     - ``clk``
     - the port's link is in L0
   * - ``link_reset``
     - in
     - 32
     - ``clk``
     - the port's data link is down; its retry buffer is discarded
   * - ``retrain_request``
     - out
     - 32
     - ``clk``
     - one-cycle pulse on a REPLAY_NUM rollover
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 32
     - ``ring_clk``
     - ring frames in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - ring frames out, no ready
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - static
     - scan shift; test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64
     - all three in shift
     - scan chains

Port groups and slices
----------------------

The 512-bit bus of a group is cut into eight 64-bit slices. The ``CONFIGURATION``
register of the partition's ring node sets how many ports share it, and each
port owns a fixed run of slices.

.. list-table::
   :header-rows: 1

   * - ``CONFIGURATION``
     - ports
     - slices of port ``p``
     - DW per beat
     - storage unit
   * - 0 (1x16)
     - 1
     - 0 to 7
     - 16
     - 4 words (one segment)
   * - 1 (2x8)
     - 2
     - ``4p`` to ``4p+3``
     - 8
     - 2 words
   * - 2 (4x4)
     - 4
     - ``2p`` to ``2p+1``
     - 4
     - 1 word
   * - 3 (8x2)
     - 8
     - ``p``
     - 2
     - 1 word (two beats)

A beat of port ``p`` is taken in a cycle where the port's first slice has
``valid`` and ``ready`` high. Its DWs fill the port's slices in order, the
lower DW of a slice first (DW ``k`` of a beat lies in slice ``first + k/2``,
bits ``32(k mod 2)+31`` to ``32(k mod 2)``). Every beat but a TLP's last is
full. In the last beat ``valid`` is high on the slices up to the one that
holds the last DW and low above it, and ``last`` is high on that slice. When
the TLP has an odd number of DW, the upper half of its last slice is not part
of the TLP. A TLP always starts in the port's first slice of a new beat, with
``first`` high there.

Framing DW
~~~~~~~~~~

DW 0 of every TLP is a framing DW in the style of the STP token.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - length of the TLP in DW, the framing DW included, 2 to 1,031
   * - 15:11
     - zero
   * - 27:16
     - sequence number
   * - 31:28
     - zero

The largest TLP is 1,031 DW (4,124 bytes, 33 blocks of the pool). Sequence
numbers of one port must rise by one, modulo 4096, from TLP to TLP, and start
at 0 after reset, after a ``link_reset`` of the port and after a change of
``CONFIGURATION``.

Malformed TLPs
~~~~~~~~~~~~~~

The length field rules. A TLP ends with the beat that holds DW ``length-1``,
wherever ``last`` is, and the following beat starts the next TLP. Each of the
following counts once in the partition's ``MALFORMED`` register, and the TLP
still passes and is stored as the length field gives it:

* a slice whose port tag is not the port that owns the slice (the tag is
  ignored),
* a ``first`` or ``last`` flag where the length field does not put it, or
  missing where it does,
* a length below 2 or above 1,031 (taken as 2 or as 1,031),
* a sequence number that is not the port's next one. The partition numbers
  the TLP with the port's next number all the same, so descriptors, ACKs and
  replays follow the order of arrival.

Ingress ready and admission
---------------------------

``ingress<n>_ready`` is the same on every slice of a port. Between TLPs a
port's ready is high only while all of these hold:

* the partition is out of reset, has finished its initialization sweep, is
  not in memory test and has no configuration change pending,
* ``link_up`` of the port is high and ``link_reset`` is low,
* the port has no replay pending or running, and every beat that a replay
  read from the pool has left the egress,
* the port has fewer than ``512 / ports`` TLPs stored and not acknowledged
  (its descriptor window),
* the pool can reserve a TLP of the largest size for the port.

Within a TLP, ready stays high, except when several ports start TLPs in the
same cycle and the pool cannot reserve all of them at once. A port not
granted then holds its first beat, takes one more beat into its skid, and
keeps ready low until the pool can reserve its TLP. The beats already taken
leave the egress at the usual latency, so the TLP pauses there as well. A
beat is never lost and never taken twice. Every TLP that starts
is taken to its end. Ready is low from the first cycle of a core reset, and
rises no earlier than 256 cycles after the reset ends, once the free list is
rebuilt.

With TLPs of 64 bytes or more, every port of a partition can run at line
rate at once (a beat every cycle), with ACKs returning.

Egress
------

Every TLP that is taken leaves the egress of its port unchanged, in order of
arrival. A TLP that finds its port with nothing to replay leaves the egress
of the top in the third cycle after its beat was taken at the ingress: a
beat taken at rising edge ``t`` is driven on the egress from edge ``t+2``
and taken by the PCS at edge ``t+3``. The egress repeats the ingress's ``valid``, ``first``, ``last`` and
port tags as the length field puts them, with the owning port as tag.

A replay sends the port's stored TLPs again from the first one not
acknowledged, with the same slices, flags and data, up to the last TLP taken.
It starts when the TLP that the egress of the port is sending (if any) has
ended, and no new TLP is taken for the port until the replayed beats have all
left. New TLPs then follow in order. Beats of a replay may have idle cycles
between them. A replay asked for while another runs is held: the running
replay ends, and the port then replays again from the first TLP not
acknowledged at that time.

When ``link_up`` of a port falls, its egress stops at once, even within a
TLP, and the rest of that TLP is still taken and stored. When ``link_up``
rises again, the port replays everything not acknowledged before it takes
new TLPs. This holds when ``link_up`` falls during a replay too: the egress
sends nothing more of that replay, and after the rise the port replays from
the first TLP not acknowledged. That replay begins once the cut one has run
out unseen, which takes as long as the cut replay had left to send (up to
about 4,100 cycles for a whole pool in 8x2).

ACK and NAK DLLPs
-----------------

The top keeps for each port ``ACKD_SEQ`` (4095 after reset) and
``NEXT_TRANSMIT_SEQ`` (0 after reset; one more than the sequence number of
the last TLP taken). A DLLP is accepted when its sequence number ``s``
satisfies ``(s - ACKD_SEQ) mod 4096 <= (NEXT_TRANSMIT_SEQ - 1 - ACKD_SEQ) mod
4096``, and otherwise dropped and counted in the group's ``DLLP_DROPPED``
register. A TLP counts as taken from the cycle after its last beat was taken.

* An ACK with ``s != ACKD_SEQ`` sets ``ACKD_SEQ`` to ``s``, frees every TLP up
  to ``s``, resets the port's REPLAY_NUM to 0 and restarts its replay timer.
* An ACK with ``s == ACKD_SEQ`` does nothing.
* A NAK does what an ACK of ``s`` does, and then replays the port.

ACKs are cumulative, so a newer ACK for a port replaces one still waiting
for its descriptor. One DLLP is taken per group and cycle. The freed blocks
return to the pool within a bounded time, so at the end of a run with every
TLP acknowledged the ring register ``FREE_BLOCKS`` reads at least ``256 - 3 *
ports``.

Replay timer, REPLAY_NUM and retraining
---------------------------------------

Each of the 32 ports has a replay timer and a 2-bit REPLAY_NUM. The timer
runs while the port has TLPs not acknowledged, its ``link_up`` is high and
no replay is pending or running; it restarts from 0 when an ACK frees TLPs
and when a replay ends, and holds its value while ``link_up`` is low. When it
reaches the top register ``REPLAY_TIMEOUT``, the port replays and REPLAY_NUM
rises by one. A NAK that replays also raises REPLAY_NUM. When REPLAY_NUM
would pass 3, it returns to 0, the port's bit of ``retrain_request`` is high
for one cycle, and the port does not replay until its ``link_up`` has fallen
and risen again (the replay on the rise of ``link_up`` covers it). Meanwhile
a NAK still frees what it acknowledges, and neither a NAK nor the timer
replays the port or raises REPLAY_NUM.

``link_reset`` is raised only while the port's ``link_up`` is low, as the
data link layer leaves DL_Active only from a link that has left L0.
``link_reset`` of a port discards its retry buffer: while it is high the
port's ready is low (a TLP that the port is taking when it rises is taken to
its end and discarded with the rest), its stored TLPs are freed, ``ACKD_SEQ`` returns to 4095,
``NEXT_TRANSMIT_SEQ`` to 0, REPLAY_NUM and the timer to 0, and DLLPs for the
port are dropped. The next TLP after it falls must carry sequence number 0.

Register ring
-------------

Frames enter on ``ring_in`` when ``ring_in_valid`` and ``ring_in_ready`` are
high, pass the top's node and then the nodes of partitions 0 to 3, and leave
on ``ring_out`` seven ``ring_clk`` cycles later, in order, one a cycle at most.
``ring_in_ready`` is low only while the ring is in reset.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 for a read, 0 for a write
   * - 30:28
     - node: 0 the top, 1 to 4 partitions 0 to 3
   * - 27:24
     - register
   * - 23:16
     - zero
   * - 15:0
     - data

A write leaves the ring unchanged as its acknowledgement. A read leaves with
the register's value in bits 15:0. A frame for no node, or for an unlisted
register, leaves unchanged, and a write to a read-only register is ignored.

.. list-table::
   :header-rows: 1

   * - node
     - register
     - name
     - access
     - reset value
     - meaning
   * - 0
     - 0
     - ``REPLAY_TIMEOUT``
     - read, write
     - 3000
     - replay timer limit in ``clk`` cycles, 16 bits
   * - 0
     - 1
     - ``IDENTITY``
     - read
     - 0x5250
     - fixed
   * - 0
     - 4 to 7
     - ``DLLP_DROPPED``
     - read
     - 0
     - DLLPs of group 0 to 3 outside the window, saturating at 0xFFFF,
       cleared by a core reset
   * - 1 to 4
     - 0
     - ``CONFIGURATION``
     - read, write
     - 0
     - bits 1:0, as in the table of port groups
   * - 1 to 4
     - 1
     - ``STATUS``
     - read
     - --
     - bit 0 initializing, and 1 from a write of ``CONFIGURATION`` until the
       change is complete; bit 1 memory test; bits 5:4 the configuration in
       force
   * - 1 to 4
     - 2
     - ``MALFORMED``
     - read
     - 0
     - malformed TLPs, saturating at 0xFFFF, cleared by a core reset
   * - 1 to 4
     - 3
     - ``FREE_BLOCKS``
     - read
     - --
     - blocks on the free list; see below

Every port of the configuration holds one run of two blocks ahead of its
need from the end of the initialization sweep on, and keeps the block that
holds the end of its last acknowledged TLP. With every TLP acknowledged,
``FREE_BLOCKS`` therefore reads between ``256 - 3 * ports`` and ``256 - 2 *
ports``, and ``256 - 2 * ports`` right after initialization.

Registers of the ring live in the ``ring_clk`` domain and are copied into the
core. A write of ``CONFIGURATION`` takes effect when every port of the group
has ended its TLP: the partition lowers every ready of the group at the next
TLP boundary, waits for its pass-through to empty, discards all stored TLPs,
clears the group's sequence numbers, descriptors, timers and REPLAY_NUM at
the top, rebuilds the free list in 256 cycles and raises ready again. A
write of the value in force does the same. ``REPLAY_TIMEOUT`` takes effect
within eight ``clk`` cycles of the frame leaving the ring. Read-only values
are sampled from the core and may be up to sixteen ``ring_clk`` cycles old.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture
value is ``0001``. Test-Logic-Reset, from ``trst_n`` or five cycles of
``tms`` high, selects ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, 0x10525001
   * - ``MBIST_START``
     - ``1000``
     - 1-bit bypass; the memory test starts at the first rising edge of
       ``tck`` in Run-Test/Idle after the instruction is updated
   * - ``MBIST_STATUS``
     - ``1001``
     - 49 bits, captured in Capture-DR: bit 0 done, bit ``1+m`` failed for
       macro ``m``
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

Macro ``m`` is, for ``m`` below 40, macro ``m mod 10`` of partition ``m /
10`` (banks 0 to 7, then link RAMs 0 and 1), and for ``m`` from 40 to 47 the
top's descriptor macro ``m - 40`` (partition ``(m-40)/2``, even and odd
sequence numbers). ``tdo`` changes on the falling edge of ``tck``, except
with ``test_mode`` high, where it changes on the rising edge.

Memory test
~~~~~~~~~~~

``MBIST_START`` puts the whole core into memory test. Every ingress ready
falls at the next TLP boundary, and every ``dllp<n>_ready`` falls one cycle
after the core enters the test, since DLLPs have no boundary. Once every port
has ended the TLP it was taking and the pass-through is empty, replays and
stored TLPs are abandoned and all 48 macros run March C- at once. A replay
that has not begun when the core enters the test is held back, and one still
running when the drain ends is cut at once, even within a TLP, and no further
beat of it leaves the egress. The March C- elements are:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0).
Done is reported within 10,000 ``clk`` cycles of the start. The core then
re-initializes as after a core reset: stored TLPs are discarded and sequence
numbers restart at 0. The results stay readable until the next start or a
core reset.

Scan
----

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``, with
``scan_enable`` high to shift. A chain can hold flops of all three clocks, so
in shift the three clocks run at 10 ns in phase. ``test_mode`` holds the TAP's
asynchronous reset off, bypasses the clock gates' enables and takes TDO on
the rising edge. In functional use both are low, and the chain outputs are
low until scan is inserted.

Resets of one domain
--------------------

* ``rst_n`` alone: every ingress ready and ``dllp<n>_ready`` is low one
  cycle before the core logic enters reset and stays low until the free list
  is rebuilt. Stored TLPs, sequence numbers, timers and REPLAY_NUM are
  cleared, a running memory test is abandoned and its results are cleared.
  The egress is idle from the first cycle of reset. A beat or DLLP taken in
  the cycle before its ready fell is discarded with the rest. Ring registers
  keep their values, and the partition takes its ``CONFIGURATION`` from the
  ring when it leaves reset. It waits in initialization while the ring is in
  reset, so its ready cannot rise before the ring has left reset. The ring
  runs on, but until the first sample after the reset a partition's
  ``STATUS``, ``MALFORMED`` and ``FREE_BLOCKS`` read either their values
  from before the reset or 0. The TAP is not affected.
* ``ring_rst_n`` alone: ``ring_in_ready`` is low, the ring's registers
  return to their reset values and frames in flight are lost. The core keeps
  the configuration and timeout in force, and traffic runs on.
  ``CONFIGURATION`` and ``REPLAY_TIMEOUT`` then read their reset values
  while other values are in force, and ``STATUS`` bits 5:4 show the
  configuration in force from the first sample after the reset. The TAP and
  a running memory test are not affected.
* ``trst_n`` alone: the TAP enters Test-Logic-Reset and selects ``IDCODE``.
  Traffic, the ring and a running memory test go on, and the results stay
  readable through ``MBIST_STATUS``. The release is not timed against
  ``tck``, so ``tms`` must be high at the first rising edge of ``tck`` after
  it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write and a replay read on one bank in one cycle
     - the write wins. The replay reader issues no read to a bank that the
       write side takes in the next cycle, so the word is read in a later
       cycle and nothing is lost
   * - replay reads of two ports on one bank in one cycle
     - one is read and the other waits for a later cycle. The port that goes
       first changes every cycle, in turn among the ports of the
       configuration
   * - two writes on one bank in one cycle
     - the older word wins, then the lower port; the other waits in its port's
       staging
   * - a purge and a replay on one port
     - purges are applied in order of arrival; a replay starts from the first
       TLP that no purge before its start has freed. A purge that arrives
       during a replay is held (a newer one replacing it) and applied when the
       replay ends, and the replay goes on to the end. The top sends a
       replay command for a port only when no purge of that port is waiting
       or being looked up, so the purge that a NAK carries always arrives
       first
   * - an ACK and a NAK for one port
     - they cannot arrive in one cycle, because an intake takes one DLLP a
       cycle and the ports of group ``n`` are reached only through
       ``dllp<n>``. DLLPs for one port are applied in the order taken, and
       each is judged against the ``ACKD_SEQ`` that the one before it left,
       even in the next cycle. A NAK acts on the newest ACK before it
   * - DLLPs at two or more of the four intakes in one cycle
     - each acts on a port of its own group, at once and independently of
       the others
   * - a NAK and a replay timeout of one port in one cycle
     - one replay, and REPLAY_NUM rises by one
   * - an ACK that frees TLPs and a replay timeout of one port in one cycle
     - the ACK wins, the timer restarts from 0 and there is no replay
   * - a ring write to ``CONFIGURATION`` while traffic runs
     - as in the register ring section; TLPs taken before the write but not
       yet acknowledged are lost. The group's DLLPs are still taken while it
       drains, and ``dllp<n>_ready`` is low while it re-initializes. Other
       groups are not affected
   * - two writes to ``CONFIGURATION`` of one group before the first has
       taken effect
     - the value written last is in force at the end. Depending on when the
       second reaches the core, the group re-initializes once or twice
   * - a write to ``CONFIGURATION`` during a memory test
     - the change waits for the end of the test and the re-initialization
       after it, then drains the group and re-initializes it again. If both
       wait for the same drain, the memory test goes first
   * - ``MBIST_START`` while traffic runs
     - as in "Memory test". DLLPs taken before ``dllp<n>_ready`` fell still
       move ``ACKD_SEQ``. Purges and replays that the top has not begun to
       send are held back, and the re-initialization after the test clears
       them with the rest
   * - a DLLP for a port in ``link_reset``
     - dropped and counted
   * - a DLLP for a port that the configuration does not use
     - judged as for a port with no TLP outstanding: 4095 is accepted and
       every other number is dropped and counted
   * - a DLLP offered in the first cycle after a core reset
     - not taken. ``dllp<n>_ready`` rises only after the free list is
       rebuilt. The first DLLP taken then meets ``ACKD_SEQ``
       4095 and ``NEXT_TRANSMIT_SEQ`` 0, so only 4095 is accepted: an ACK
       4095 does nothing and a NAK 4095 replays nothing but raises
       REPLAY_NUM
   * - a beat offered in the first cycle after a core reset
     - not taken until ready rises after the sweep. The first beat taken
       must start a TLP with sequence number 0
   * - a ring frame offered in the first cycle after a ring reset
     - taken once ``ring_in_ready`` is high, and handled like any other.
       ``ring_in_ready`` rises only when the ring logic has left reset, so
       the first frame taken is never lost
   * - a TAP access right after ``trst_n``
     - with ``tms`` high at the first rising edge of ``tck`` after the
       release, the TAP leaves Test-Logic-Reset as after power-on, with
       ``IDCODE`` selected
   * - several ports starting TLPs in one cycle with the pool nearly full
     - reservations are granted in port order; a port not granted holds its
       first beat and its ready falls until the pool frees enough

Partition ports
---------------

``rpb_partition`` has the ingress and egress ports of the top without the
index, and on its south edge the ports below. Every one of them is
registered inside the partition. Commands from the top are one-cycle pulses.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``descriptor_valid``, ``_port``, ``_sequence``, ``_data``
     - out
     - 1, 3, 12, 29
     - a TLP has been stored; written into the top's descriptor store
   * - ``tlp_stored``
     - out
     - 8
     - the port's TLP has been taken whole; ``NEXT_TRANSMIT_SEQ`` moves on
   * - ``purge_valid``, ``_port``, ``_sequence``, ``_descriptor``, ``_flush``
     - in
     - 1, 3, 12, 29, 1
     - free the port's TLPs up to the sequence number, with that TLP's
       descriptor; with flush, free every block of the port
   * - ``replay_valid``, ``replay_port``
     - in
     - 1, 3
     - replay the port
   * - ``replay_active``
     - out
     - 8
     - the port has a replay pending or running, or is waiting for its link
   * - ``port_enable``
     - in
     - 8
     - ``link_up`` of the group's ports
   * - ``configuration``, ``initializing``
     - out
     - 2, 1
     - configuration in force; the group's port state is being cleared
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - in, out, out
     - 1, 1, 10
     - memory test of the partition's ten macros; ``mbist_fail`` is valid
       from the rise of ``mbist_done`` until the next start
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 32, 1, 32
     - the ring through the partition's node
   * - ``partition_id``
     - in
     - 2
     - tied at the top; the ring node answers to node ``1 + partition_id``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains

The descriptor of a TLP is its last block (bits 28:21), the block before it
(bits 20:13), the last block's ordinal in the port's chain (bits 12:5) and
the DW offset of the TLP's last DW within that block (bits 4:0). A port's
window in the descriptor store is ``512 / ports`` entries; sequence number
``s`` of port ``p`` lies in macro ``s mod 2`` at address ``p * window / 2 +
(s mod window) / 2``.

Throughput figures
------------------

The testbench's workload run prints, each the lowest over the four groups:

.. list-table::
   :header-rows: 1

   * - FIGURE
     - meaning
     - bound
   * - ``ingress_beats_per_kcycle``
     - port beats taken per 1,000 cycles, a beat of a port counting as its
       share of the bus (1 in 1x16, 1/8 in 8x2), however many of its slices
       are valid
     - at least 990
   * - ``egress_beats_per_kcycle``
     - port beats sent per 1,000 cycles, counted alike
     - at least 990
   * - ``purges_per_kcycle``
     - ACK DLLPs accepted per 1,000 cycles, with the pool whole at the end
     - at least 990
   * - ``replay_beats_per_kcycle``
     - port beats sent from the pool per 1,000 cycles, counted alike
     - recorded
   * - ``pass_through_latency_cycles``
     - largest cycles from ingress to egress of a beat with no replay
     - at most 4
   * - ``mbist_cycles``
     - ``clk`` cycles from the start of memory test to done, own run
     - at most 10,000
