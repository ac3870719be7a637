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
``ring_rst_n`` may change at any time and are synchronized inside each
level. The level that a pin has at rising edge ``t`` of its clock reaches
the readies of its domain at edge ``t+2`` and the logic behind them at edge
``t+3``, so the logic enters and leaves reset two to three cycles after the
pin changes. A reset must last at least four cycles of its clock, with the
clock running. ``trst_n`` resets the TAP at once, except while
``test_mode`` is 1.

At power-up the ring must be reset before the core leaves its own reset:
``ring_rst_n`` must be low for at least four ``ring_clk`` cycles that end
before ``rst_n`` is released. The core asks the ring for ``CONFIGURATION``
as it leaves reset, and a ring that has not yet been reset can hand it a
value from its power-up state. The netlist run of the four-state check
(``make xcheck-netlist``) shows this with a first core reset of 20 cycles.
``trst_n`` must also be asserted at power-up, because the TAP's flops can
power up with a memory test request. Test-Logic-Reset reached with ``tms``
alone selects ``IDCODE`` but keeps such a request until the core has taken
it, so the core then runs one memory test.

Top-level ports
---------------

``n`` is the partition, 0 to 3. Ports of partition ``n`` serve port group
``n``, and its link ports are bits ``8n`` to ``8n+7`` of the 32-bit vectors.
The last column gives an output's value while the logic that drives it is in
reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
     - in reset
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - --
     - clocks and their resets, as in the table above
     - --
   * - ``ingress<n>_valid``
     - in
     - 8
     - ``clk``
     - slice carries data
     - --
   * - ``ingress<n>_ready``
     - out
     - 8
     - ``clk``
     - slice is accepted (same for every slice of one port)
     - 0
   * - ``ingress<n>_data``
     - in
     - 512
     - ``clk``
     - slice ``s`` is bits ``64s+63`` to ``64s``
     - --
   * - ``ingress<n>_port``
     - in
     - 24
     - ``clk``
     - port tag of slice ``s`` in bits ``3s+2`` to ``3s``
     - --
   * - ``ingress<n>_first``
     - in
     - 8
     - ``clk``
     - slice starts a TLP
     - --
   * - ``ingress<n>_last``
     - in
     - 8
     - ``clk``
     - slice holds the TLP's last DW
     - --
   * - ``egress<n>_valid``, ``_data``, ``_port``, ``_first``, ``_last``
     - out
     - 8, 512, 24, 8, 8
     - ``clk``
     - as on ingress, with no ready, because the PCS takes every beat
     - valid, first and last 0
   * - ``dllp<n>_valid``
     - in
     - 1
     - ``clk``
     - an ACK or NAK DLLP is offered
     - --
   * - ``dllp<n>_ready``
     - out
     - 1
     - ``clk``
     - the DLLP is taken. Low only in reset, initialization and memory test
     - 0
   * - ``dllp<n>_nak``
     - in
     - 1
     - ``clk``
     - 1 for NAK, 0 for ACK
     - --
   * - ``dllp<n>_port``
     - in
     - 3
     - ``clk``
     - port within the group
     - --
   * - ``dllp<n>_sequence``
     - in
     - 12
     - ``clk``
     - AckNak_Seq_Num
     - --
   * - ``link_up``
     - in
     - 32
     - ``clk``
     - the port's link is in L0
     - --
   * - ``link_reset``
     - in
     - 32
     - ``clk``
     - the port's data link is down, and its retry buffer is discarded
     - --
   * - ``retrain_request``
     - out
     - 32
     - ``clk``
     - one-cycle pulse on a REPLAY_NUM rollover
     - 0
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 32
     - ``ring_clk``
     - ring frames in
     - ``ring_in_ready`` 0
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - ring frames out, with no ready
     - 0, 0
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port
     - ``tdo`` 0 while ``trst_n`` is low
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - static
     - scan shift and test mode
     - --
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64
     - all three in shift
     - scan chains
     - --

Port groups and slices
----------------------

The 512-bit bus of a group is cut into eight 64-bit slices. The
``CONFIGURATION`` register of the partition's ring node sets how many ports
share it, and each port owns a fixed run of slices.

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

Only the ``valid`` of the port's first slice decides whether a beat is
taken, and ``valid`` may fall before the beat is taken. The data of every
slice of the port is taken with it, and on the other slices ``valid`` only
qualifies the malformed checks of tags and flags below. The egress takes its ``valid``, ``first`` and ``last`` from the
length field, so a ``valid`` above the last DW is ignored.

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
     - zero, not checked
   * - 27:16
     - sequence number
   * - 31:28
     - zero, not checked

The largest TLP is 1,031 DW (4,124 bytes, 33 blocks of the pool). Sequence
numbers of one port must rise by one, modulo 4096, from TLP to TLP, and start
at 0 after reset, after a ``link_reset`` of the port, after a write of
``CONFIGURATION`` and after a memory test.

Malformed TLPs
~~~~~~~~~~~~~~

The length field rules. A TLP ends with the beat that holds DW ``length-1``,
wherever ``last`` is, and the following beat starts the next TLP. A TLP with
one or more of the following faults counts once in the partition's
``MALFORMED`` register, a few cycles after its last beat is taken. It still
passes and is stored as the length field gives it.

* A valid slice whose port tag is not the port that owns the slice. The tag
  is ignored.
* A ``first`` or ``last`` flag on a valid slice where the length field does
  not put it, or missing where it does. A last DW in a slice whose ``valid``
  is low counts as a missing ``last``.
* A length below 2 or above 1,031, taken as 2 or as 1,031.
* A sequence number that is not the port's next one. The partition numbers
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
  (its descriptor window). An ACK frees its part of the window when its
  purge reaches the partition, a few cycles after the DLLP is taken,
* the pool can reserve a TLP of the largest size for the port, that is 34
  free blocks not yet promised, where each port's next run of two blocks
  counts as promised, and so does every TLP start of the group taken in the
  same cycle or still on its way into the partition (2 blocks up to 64 DW,
  18 up to 496 DW and 34 beyond). A port can therefore be refused while the
  free list holds up to ``33 + 2 * ports`` blocks (49 in 8x2) and no TLP is
  in progress.

Ready can also stay low between TLPs for a few cycles while another port's
TLP start waits for its reservation, while other ports of the group are
ready between TLPs and a start on each of them would leave too little of the
pool (each is counted as a possible start in that cycle), or while a port
has four descriptors (six on port 0) not yet sent to the top. A port whose
latest TLP was shorter than 16 DW, or that has taken no TLP since reset or
re-initialization, is also held between TLPs while its last beat has yet to
move on and the partition's write staging might not take every word that
the beats of the next cycle bring. Ports whose latest TLP was 16 DW or more
are never held for the staging. The source needs to do nothing about these
holds, and the throughput figures below include them.

``link_up`` and ``link_reset`` act at TLP boundaries only. When ``link_up``
of a port is low at rising edge ``t``, a TLP start of that port is not taken
at edge ``t+4`` or later, while the TLP that the port is taking goes on to
its end.

Within a TLP, ready stays high, except when several ports start TLPs in the
same cycle and the pool cannot reserve all of them at once. A port not
granted then holds its first beat, takes one more beat into its skid, and
keeps ready low until the pool can reserve its TLP. The beats already taken
leave the egress at the usual latency, so the TLP pauses there as well. A
beat is never lost and never taken twice. Every TLP that starts
is taken to its end. Ready is low from the cycle before the core logic enters
reset, and rises no earlier than 256 cycles after the reset ends, once the
free list is rebuilt.

With TLPs of 64 bytes or more, every port of a partition can run at line
rate at once (a beat every cycle), in step or not, with ACKs returning.

Egress
------

Every TLP that is taken leaves the egress of its port unchanged, in order of
arrival. A TLP that finds its port with nothing to replay leaves the egress
of the top in the third cycle after its beat was taken at the ingress: a
beat taken at rising edge ``t`` is driven on the egress from edge ``t+2``
and taken by the PCS at edge ``t+3``. The egress gives ``valid``, ``first``
and ``last`` as the length field puts them, with the owning port as tag. The
data and tag of an idle slice have no meaning.

A replay sends the port's stored TLPs again from the first one not
acknowledged, with the same slices, flags and data, up to the last TLP taken.
It starts once the TLP that the port is taking (if any) has been taken whole
and has left the egress, and no new TLP is taken for the port until the
replayed beats have all left. New TLPs then follow in order. Beats of a
replay may have idle cycles between them. A replay asked for while another
runs is held. The running replay ends, and the port then replays again from
the first TLP not acknowledged at that time. Any number of replay requests
while a replay runs give one further replay. A replay still running when a
memory test starts or its group re-initializes is cut at once, even within a
TLP.

When ``link_up`` of a port falls, its egress stops at once, even within a
TLP, and the rest of that TLP is still taken and stored. With ``link_up`` low
at rising edge ``t``, the port's slices are idle from edge ``t+3``. When
``link_up`` rises again, the port replays everything not acknowledged before
it takes new TLPs. This holds when ``link_up`` falls during a replay too. The
egress sends nothing more of that replay, and after the rise the port
replays from the first TLP not acknowledged. That replay begins once the
cut one has run out unseen, which takes as long as the cut replay had left
to send (up to about 4,100 cycles for a whole pool in 8x2). A TLP that
starts after the fall and reaches the egress after the rise leaves ahead of
that replay, which can happen only when ``link_up`` is low for one or two
cycles.

ACK and NAK DLLPs
-----------------

The top keeps for each port ``ACKD_SEQ`` (4095 after reset) and
``NEXT_TRANSMIT_SEQ`` (0 after reset, then one more than the sequence number
of the last TLP taken). A DLLP is accepted when its sequence number ``s``
satisfies ``(s - ACKD_SEQ) mod 4096 <= (NEXT_TRANSMIT_SEQ - 1 - ACKD_SEQ) mod
4096``, and otherwise dropped and counted in the group's ``DLLP_DROPPED``
register. A DLLP sees a TLP as taken when the DLLP is taken three or more
cycles after the TLP's last beat, which is the earliest edge at which the
PCS can have taken that beat. A DLLP taken sooner that names the TLP is
dropped.

* An ACK with ``s != ACKD_SEQ`` sets ``ACKD_SEQ`` to ``s``, frees every TLP up
  to ``s``, resets the port's REPLAY_NUM to 0 and restarts its replay timer.
* An ACK with ``s == ACKD_SEQ`` does nothing.
* A NAK does what an ACK of ``s`` does, and then replays the port.

ACKs are cumulative, so a newer ACK for a port replaces one still waiting
for its descriptor. One DLLP is taken per group and cycle, and each is
judged against the ``ACKD_SEQ`` that the DLLP before it left, even in the
next cycle. The freed blocks return to the pool within a bounded time, so at
the end of a run with every TLP acknowledged the ring register
``FREE_BLOCKS`` reads at least ``256 - 3 * ports``.

Replay timer, REPLAY_NUM and retraining
---------------------------------------

Each of the 32 ports has a replay timer and a 2-bit REPLAY_NUM. The timer
counts ``clk`` cycles while the port has TLPs not acknowledged, its
``link_up`` is high and no replay is pending or running. It restarts from 0
when an ACK frees TLPs and when a replay ends. While ``link_up`` is low the
timer does not count, and since the port then shows a replay pending (the
replay on the rise of ``link_up``), it counts from 0 again once that replay
has ended. When the count reaches the top register ``REPLAY_TIMEOUT``, the
port replays and REPLAY_NUM rises by one. A new ``REPLAY_TIMEOUT`` applies
to counts already running, so a value below a port's count times it out at
once.

Every accepted NAK and every timeout raises REPLAY_NUM by one, also when it
joins a replay already asked for or held. A NAK and a timeout in the same
cycle raise it by one. The replay on the rise of ``link_up`` does not raise
REPLAY_NUM, and a fall and rise of ``link_up`` leave it as it is. When
REPLAY_NUM would pass 3, it returns to 0, the port's bit of
``retrain_request`` is high for one cycle, and the port does not replay
until the next rise of its ``link_up`` (the replay on that rise covers it).
That rise ends the wait also when the link was already down at the
rollover, and ``link_reset`` and every re-initialization of the group end it
too. Meanwhile a NAK still frees what it acknowledges, and neither a NAK nor
the timer replays the port or raises REPLAY_NUM. A rollover in the last
cycles before the port or its group is cleared may give no pulse.

``link_reset`` is raised only while the port's ``link_up`` is low, as the
data link layer leaves DL_Active only from a link that has left L0.
``link_reset`` of a port discards its retry buffer. While it is high
``ACKD_SEQ`` returns to 4095, ``NEXT_TRANSMIT_SEQ`` to 0, REPLAY_NUM and the
timer to 0, and DLLPs for the port are dropped and counted. A DLLP is
dropped when ``link_reset`` of its port is high at the rising edge that
takes it, and otherwise judged against the window. The next TLP after it
falls must carry sequence number 0.

Let ``b`` be the last rising edge at which ``link_reset`` of a port is
high. Every TLP of the port whose first beat is taken at ``b`` or earlier
and that is not yet acknowledged is discarded, and every TLP whose first
beat is taken after ``b`` is kept and counted from 0. A TLP that starts
while ``link_reset`` is high continues the old numbering, so the first one
after ``b`` carries 0 and the sequence check of "Malformed TLPs" follows
the same split. Because ready reacts to ``link_up`` only four edges late,
a port can take starts after ``b`` while its ``link_up`` is still low, for
example at ``b+1`` to ``b+3`` when ``link_up`` falls at ``b``. Such a TLP
is stored and not sent, because the egress has already stopped. When
``link_up`` rises, the port replays everything that it kept, so these TLPs
leave in the replay, a NAK of 4095 sends them again, and an ACK frees them
as usual. A start offered after ``link_up`` has risen is taken only once
that replay has ended.

A TLP that the port has started before ``b`` is taken to its end, with
ready as within any other TLP, and discarded once it has ended (Hassan-RPB
specification, "Purges and the link RAMs"). It does not leave the egress,
since ``link_up`` is low. A port that has taken no TLP after ``b`` then
keeps one run of two blocks like every other idle port, and one that has
holds what a port with every TLP acknowledged holds. Later drains of its
group for a configuration change or a memory test end as usual. The
``link_down`` run raises ``link_reset`` while a port is taking a long TLP.

Register ring
-------------

Frames enter on ``ring_in`` when ``ring_in_valid`` and ``ring_in_ready`` are
high, pass the top's node and then the nodes of partitions 0 to 3, and leave
on ``ring_out`` in order, one a cycle at most. A frame taken at rising edge
``t`` of ``ring_clk`` is driven on ``ring_out`` from edge ``t+6`` and taken
by the ring master at edge ``t+7``. ``ring_in_ready`` is low only while the
ring is in reset.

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
     - zero, passed on unchanged
   * - 15:0
     - data

A write leaves the ring unchanged as its acknowledgement. A read leaves with
the register's value in bits 15:0. A frame for no node, or for an unlisted
register, leaves unchanged, and a write to a read-only register is ignored.
A node decodes a write in the cycle the frame passes it, so a read right
behind a write of ``REPLAY_TIMEOUT`` or ``CONFIGURATION`` returns the new
value.

.. list-table::
   :header-rows: 1

   * - node
     - register
     - name
     - bits
     - access
     - reset value
     - meaning
   * - 0
     - 0
     - ``REPLAY_TIMEOUT``
     - 15:0
     - read, write
     - 3000
     - replay timer limit in ``clk`` cycles
   * - 0
     - 1
     - ``IDENTITY``
     - 15:0
     - read
     - 0x5250
     - fixed
   * - 0
     - 4 to 7
     - ``DLLP_DROPPED``
     - 15:0
     - read
     - 0
     - DLLPs of group 0 to 3 that were dropped, outside the window or for a
       port in ``link_reset``. A DLLP taken at the last rising edge at which
       ``dllp<n>_ready`` is high before the re-initialization for a
       CONFIGURATION write is judged after
       the group is cleared, so it counts unless it names 4095. Saturates at
       0xFFFF and is cleared by a core reset only, so a re-initialization
       keeps it
   * - 1 to 4
     - 0
     - ``CONFIGURATION``
     - 1:0
     - read, write
     - 0
     - as in the table of port groups. Bits 15:2 read 0 and are ignored in
       a write
   * - 1 to 4
     - 1
     - ``STATUS``
     - 0, 1, 5:4
     - read
     - 0
     - bit 0 initializing, and also 1 from a write of ``CONFIGURATION``
       until the change is complete. Bit 1 memory test. Bits 5:4 the
       configuration in force. The other bits read 0
   * - 1 to 4
     - 2
     - ``MALFORMED``
     - 15:0
     - read
     - 0
     - malformed TLPs of the group. Saturates at 0xFFFF and is cleared by a
       core reset only, so a re-initialization keeps it
   * - 1 to 4
     - 3
     - ``FREE_BLOCKS``
     - 8:0
     - read
     - 256
     - blocks on the free list, 0 to 256, see below

The reset values are those of a ring reset. The read-only registers other
than ``IDENTITY`` are copies of core values, which the ring samples every 64
``clk`` cycles, so a value may be up to sixteen ``ring_clk`` cycles old, and
after a ring reset the register reads its reset value until the first
sample.

Every port of the configuration holds one run of two blocks ahead of its
need from the end of the initialization sweep on, and keeps the block that
holds the end of its last acknowledged TLP. With every TLP acknowledged,
``FREE_BLOCKS`` therefore reads between ``256 - 3 * ports`` and ``256 - 2 *
ports``, and ``256 - 2 * ports`` right after initialization.

``REPLAY_TIMEOUT`` and ``CONFIGURATION`` live in the ``ring_clk`` domain and
are copied into the core after each write. The core uses a new
``REPLAY_TIMEOUT`` before the frame that wrote it leaves ``ring_out``. A
write of ``CONFIGURATION`` takes effect when every port of the group has
ended its TLP. The partition lowers every ready of the group at the next TLP
boundary and waits for its pass-through to empty. It then discards all
stored TLPs, has the top clear the group's sequence numbers, descriptors,
timers and REPLAY_NUM, rebuilds the free list in 256 cycles and raises ready
again. A write of the value in force does the same. DLLPs are still taken
while the group drains. What such an ACK frees is freed before the group is
cleared or not at all, because a purge that reaches the partition during the
256-cycle sweep is dropped. With no TLP offered, every port of the new
configuration is therefore ready once the change is complete.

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
     - 32 bits, captures 0x10525001
   * - ``MBIST_START``
     - ``1000``
     - 1 bit, captures 0. After the instruction is updated, the memory
       test starts at the first rising edge of ``tck`` at which the TAP is
       already in Run-Test/Idle (one ``tck`` after the edge that enters
       it), and only then
   * - ``MBIST_STATUS``
     - ``1001``
     - 49 bits, captured in Capture-DR. Bit 0 is done and bit ``1+m`` is set
       when macro ``m`` failed. The fail bits read 0 until done is 1
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit, captures 0

Registers shift from ``tdi`` towards ``tdo``, so bit 0 leaves first. Macro
``m`` is, for ``m`` below 40, macro ``m mod 10`` of partition ``m / 10``
(banks 0 to 7, then link RAMs 0 and 1), and for ``m`` from 40 to 47 the
top's descriptor macro ``m - 40`` (partition ``(m-40)/2``, even and odd
sequence numbers). ``tdo`` changes on the falling edge of ``tck``, except
with ``test_mode`` high, where it changes on the rising edge, with the same
bit order, half a cycle earlier. ``tdo`` has no output enable and is driven
in every state (outside Shift-IR it shows bit 0 of the data register), so the high impedance that IEEE 1149.1 asks for
outside the shift states must come from the chip's pad.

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
re-initializes as after a core reset, so stored TLPs are discarded and
sequence numbers restart at 0. Each partition raises its ingress readies
when its own re-initialization ends. ``dllp<n>_ready`` rises only once every
partition and the top have ended the test and group ``n`` has
re-initialized, so it can rise well after the group's ingress readies when
another partition took longer to drain. Replays and purges that a group
asks for before its ``dllp<n>_ready`` rises wait until it rises. The results
stay readable until the next start or a core reset.

The replay timers keep counting through the test. A port with TLPs not
acknowledged can therefore time out once, raise REPLAY_NUM and, at a
rollover, pulse ``retrain_request``. Its replay is held back, and the
re-initialization clears it.

A new ``MBIST_START`` that comes while the macros are tested restarts the
test. Every level runs March C- again from its first element, done reads 0
from the new start on, and done and the fail bits then report the test of
the last start, within 10,000 ``clk`` cycles of it. Every ingress ready and
``dllp<n>_ready`` stays low until the core has re-initialized after that
test. A start that comes while the core still drains for a test joins that
test. We recommend waiting until done is 1 before a new start all the same,
because a restart throws away the test that was running. The ``mbist`` run
gives a second start while the macros are tested.

Scan
----

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``, with
``scan_enable`` high to shift. Chain ``16n + c`` of the top runs through
chain ``c`` of partition ``n`` and then through some of the top's own flops.
A chain can hold flops of all three clocks, so in shift the three clocks run
at 10 ns in phase. ``test_mode`` holds the TAP's asynchronous reset off,
bypasses the clock gates' enables and takes TDO on the rising edge. The
core is not functional with ``test_mode`` high, so traffic needs
``test_mode`` low. In functional use both are low, and the chain outputs are low in the RTL, where
scan is not yet inserted.

Resets of one domain
--------------------

* ``rst_n`` alone: every ingress ready and ``dllp<n>_ready`` is low one
  cycle before the core logic enters reset and stays low until the free list
  is rebuilt. Stored TLPs, sequence numbers, timers and REPLAY_NUM are
  cleared, a running memory test is abandoned and its results are cleared.
  The egress is idle from the first cycle of reset. With ``rst_n`` low at
  rising edge ``t``, no beat taken from edge ``t`` on leaves the egress. A
  beat or DLLP taken in the cycle before its ready fell is discarded with
  the rest. Ring registers
  keep their values, and the partition takes its ``CONFIGURATION`` from the
  ring when it leaves reset. It waits in initialization while the ring is in
  reset, so its ready cannot rise before the ring has left reset. The ring
  runs on, but until the first sample after the reset a partition's
  ``STATUS``, ``MALFORMED`` and ``FREE_BLOCKS`` read either their values
  from before the reset or 0. The core times replays with 3000 cycles until
  it has copied ``REPLAY_TIMEOUT`` from the ring, at most five ``ring_clk``
  cycles after it leaves its last reset with the ring running, whatever
  resets came before. The TAP is not affected, and a memory test that it
  starts while the core is in reset, or in the last few ``tck`` cycles
  before, runs once the core has left reset, because the TAP holds its
  request until the core answers it. The partitions start that test after
  their initialization sweep, so their ingress readies can be high for a
  few cycles before the test drains them. ``dllp<n>_ready`` stays low.
* ``ring_rst_n`` alone: ``ring_in_ready`` is low, the ring's registers
  return to their reset values and frames in flight are lost. The core keeps
  the configuration and timeout in force, and traffic runs on.
  ``CONFIGURATION`` and ``REPLAY_TIMEOUT`` then read their reset values
  while other values are in force, and ``STATUS`` bits 5:4 show the
  configuration in force from the first sample after the reset. A write of
  ``CONFIGURATION`` that passed its node in the last two ``ring_clk``
  cycles before the ring's reset acts may or may not take effect. A later
  core reset takes the reset value 0 (1x16) unless ``CONFIGURATION`` is
  written again. The TAP and a running memory test are not affected.
* ``trst_n`` alone: the TAP enters Test-Logic-Reset and selects ``IDCODE``.
  Traffic, the ring and a running memory test go on, and the results stay
  readable through ``MBIST_STATUS``. The release is not timed against
  ``tck``, so ``tms`` must be high at the first rising edge of ``tck`` after
  it.

Where requests meet
-------------------

The outcomes below follow from the RTL. The last column names the testbench
run (``+test=NAME``) or unit testbench that reaches the case, and "none"
where no run aims at it.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
     - run
   * - a write and a replay read on one bank in one cycle
     - The write goes first. The write side tells the replay reader a cycle
       ahead which banks it may take, and the reader issues no read to them,
       so the replay word is read in a later cycle. Nothing is lost and the
       order on the egress is kept. Only replay bandwidth changes
     - ``workload +heavy``, ``replay_order`` (replayed data is checked, the
       meeting itself is not)
   * - replay reads of two ports on one bank in one cycle
     - One is read and the other waits for a later cycle. The port that goes
       first changes every cycle, in turn among the ports of the
       configuration
     - ``workload``, ``every_port``
   * - two writes on one bank in one cycle
     - A word that already waits in staging goes before a word of the beat
       now arriving, an older staged word before a newer one, and then the
       lower port (within a port, the lower word). The other word waits in
       one of nine staging slots that the partition shares, and is written
       in a later cycle
     - ``replay_order`` (8x2 ports in step), ``workload`` (8x2 ports out of
       step), ``pool_limits``
   * - a purge and a replay on one port
     - Purges of a port are applied in order of arrival. A replay starts from
       the first TLP that no purge before its start has freed, and a purge
       that arrives while the replay waits to start moves its start point. A
       purge that arrives while the replay runs is held, a newer one
       replacing it, and applied when the replay ends. The replay goes on to
       its end and sends the TLPs that this purge acknowledged as well. The
       top sends a replay command for a port only when no purge of that port
       is waiting or being looked up, so the purge that a NAK carries always
       arrives first
     - ``workload +heavy``, ``rpb_ack_engine_tb``
   * - an ACK and a NAK for one port in one cycle
     - They cannot arrive in one cycle, because an intake takes one DLLP a
       cycle and the ports of group ``n`` are reached only through
       ``dllp<n>``. DLLPs for one port are applied in the order taken, each
       judged against the ``ACKD_SEQ`` that the one before it left. A NAK
       acts on the newest ACK before it
     - ``malformed``, ``replay_order``, ``rpb_ack_engine_tb``
   * - DLLPs at two or more of the four intakes in one cycle
     - each acts on a port of its own group, at once and independently of
       the others
     - ``workload``
   * - a NAK and a replay timeout of one port in one cycle
     - one replay, and REPLAY_NUM rises by one (to 1 when the NAK frees TLPs)
     - none
   * - an ACK that frees TLPs and a replay timeout of one port in one cycle
     - the ACK wins, the timer restarts from 0 and there is no replay
     - none
   * - a NAK of a port whose ``link_up`` is low
     - The NAK frees what it acknowledges and raises REPLAY_NUM. Its replay is
       the one that the rise of ``link_up`` brings, so the port replays once.
       The timer does not count meanwhile
     - none
   * - a replay asked for while the port replays
     - held. The running replay ends, and the port replays again from the
       first TLP not acknowledged at that time
     - ``workload +heavy``
   * - ``link_up`` falling during a replay
     - The egress sends nothing more of that replay, which runs out unseen.
       Once ``link_up`` has risen and the cut replay has run out, the port
       replays from the first TLP not acknowledged
     - ``link_down``
   * - a pass-through beat of one port and a replayed beat of another in one
       cycle
     - both leave, each on its own slices
     - ``workload``, ``replay_order``
   * - a descriptor write from the partition and an ACK's descriptor lookup
       on one descriptor macro
     - The write goes first. The lookup keeps its sequence number and reads
       in the next cycle in which its macro has no write, so only the purge
       comes later
     - ``replay_order`` (1x16 with one ACK a cycle), ``rpb_ack_engine_tb``
   * - free-list pops, replay walks, appends and splices on the link RAMs
     - Appends go first, then a splice that has waited seven cycles, then a
       pop on one copy and a walk on the other, then other splices. At the
       pins this shows only in how soon ``FREE_BLOCKS`` recovers and in
       replay bandwidth
     - ``pool_edges``, ``replay_order``
   * - a ring write to ``CONFIGURATION`` while traffic runs
     - As in "Register ring". TLPs taken before the write but not yet
       acknowledged are lost, and a replay still running when the group
       re-initializes is cut, even within a TLP. The group's DLLPs are still
       taken while it drains, and ``dllp<n>_ready`` is low while it
       re-initializes. Other groups are not affected
     - ``configuration``
   * - an ACK taken while a group drains for a ``CONFIGURATION`` write
     - The ACK frees what it acknowledges before the group is cleared, or
       nothing. A purge that reaches the partition in the sweep is dropped,
       so with no TLP offered every port of the new width is ready once the
       change is complete (as in "Register ring")
     - ``configuration``
   * - two writes to ``CONFIGURATION`` of one group before the first has
       taken effect
     - The value written last is in force at the end. Depending on when the
       second reaches the core, the group re-initializes once or twice
     - none
   * - a write to ``CONFIGURATION`` while the core is in reset
     - the core starts with the written value and initializes once
     - ``core_reset``
   * - a write to ``CONFIGURATION`` during a memory test
     - The change waits for the end of the test and the re-initialization
       after it, then drains the group and re-initializes it again. If both
       wait for the same drain, the memory test goes first
     - none
   * - a write to ``REPLAY_TIMEOUT`` while timers run
     - The new value applies to the running counts within a few cycles. A
       port whose count is already at or above it replays at once
     - none
   * - ``MBIST_START`` while traffic runs
     - As in "Memory test". DLLPs taken before ``dllp<n>_ready`` fell still
       move ``ACKD_SEQ``. Purges and replays that the top has not begun to
       send are held back, and the re-initialization after the test clears
       them with the rest
     - ``mbist``
   * - ``MBIST_START`` while a memory test runs
     - The test restarts from the first March C- element on all 48 macros,
       and done and the fail bits report the test of the last start (see
       "Memory test"). The readies stay low until the core has
       re-initialized after it
     - ``mbist``
   * - a core reset during a memory test
     - The test is abandoned and its done and fail bits are cleared. The core
       re-initializes as after any core reset
     - none
   * - ``trst_n`` during a memory test
     - the test goes on, and its results can be read after the TAP is reset
     - ``tap_reset``
   * - ``link_reset`` rising while the port is taking a TLP
     - The TLP is taken to its end and the discard runs after it. The port
       then holds one run like any idle port, and later drains of its group
       end as usual (as in "Replay timer, REPLAY_NUM and retraining")
     - ``link_down``
   * - a TLP start in the cycles after ``link_reset`` falls, with
       ``link_up`` still low
     - The TLP is taken, stored and kept as the first of the new numbering,
       and the discard frees only the TLPs before it. It leaves in the
       replay on the rise of ``link_up``
     - ``rpb_link_replay_tb``, ``rpb_ack_engine_tb``
   * - ``link_reset`` while the port replays
     - The egress sends nothing more of that replay, which runs out unseen,
       and the discard waits for its end. The port then replays what it
       kept once ``link_up`` has risen
     - none
   * - a DLLP for a port in ``link_reset``
     - dropped and counted
     - ``link_down``, ``rpb_ack_engine_tb``
   * - ``link_reset`` of one port while ACKs of other ports of its group wait
       for their lookups
     - The flush of the port is sent first, and the lookups of the group
       wait for it, a cycle or two
     - ``link_down``
   * - a DLLP for a port that the configuration does not use
     - Judged as for a port with no TLP outstanding, so 4095 is accepted and
       every other number is dropped and counted. A NAK 4095 raises the
       port's REPLAY_NUM, and the fourth pulses its ``retrain_request``
     - none
   * - an ACK taken less than three cycles after the last beat of the TLP it
       acknowledges
     - dropped and counted, as in "ACK and NAK DLLPs"
     - none
   * - a DLLP offered in the first cycle after a core reset
     - Not taken. ``dllp<n>_ready`` rises only after the free list is
       rebuilt. The first DLLP taken then meets ``ACKD_SEQ`` 4095 and
       ``NEXT_TRANSMIT_SEQ`` 0, so only 4095 is accepted. An ACK 4095 does
       nothing, and a NAK 4095 replays nothing but raises REPLAY_NUM
     - ``core_reset``
   * - a beat offered in the first cycle after a core reset
     - not taken until ready rises after the sweep. The first beat taken
       must start a TLP with sequence number 0
     - ``core_reset``
   * - a ring frame offered in the first cycle after a ring reset
     - Taken once ``ring_in_ready`` is high, and handled like any other.
       ``ring_in_ready`` rises only when the ring logic has left reset, so
       the first frame taken is never lost
     - ``ring_reset``
   * - a TAP access right after ``trst_n``
     - with ``tms`` high at the first rising edge of ``tck`` after the
       release, the TAP leaves Test-Logic-Reset as after power-on, with
       ``IDCODE`` selected
     - ``tap_reset``
   * - several ports starting TLPs in one cycle with the pool nearly full
     - Reservations are granted in port order. A port not granted holds its
       first beat, and its ready falls until the pool frees enough
     - ``pool_limits``

Partition ports
---------------

``rpb_partition`` has one parameter, ``BANK_GROUPS``. It must be 2, and
elaboration stops on any other value. The ingress and egress ports are those
of the top without the index, with the same timing, and the egress is two
cycles behind the ingress at the partition's own ports. Its other ports are
below. Every output comes from a flop. No input reaches an output without
passing a flop. Commands from the top are one-cycle pulses.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
     - in reset
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - clocks, and resets that the partition synchronizes itself
     - --
   * - ``descriptor_valid``, ``_port``, ``_sequence``, ``_data``
     - out
     - 1, 3, 12, 29
     - a TLP has been stored, to be written into the top's descriptor store
     - valid 0
   * - ``tlp_stored``
     - out
     - 8
     - the port's TLP has been taken whole, and ``NEXT_TRANSMIT_SEQ`` moves
       on
     - 0
   * - ``purge_valid``, ``_port``, ``_sequence``, ``_descriptor``, ``_flush``
     - in
     - 1, 3, 12, 29, 1
     - free the port's TLPs up to the sequence number, with that TLP's
       descriptor. With flush, free the port's TLPs that started no later
       than its last edge with ``link_reset`` high, and every block of the
       port when it has taken no TLP since
     - --
   * - ``replay_valid``, ``replay_port``
     - in
     - 1, 3
     - replay the port
     - --
   * - ``replay_active``
     - out
     - 8
     - the port has a replay pending or running, or waits for its link
     - 0
   * - ``port_enable``
     - in
     - 8
     - the group's ``link_up`` and not ``link_reset``, from top flops. After
       a rise of ``link_reset`` it stays low until the port's flush purge
       has been sent
     - --
   * - ``link_reset``
     - in
     - 8
     - the group's ``link_reset`` pins, one top flop after the pins
     - --
   * - ``configuration``, ``initializing``
     - out
     - 2, 1
     - configuration in force, and the group's port state is being cleared
     - 0, 1
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - in, out, out
     - 1, 1, 10
     - memory test of the partition's ten macros. ``mbist_fail`` is valid
       from the rise of ``mbist_done`` until the next test begins
     - --, 0, 0
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 32, 1, 32
     - the ring through the partition's node, one ``ring_clk`` cycle from in
       to out, with no ready
     - out 0, 0
   * - ``partition_id``
     - in
     - 2
     - tied at the top. The ring node answers to node ``1 + partition_id``
     - --
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - as at the top
     - --
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains, whose outputs are 0 in the RTL
     - --

When the last beat of a TLP is taken at rising edge ``t``, ``tlp_stored``
of its port is high for one cycle from edge ``t+1``, and the TLP's
descriptor follows from edge ``t+2`` or later, never before it.
``descriptor_sequence`` is the TLP's number as the partition counts it. The
top sends a purge of a port only for a TLP whose descriptor has come out, and
a replay of a port only one cycle or more after the last purge of that port,
so a testbench of the partition alone must keep that order too. A purge and
a replay of different ports may come in the same cycle. ``replay_active``
rises within three cycles of a replay command or a fall of
``port_enable``. With ``port_enable`` low at rising edge ``t``, the port's
slices are idle from edge ``t+1``, and a TLP start is not taken at edge
``t+2`` or later. ``link_reset`` high at rising edge ``t`` stands for the
pins at edge ``t-1``, so a first beat taken at edge ``t-1`` or earlier
belongs to the old numbering, and the first one taken after the last such
edge starts the new numbering at 0. The partition numbers the old TLPs
below 0, sends no ``tlp_stored`` for an old TLP that ends at edge ``t`` or
later, and lets a flush purge free the old TLPs only once their descriptors
have all come out. ``mbist_done`` falls within three
cycles of ``mbist_start`` and rises when the test has ended.

The descriptor of a TLP is its last block (bits 28:21), the block before it
(bits 20:13), the last block's ordinal in the port's chain (bits 12:5) and
the DW offset of the TLP's last DW within that block (bits 4:0). A port's
window in the descriptor store is ``512 / ports`` entries, and sequence
number ``s`` of port ``p`` lies in macro ``s mod 2`` at address ``p * window
/ 2 + (s mod window) / 2``.

Throughput figures
------------------

The testbench's workload run prints the figures below, each the lowest over
the four groups. The ingress and egress figures are also the lowest over an
8x2 sweep of TLP lengths (16 to 35, 60 to 63 and 100 to 103 DW), in which
the eight ports of a group run in step at line rate with one length at a
time, each length measured over 1,000 cycles. The run also fails when an
8x2 group, or one of its ports, takes or sends fewer than 990 beats per
1,000 cycles with the ports out of step, with a new length for every TLP or
after a NAK to every port.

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
