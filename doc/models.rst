Replay models
=============

The replay rules of Hassan-RPB are checked by two Murphi models and a Python
reference model. The Murphi models are explicit-state and small, so they
cover every interleaving at the smallest size where requests still collide.
The reference model is transaction-level and covers the full sizes. ``make
model`` runs both Murphi models, and ``make model-faults`` runs broken copies
of them to show that each check can fail. The pytest file for the reference
model is ``tests/test_model.py``.

Message model
-------------

``model/murphi/replay_messages.m`` holds one port: the top's ``ACKD_SEQ``,
``NEXT_TRANSMIT_SEQ``, REPLAY_NUM and link state, the partition's stored TLPs,
held purge and replay, a lossy in-order link in both directions, and a link
partner that follows the receive rules of the data link layer in the PCI
Express Base Specification (ACK of the newest TLP received, NAK once per lost
or corrupted TLP, ACK of duplicates). A DLLP outside the window is an error in
this model, because an in-order partner can never send one.

.. list-table::
   :header-rows: 1

   * - figure
     - model
     - design
   * - sequence number modulus
     - 8
     - 4096
   * - TLPs stored and not acknowledged
     - 3
     - 512 divided by the ports, under half the modulus as in the model
   * - messages in flight each way
     - 2
     - unbounded
   * - REPLAY_NUM
     - 2 bits
     - 2 bits

The checks are:

* the partner receives TLPs in order, each once (a ghost tag per TLP),
* a purge never frees a TLP that the partner has not received,
* a replay starts at the first TLP that no applied ACK covers,
* a retrain request comes only after four counted replays without an ACK, and
  never twice without ``link_up`` falling and rising in between,
* nothing is replayed while the port waits for its link after a rollover,
* from every state, a state with every TLP acknowledged and the link up can be
  reached (Rumur's ``liveness``), which is the deadlock check.

It leaves out the timer value (a timeout can happen whenever the timer runs,
which covers every ``REPLAY_TIMEOUT``), the pipeline between the DLLP intake
and the partition (commands act in the cycle the DLLP is taken), beats within
a TLP, a partner that coalesces NAKs beyond the PCIe rules, and all ports but
one, since ports share nothing in the message rules. It checks about 4.4
million states in one to two minutes on three threads.

Decisions
~~~~~~~~~

* A replay requested while another runs ends the running one, applies its
  held purge, and starts again behind it. When that purge frees everything,
  the replay ends at once.
* On a rollover the running replay ends, and NAKs and timeouts are absorbed
  without counting until ``link_up`` has fallen and risen.
* ``link_reset`` comes with ``link_up`` low, clears REPLAY_NUM, the timer and
  the wait for the link, and empties both directions of the link.
* Messages already in flight when ``link_up`` falls may still arrive or be
  lost. Neither side sends while the link is down.

Link manager model
------------------

``model/murphi/link_manager.m`` is the partition's link manager, one rule
firing per clock cycle, with two ports. Its tables are the link table (one
array, since both copies always hold the same), the free list (head, tail,
count and the pending head read), the prefetch queue, and for each port the
chain (release block, write block, spare block of a run, pending append), the
ordinals, the reservation, the stored TLP records with their descriptors, the
pending purge or flush, the replay read context and the pool path to the
egress.

.. list-table::
   :header-rows: 1

   * - figure
     - model
     - design
   * - ports
     - 2
     - up to 8
   * - blocks
     - 4
     - 256
   * - units (words) per block
     - 2
     - 8
   * - ordinal modulus
     - 4, the pool size
     - 256, the pool size
   * - largest TLP
     - 3 units, 2 new blocks
     - 258 words, 33 blocks
   * - TLPs stored per port
     - 2
     - 512 divided by the ports
   * - prefetch queue
     - 2 blocks
     - not fixed by the specification
   * - pool path beyond the pass-through
     - 1 stage
     - about 4 cycles

The link table allows in each cycle either one write, which takes both copies,
or two reads, one from each copy. A read returns its data in the next cycle.
Appends are written first, then the free-list pop and the replay walks read,
and a splice or flush runs only in a cycle with no other link access. A purge
whose ordinal difference is zero needs no link access and is applied in any
cycle. Every write to a bank stalls the replay reader in that cycle, which is
the stated "write wins" rule taken at its worst.

The checks are:

* ownership: every block is on the free list, in the prefetch queue or in
  exactly one chain, the free list links lead from its head to its tail in
  exactly ``free_count`` blocks, and each chain leads from its release block
  to its tail in exactly its ordinal difference plus one,
* the free blocks cover every reservation,
* data and order: every unit sent at the egress, through the pass-through or
  the pool, is the next one of the port's stream, a replay starts at the first
  unacknowledged TLP, reads only units that hold data of its own port, and
  ends exactly after the last TLP taken,
* no deadlock, as bounded waits: a beat within a TLP, or a first beat waiting
  for its grant, is held for at most three cycles, and a replay reader that no
  write blocks reads again within three cycles. Rumur's liveness pass was also
  tried, but it did not finish within the five-minute limit at this size.

It leaves out the initialization sweep (it starts from the list 0, 1, 2, 3),
bank numbers and the staging of words, the link state (the message model has
it), and memory test. To keep the run under five minutes, a source sends a
beat in every cycle of a TLP and starts a TLP whenever its ready is high,
starts are of one unit or of a largest TLP, each purge command advances by one
TLP, only port 0 gets replay commands and only port 1 gets flushes, and the
pool has 4 blocks. Tags and ordinals are stored relative to the oldest stored
TLP and the release block, so states that differ only by that offset count
once. The model checks about 750,000 states in two to three minutes on three
threads.

Decisions
~~~~~~~~~

* Reservations are made in whole runs of two blocks, and a port's spare block
  counts toward its next TLP. A run is two consecutive pops where the second
  came from the link of the first, and otherwise the port takes one block and
  appends.
* Admission is given in port order, and each admitted port holds a largest
  TLP's reservation, so ports that start in the same cycle are all granted.
* The port that has waited longest takes from the prefetch queue first.
* A splice onto an empty free list sets the head and writes no link, because
  the old tail may already be in a chain. A flush frees the ordinal difference
  plus one, added after the modulo.
* A replay that starts while a purge waits for its splice starts behind that
  purge, at the purge's descriptor, and the splice waits for the replay to end.
  A replay requested during a replay starts after the running one has drained.

Findings
--------

.. list-table::
   :header-rows: 1

   * - found by
     - case
     - outcome
     - directed case
   * - message model
     - a NAK whose ACK frees every stored TLP arrives while a replay runs
     - the restart must end at once, or it sends a TLP that is no longer
       stored
     - ``nak_restart_after_full_ack``
   * - message model
     - REPLAY_NUM rollover, then ``link_reset`` with ``link_up`` high, then four
       timeouts
     - a second retrain request without the link going down, unless
       ``link_reset`` comes with ``link_up`` low
     - ``retrain_then_link_reset``
   * - link manager model
     - two ports need blocks in one cycle just after the free list ran empty
     - a beat within a TLP is held three cycles, more than the two cycles that
       the interface allows
     - ``block_supply_hold``
   * - link manager model
     - blocks taken from the prefetch queue in port order
     - port 1 held four cycles while port 0 took every block popped
     - ``block_supply_starvation``
   * - fault run
     - a NAK equal to ``ACKD_SEQ`` dropped by the window rule
     - a DLLP outside the window
     - ``nak_equal_ackd``
   * - fault run
     - a replay starting while the port waits for its link after a rollover
     - a replay into a retraining link
     - ``replay_waits_for_link``
   * - fault run
     - admission checked for each port alone
     - a first beat held until an ACK frees blocks
     - ``simultaneous_largest_starts``
   * - fault run
     - return to the pass-through without the drain
     - a new TLP overtakes the last replayed beat
     - ``new_tlp_after_replay``
   * - fault run
     - a splice that counts one block more than it frees
     - the ownership check fails at the first splice
     - ``acks_within_one_block``

Reference model
---------------

``model/rpb_model.py`` models one port group at the transaction level: the
configuration, TLPs with their framing DW, the malformed counts, the storage
units and blocks, admission by descriptor window and pool, ``ACKD_SEQ`` and
``NEXT_TRANSMIT_SEQ`` with the DLLP window, purges, replays, the replay timer
and REPLAY_NUM, ``link_up`` and ``link_reset``. A TLP is taken whole in one
call, and a replay is sent whole at once when the port's link is up.

It gives exactly the order and contents of the TLPs at each egress, the
replayed sequence numbers, ``ACKD_SEQ``, ``NEXT_TRANSMIT_SEQ``, REPLAY_NUM,
the cycles of timeouts and retrain requests, ``DLLP_DROPPED`` and
``MALFORMED``, the words each TLP takes, and the blocks a chain spans from its
kept block to its write point. It does not give cycle timing, latency, bank
conflicts, replay bandwidth, block numbers or descriptor bits. ``FREE_BLOCKS``
is exact when no chain holds a spare block of a run, for example once every
port is flushed or reset. Otherwise the RTL may hold one more block per port,
and admission near a full pool is decided on the model's count.
