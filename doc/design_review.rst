Hassan-RPB design review
========================

The plan of Hassan-RPB was reviewed before any design work by reviewers who
had no part in it and saw only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case. Each was fixed in the plan, and no
requirement was eased. The table keeps the result, with the testbench run,
model or flow run that covers each case. Runs are the testbench runs of the
Hassan-RPB specification, "Verification".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - In 4x4 a 6-DW request ends in the first half of a word. With no
       write mask, that half waits in staging for the next TLP. If the port
       goes idle and the request is NAKed, the replay stops one chunk short
       and hangs or sends stale data.
     - serious
     - A port stores whole beats of its own width, so every TLP ends on a
       word. An x2 TLP that ends in a half word is padded and written at
       once.
     - replay_order run (NAK after an odd-chunk TLP and idle, every
       configuration)
   * - R2
     - The pool path is about seven cycles deep and the pass-through three.
       A TLP arriving three cycles after the reader reaches the write point
       takes the pass-through and meets or passes the last replayed beat.
     - serious
     - The path is chosen per port at S1, and a TLP takes the pass-through
       only after the port's drain counter shows every pool beat has left.
     - replay_order run (new TLP at every gap from 0 to 10 cycles)
   * - R3
     - In 2x8 with both ports NAKed, one reader alternating per TLP gives
       each egress half its rate, the pool fills in about 1,000 cycles and
       the partition drops to about 500 beats per 1,000 cycles.
     - serious
     - A read context per port, with reads for every replaying port sent
       into the bank slots that writes leave.
     - workload run (several ports replaying in 2x8, 4x4 and 8x2)
   * - R4
     - A NAK equal to ``ACKD_SEQ`` (NAK 99 with TLP 100 corrupted, or NAK
       4095 at the wrap) lies outside a window starting at ``ACKD_SEQ + 1``,
       is dropped, and no replay starts before the timer.
     - serious
     - The window runs from ``ACKD_SEQ`` to ``NEXT_TRANSMIT_SEQ - 1``
       modulo 4096. Such a NAK replays everything with no purge, and such an
       ACK does nothing.
     - message model, replay_order run
   * - R5
     - Eight x2 ports that start 64-byte TLPs together finish word ``k`` in
       one cycle and all write one bank. The last waits seven cycles and
       staging grows to about 4,096 flops.
     - serious
     - The words of a segment are rotated across the group's banks by port,
       so at most two writes meet at a bank. The rotation is worked out for
       two bank groups, and ``rpb_partition`` refuses any other count.
     - workload run (8x2 with all ports in step), ``make ci-bank-groups``
       (elaboration with four groups must stop)
   * - R6
     - A one-write splice does not know how many blocks it frees, and two
       ACKs that end in one block would splice a live block. A wrong free
       count lets the allocator pop past the free tail into a live chain.
     - serious
     - Ports number their blocks with 8-bit ordinals, the descriptor carries
       the last block's ordinal, the count grows by the difference, and a
       difference of zero splices nothing.
     - link manager model, pool_limits run (ACKs within one block,
       ``FREE_BLOCKS`` 256 at the end)
   * - R7
     - Every other replayed segment of a 1x16 port comes from the west
       group, while the ingress beat also crosses to the east group. About
       1,100 wires cross each half against about 1,070 free M6 tracks over
       the macro row.
     - serious
     - The ingress beat crosses once to the centre register and serves the
       pass-through and the writes of both groups from there. The west read
       words have their own registered bus through the centre column, and
       the cell strips above and below the macro row carry wires as well as
       M6.
     - partition global-route congestion map: no gcell edge over and no
       router violation with the ingress column at 25.27 um and its
       registers free (``partition-column-3``, ``partition-final-5``); the
       first full pass overflowed at the narrower column's east edge
   * - R8
     - In 8x2 eight ports each start a 4,124-byte TLP. Together they need
       more than the pool, the free list empties with no TLP complete, no
       ACK can come and the group hangs.
     - serious
     - Admission between TLPs. Ready stays high at a boundary only while
       the unpromised free blocks cover a largest TLP, and the first beat
       reserves the TLP's real need.
     - link manager model, pool_limits run
   * - R9
     - DLLP intake and the ring input had no ready and lost what arrived in
       reset. The registered ingress ready was still high in the first cycle
       of a synchronized reset.
     - serious
     - ``dllp<n>_ready`` and ``ring_in_ready``, low only in reset or
       initialization, and every ready driven from the reset synchronizer
       stage one cycle ahead of the logic it guards.
     - core_reset, ring_reset and tap_reset runs
   * - R10
     - With ``tck`` stopped, synchronously reset TAP flops never reset and
       the BIST select can power up set. After March C- every link entry is
       zero, and a core reset did not rebuild the link table, so block 0 is
       handed out again and again.
     - serious
     - The TAP is reset asynchronously by ``trst_n``, entering memory test
       drains the ports, and a 256-cycle sweep rebuilds the free list after
       every core reset and memory test.
     - four-state check (``make xcheck``, seen failing on a copy whose TDO
       flop has no reset), core_reset run, mbist run
   * - R11
     - After four timeouts the retrain request pulses and a replay starts
       while the PCS enters Recovery. The timer keeps running and raises
       more requests.
     - serious
     - The input ``link_up``. While a port is down its timer holds, its
       replay waits and its ready is low.
     - message model, link_down run (link down across a rollover)
   * - R12
     - The macros' timing views give about 2.8 mW each, so the IR check sees
       about 34 mW of macros in a partition instead of 52, and a partition
       reading 0.59% could exceed its share at the required power.
     - serious
     - The partition's limits add 3.2 mW to each 256x128 bank, and the
       256x32 macros are taken at the Liberty's 2.8 mW, above their
       estimate.
     - sign-off power report of each level, with macro power beside the
       estimate (``partition-power-3``: 54.0 mW of macros in a partition
       against the 53.6 mW estimate)
   * - R13
     - With ``tck`` at 10 ns in shift, a falling-edge TDO launches at 5 ns
       and must be valid by 2 ns to meet the 8 ns budget.
     - serious
     - With ``test_mode`` at 1, TDO comes from a rising-edge path, and the
       JTAG budgets are locked for all four modes.
     - top sign-off timing in the shift mode (``signoff-top-2``), and the
       TDO select proof of ``make checks`` behind its exception
   * - R14
     - The registers the plan names come to about 4,900 flops a partition,
       which do not fit in eight chains of 600, and the scan flops push the
       starting utilization to about 55%.
     - serious
     - 16 chains a partition and 64 at the top, the top's flops in segments
       of equal length after the partition chains, flop budgets of 8,500 a
       partition and 3,000 at the top, and the outline sized for the scan
       flops from synthesis.
     - synthesis flop counts (8,482 and 2,995), scan shift simulation of
       both levels on the final netlists (``scan-sim-4``), CI placement check
       of chains
   * - R15
     - In 1x16 with an ACK every cycle at an even lag, every lookup of the
       newest ACK falls on the descriptor macro that the same cycle's write
       takes. No purge is sent and the pool fills every 470 cycles.
     - serious
     - A lookup keeps its sequence number until its macro is free.
     - workload run (1x16 with an ACK every cycle)
   * - R16
     - The purge figure counted DLLPs at an intake that could never refuse
       one.
     - minor
     - It counts ACKs accepted at an intake with a ready, and the run checks
       that every acknowledged block is back on the free list.
     - workload run (``purges_per_kcycle`` and ``FREE_BLOCKS``)
   * - R17
     - An owning port in each link entry needs a write for every allocated
       block, which the link budget cannot give.
     - minor
     - Dropped. Ownership follows from the chains.
     - link manager model
   * - R18
     - The plan's link RAM table for 8x2 had the wrong walk and splice
       rates.
     - minor
     - Corrected to a walk of up to 0.56 and about 0.16 splices a cycle.
     - Hassan-RPB specification, "Sizes and margins"
   * - R19
     - Hold buffers on the 1,188 SRAM inputs of a partition can add
       thousands of cells as placed.
     - minor
     - The SRAM clock pins are taken off before the tree is built and hung
       on the register tree beside the nearest leaf buffer, and the placed
       and routed cell counts are reported beside the synthesized one.
     - partition clock tree run report (hold buffers with and without the
       SRAMs on the register tree); in ``partition-final-5`` about 1,590
       hold buffers in all, and 69,822 cells synthesized, 85,436 placed and
       88,595 routed

A second review of the plan found six more cases by reading the plan and the
requirements. Their outcome in this design follows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - outcome in this design
     - covered by
   * - S1
     - Ports that start TLPs in the same cycle overcommit the pool. In 8x2
       after reset all eight start 4,124-byte TLPs together, and runs of two
       make a 33-block TLP take 34 blocks, 272 in all. The pool deadlocks.
     - serious
     - Held for the plan and fixed. Admission reserves for all starts of a
       cycle together, in whole runs of two, in port order. A first beat
       that is not granted waits in S1 with a one-beat skid.
     - pool_limits run, link manager model
   * - S2
     - A port whose link is lost keeps its blocks for ever and starves the
       other ports, while PCIe requires the retry buffer to be discarded
       when the data link goes down.
     - serious
     - Held and fixed. The input ``link_reset`` flushes the port's chain
       and resets its sequence numbers, timer and REPLAY_NUM.
     - link_down run, message model
   * - S3
     - The top's IR-drop check seems to leave out the power of the
       partitions' SRAMs, since the top's limits have no power entry for
       the banks.
     - serious
     - Held. The command's help gives a hardened block its own run's power
       by default, but the top counted the partitions at nothing (33.2 mW in
       all, ``top-ir-2``). The top's configuration now states each
       partition's 92.0 mW, which includes the 3.2 mW added per bank.
     - top sign-off power and IR run ``top-ir-3`` (401 mW in all)
   * - S4
     - After a replay an 8x2 partition cannot return to line rate. New TLPs
       stored behind replayed ones need writes and reads at once, 4.44 +
       4.44 words a cycle against 8 banks.
     - serious
     - Held and fixed. A port's ingress is held at TLP boundaries while it
       replays and until its replayed beats have left, and it then returns
       to the pass-through.
     - workload run, replay_order run
   * - S5
     - A link recovery in mid-TLP puts the tail of a TLP on the link
       without its framing DW.
     - serious
     - Held and fixed. When ``link_up`` falls the egress stops at once, the
       rest of the TLP is still taken and stored, and when ``link_up``
       rises the port replays everything not acknowledged.
     - link_down run
   * - S6
     - A configuration change after traffic keeps the old ports' blocks
       and write position.
     - serious
     - Held and fixed. A change drains the group, discards stored TLPs,
       clears the group's state at the top and rebuilds the free list with
       the 256-cycle sweep.
     - configuration run

After RTL freeze, the testbench and the runs of the routed levels found
more cases. They are kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Eight 8x2 ports in step send TLPs of 14 DW, whose last two words
       complete in consecutive cycles, and replay them with ACKs held. Port 0
       of group 3 holds its ingress ready low for three cycles inside a TLP
       (cycle 1,847 of ``replay_order`` with ``+crowded_length=14``), where
       ready may fall only between TLPs.
     - serious
     - Fixed in the RTL (commit 3064099): runs of blocks go out back to
       back from an eight-block prefetch, a waiting descriptor counts two
       block openings, and new TLP starts keep six staging slots in reserve.
       A third opening while a descriptor waits can still hold a beat, which
       no bench run reaches and random 8x2 traffic of 2 to 24 DW does.
     - replay_order run, with the 8x2 TLPs of the replay with ACKs held
       swept from 9 to 20 DW
   * - C2
     - With each partition counted at its own 92.0 mW, static IR drop at the
       top is 6.24% on VDD and 3.32% on VSS against 1.8% (``top-ir-3``). The
       1.6 um M8 and M9 straps at a 10.8 um pitch cannot carry a partition's
       131 mA. Their via stacks from the M5 straps and from the partitions'
       M6 pins land on M6 and M7 shapes wider than 640 nm and put V6 cuts
       closer than 45 nm (6,209 markers in ``signoff-top-2``).
     - serious
     - A top grid derived from a current budget of the partitions and the
       south region, with M7 straps of at most 640 nm between M5 and M6
       below and M8 and M9 above, vias only between neighbouring layers, and
       both rails' bumps over the partitions' centre line, where their
       current enters. 1.00% on both rails on a copy of the routed top
       (``top-grid-ir-2``).
     - sign-off's ir and drc checks of the top (``signoff-top-3``)
   * - C3
     - The partitions' clock pins are delayed by buffers after routing until
       their mean register arrival meets the top's, but the top's own
       registers spread over 127 ps. Skew through the hierarchy is then 136 ps
       at the slow corner against 100 ps (``checks-4``), and hold in scan
       shift rests on it.
     - serious
     - A buffer on each SRAM clock pin brought the top's own spread from
       127 ps to 40 ps, and no partition pin is padded past its target. Skew
       through the hierarchy is 99.3 ps at the slow corner and 73.8 ps at the
       fast one (``checks-6``). Partitions 0 and 3 still take their clock 20
       to 30 ps late, which costs setup on the top's inputs into them (C7).
     - the project's clock skew check (``checks-6``) and sign-off's clocks
       check of the top (``signoff-top-3``)
   * - C4
     - The GDS merge drew the kit's SRAMs from their abstracts, whose M4
       signal pins lie 24 nm from the abstract's own M4 supply stripes,
       against the 40 nm M4 spacing. DRC fails with 130 markers in the
       partition (``signoff-partition-2``) and 608 at the top
       (``signoff-top-2``).
     - serious
     - Fixed: the SRAMs are streamed as cells that hold only their outline,
       which lvs takes as black boxes. The top then still read 42 markers
       between the router's wire on a pin of bank 3 and a grid via 37 nm
       off on the SRAM's supply stripe (``top-only-19``), a case of the
       partition that its own sampled run did not draw. The final stage
       removes grid vias within 50 nm of an SRAM's signal pin
       (``sram-vias-1``).
     - sign-off's drc check of both levels (``sram-stream-1``,
       ``signoff-partition-3``, the release runs)
   * - C5
     - A NAK arrives in the cycles before ``MBIST_START``. The replay starts
       in the cycle that the drain ends, so the memory test begins while the
       reader reads the banks, and group 1 port 1 sends zeros from banks
       under March C- (cycle 9,640 of ``mbist``), then loops.
     - serious
     - Fixed in the RTL after commit 3064099: no replay starts while the
       core drains or tests, and a running one is abandoned when the test
       starts.
     - mbist run, two more tests with NAKs from 120 cycles before the start
       to the start
   * - C6
     - ``link_up`` falls during a replay in 2x8, 4x4 or 8x2 and rises again.
       The egress sends the rest of the cut TLP without its first flag,
       where the port must replay from the first TLP not acknowledged.
     - serious
     - Fixed in the RTL after commit 3064099: the egress mutes the port's
       replay from the fall until that replay ends, and the fall makes the
       port replay again.
     - link_down run, replays cut at eight points on the last port of every
       group
   * - C7
     - Partitions 0 and 3 take their clock 20 to 30 ps after the arrival that
       aligns their registers with the top's mean. Hold at their input pins
       then needs buffers on the top's input paths (three of 66 ps from
       ``ingress3_data[1]``), and setup into partition 3 misses by 24.1 ps
       at sign-off (``top-only-17``) and by 35 ps in flat timing
       (``checks-6``).
     - serious
     - Open. On the layouts of the RTL of commit e66e2be setup misses by
       15.8 ps into partition 2 and hold by 13.7 ps at the fast corner into
       partition 1 (``signoff-top-5``; flat timing -27.8 ps and -4.7 ps,
       ``checks-10``), against -23.7 ps of setup at release 1.0. Each
       ingress pin feeds both the partition's ready logic (about 440 ps at
       the slow corner inside its 500 ps budget) and data registers whose
       short paths ask about 130 ps of hold at the pin at the fast corner,
       and the top has 50 ps between its 450 ps port budget and the
       partition's 500 ps. The top's tree is mostly wire and the partitions'
       trees are cells, so with the pins aligned at the slow corner the
       partitions' registers come about 30 ps after the top's mean at the
       fast one. With the partition's flow timing its ingress inputs
       against data 40 ps early, so that those hold buffers stand on its
       short paths inside, the top met setup at sign-off with +10.6 ps on a
       copy (``ingress-hold-1``), with two new slew misses. Listed in
       ``signoff/pending``.
     - sign-off's slack check of the top (``signoff-top-5``) and the
       project's flat timing check
   * - C8
     - In shift mode every clock runs in phase, and at the top ``ring_clk``
       reaches a partition's pin about 40 ps before ``clk``. Flat timing read
       partition 3's ring-to-core configuration crossing 16.9 ps short of
       hold at the fast corner (``checks-6``), which the partition alone,
       with both clocks at its pins at once, does not see.
     - serious
     - Fixed at the top. 40 ps more hold on the ring-to-core crossings in
       the partition's flow closed it (``checks-7``), but the partition's
       views then changed enough that the top stopped at -115 ps on global
       routes (``make-signoff-1``), so that margin was taken back. The top's
       ECO stage now delays each partition's ``ring_clk`` pin until it
       arrives no earlier than ``clk`` at the fast corner: +4 ps of flat
       shift hold (``top-final-19``, ``checks-8``). On the layouts of the
       RTL of commit e66e2be flat shift hold on partition 2's ring-to-core
       request synchronizer reads -1.6 ps again (``checks-10``), open with
       the flat timing row of ``signoff/pending``.
     - the project's flat timing check in shift mode
   * - C9
     - The requirement's heaviest workload writes at line rate and replays
       from the other bank group, but a port writes or replays and never
       both, so sign-off's power could stand for a lighter workload.
     - moderate
     - The workload run's replay load (``+heavy``) replays about 95% of the
       time and draws 80.7 mW in a partition against the workload run's
       91.6 mW on one layout (``partition-power-heavy-1``,
       ``partition-ir-5``). The specification states this, and sign-off
       keeps the workload run.
     - sign-off's power check of both levels

   * - C10
     - Scan chains at the top are stitched by placement, so the register
       that ends a chain at ``scan_out`` changes with the layout. On
       ``top-final-17`` chain 49 ended on the ring's reset synchronizer and
       chain 4 on ``u_registers.timeout_held``, and sign-off's crossings
       check failed on both (``signoff-top-3``).
     - moderate
     - Fixed in the top's sign-off configuration: one entry takes every
       register that ends a chain at ``scan_out``, which the tester reads
       only while shifting, and stands ahead of the qualified entries.
     - sign-off's crossings check of the top (``top-cross-1``)
   * - C11
     - Nets that a partition's pin drives have no driver that repair can
       size, and scan hops from partition 2's south edge to the south region
       run 315 um over two partitions where no row can take a repeater.
       Sign-off read 0.40 ns of slew against 0.32 ns (``top-only-17``).
     - moderate
     - Fixed in the top's ECO stage: such nets within the slew margin are
       routed again on wires of twice the width and spacing
       (``top-final-19``). A repeater halfway was tried first and taken
       back (``top-eco-1``). On the layouts of the RTL of commit e66e2be two
       descriptor registers still read 0.331 ns and 0.330 ns at sign-off on
       wide wires (``signoff-top-5``): open, in ``signoff/pending``.
     - sign-off's electrical check of the top (``top-only-21``, ``signoff-top-5``)

   * - C12
     - ``link_reset`` rises while a port is taking a TLP. The flush purge
       stops the delivery of pool blocks to the port at once, but waits for
       the port's open TLP to end, so the TLP stalls with ready low once it
       needs a new block and never ends. Every later drain of the group
       (configuration change, memory test) then waits until a core reset. A
       1,031-DW TLP in 8x2 stopped at 324 DW in a scratch run of the bench.
     - serious
     - Fixed in the RTL (commit e66e2be), after release 1.0. The link
       manager no longer holds back a port's runs while its flush is
       pending, and stops delivering runs only once the flush is pending and
       the port is quiet. The open TLP gets its blocks and ends, and the
       flush runs after it.
     - link_down run, with ``link_reset`` rising while a port takes a long TLP
   * - C13
     - A second ``MBIST_START`` while the partitions test: each partition
       ends its run, raises done and tests again, and the top counts the
       first done, so it reports done and raises ``dllp<n>_ready`` up to
       about 2,800 cycles before the partitions' second run ends.
     - moderate
     - Fixed in the RTL (commit e66e2be), after release 1.0. A start
       that reaches a partition while it tests restarts March C- from its
       first element and clears the pending test request, so done reports
       the last start's test. Waiting for done before a new start is now a
       recommendation in the interface.
     - mbist run, with a second start while the macros are tested
   * - C14
     - The TAP's flops may power up with a memory test request, which
       Test-Logic-Reset reached with ``tms`` alone does not clear.
     - moderate
     - ``trst_n`` must be asserted at power-up, as the interface and the
       integration notes now say.
     - the four-state check on the final netlists, with ``trst_n`` held low
       at start

   * - C15
     - An ACK for a port is taken during a ``CONFIGURATION`` drain, which the
       interface allows, and its purge reaches the partition two cycles after
       the partition has cleared the port's state for the new width. The
       ingress then counts 4,055 TLPs outstanding against a cleared next
       sequence number, sees the descriptor window full and keeps the port's
       ready low for good (group 1, port 0 of the ``configuration`` run).
       The run had passed because its sources stop offering TLPs at the end.
     - serious
     - Fixed in the RTL (commit e66e2be), after release 1.0. The
       ingress drops a purge that arrives while ``link_initializing`` is
       high, as the link manager does, and keeps its cleared window.
     - configuration run, which now checks that every ready of the new
       width rises after the change
   * - C16
     - The partition's south port registers take their clock about 40 ps
       before the mean arrival at the slow corner and 16 ps after it at the
       fast one, on a branch with more wire and less cell delay than the
       mean's. Their short paths from the south ports then keep little setup
       at the slow corner and little hold at the fast one, and the flow's
       hold repair passes over an end where a buffer would cost the gate's
       other input its setup. Sign-off read hold from ``replay_port[0]``
       into ``replay_request[0]`` 4.7 ps short (``ingress-hold-1``).
     - serious
     - Hold fixed in the flow: its constraints keep 10 ps more hold on the
       south inputs, and the ECO stage buffers a pin along each path left
       short where setup is to spare, keeping the buffer only while 1 ps of
       setup stays (+7.7 ps of hold at sign-off, ``make-signoff-4``). The
       10 ps margin then left three hold buffers on each
       ``purge_descriptor`` path and their setup 2.0 ps short at sign-off,
       with 21 ps of hold: open, in ``signoff/pending``. The fix at the
       cause is a clock for the south port registers whose delay follows
       the mean's at both corners.
     - sign-off's slack check of the partition (``make-signoff-4``)

Any later change of the architecture goes through the same review before it
is made, and its cases are added to this record.
