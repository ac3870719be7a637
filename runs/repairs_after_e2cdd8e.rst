Repairs on the RTL of commit e2cdd8e
====================================

Simulation of the RTL of commit e2cdd8e, the RTL of ``release-4`` and
``make-signoff-7``, found that 8x2 misses line rate with its ports out of
step, that ready still falls inside TLPs in 8x2, and that a
``CONFIGURATION`` write in a second core reset initializes the group twice.
The same report listed what the earlier repairs cost: partition setup, scan
chain length, cell count and the partition's IR share. This record holds
the new checks, the one RTL repair, the layout trials and the new layout,
``release-5``, with its sign-off.

Faults and their checks
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - run that checks it
     - on the RTL of e2cdd8e
     - on the RTL of e788699
   * - 8x2 below line rate with ports out of step
     - ``workload``: each 8x2 group re-initialized and run in step at 16,
       17, 18 or 20 DW, then every port shifted by one longer TLP
       (5,0,6,7,1,6,0,4 and three drawn vectors), and 16 DW after a NAK to
       every port two cycles apart, each over 3,000 cycles
     - fails: 888.8 at 16 DW with the report's shifts
     - fails the same way (listed miss): 888.8 at 16 DW, 973.0 at 17 DW and
       947.3 at 18 DW with drawn shifts; the other 13 shift cases and every
       case after the NAKs read 1,000, so the NAK case does not show the
       fault
   * - ready falls inside a TLP in 8x2
     - ``pool_limits``: 40,000 cycles of 2 to 80 DW with a pause before 10%
       of starts and 2% of beats, ACKs 20 to 120 cycles late; ``mbist``
     - fails in both: 9 falls in ``pool_limits``
     - fails in both: 19 falls over the four groups in ``pool_limits``, 3
       cycles at TLP 35 in ``mbist`` (listed misses)
   * - a ``CONFIGURATION`` write in a second core reset initializes the
       group twice
     - ``core_reset``: sixty pairs of resets 2 to 61 cycles apart, the
       write four cycles into the second reset, release 0 to 20 cycles
       after its frame returns
     - fails: the group initializes twice in 30 of 60 rounds (gaps 2 to
       38 cycles)
     - passes

Bench figures are from Verilator on the RTL of e788699 with the bench of d15b5fa (``bench-6``): of the
twelve runs nine pass, and ``workload``, ``pool_limits`` and ``mbist``
fail and are listed in ``tb/misses``. ``make bench-misses`` sees all three
fail in the four-state simulator with the same causes; its random draws
differ from Verilator's, so some of its figures do.

The double initialization
-------------------------

After the first reset the core asks for its configuration, and the ring node
starts a transfer with the old value. The second reset held the core's
acknowledge low, so that transfer never ended, and the write waited behind
it. In its first cycle out of reset the core took the old transfer, and the
write's transfer then came as a new configuration, so the group drained and
initialized again. The core now acknowledges transfers while in reset and
takes only one whose request rises after its release, and no transfer starts
in the ring cycle of a write. A directed run of the partition (gaps of 2 to
61 cycles, release 0 to 40 cycles later, four ring phases) failed 1,640 of
4,920 rounds before the change and none after it. Initialization ends about
four ring cycles later when a write came during the reset.

The staging
-----------

No repair of the staging is in this layout. A cycle model of the write side
of eight x2 ports, searched over port phases, pauses and TLP tails, found at
most 14 staged words with the present mapping and slot use, 12 with a slot
reused in the cycle its word is written out, and 9 when ports 4 to 7 take
the word order reversed, because ports ``p`` and ``p+4`` share a rotation and
meet at one bank on every word while they run in step. The order in which
staged words drain does not change these peaks. Twelve slots would add about
600 flops a partition, which is already over its scan budget (below), and
the reversed order needs a rotation of three bits in the writer and the
replay reader alike. Neither was simulated in this pass. With 2 DW TLPs
every x2 port writes a word every cycle, which loads all eight banks, so the
hold that bounds the staging there must still be derived for any slot
count.

Start budget and timing
-----------------------

The start budget now counts, in registers, the ports that may start in the
next cycle and takes the largest length class from the pins, so the path
from the ingress pins to the ready registers fell from 28 to 18 logic levels
and ``s1_assured`` from 27 to 15 in synthesis. The pessimism it adds (an
idle port with ready high is counted, and two starts in one cycle may both
wait) shows in no figure of the bench. The partition's sign-off timing on
the trial layout passed every mode: setup +10.5 ps, hold +4.5 ps
(``trial-1``, ``--only timing``, 48 minutes, most of it the clocks audit).

IR drop
-------

``make-signoff-7`` read 0.684% at ``clock_sram_634927``, a BUFx12 that the
legalizer put at the end of a row beside bank 6. The M5 strap at that edge
had no via to M6 over the macro's halo, and a row's rails there drew from
straps fed from far away. Moving the SRAM clock buffers 4 um out from the
macro's edge gave 0.616% on VDD and 0.663% on VSS at the next such edge, at
bank 3 (``trial-1``). The macro grid now connects M5 to M6 as well.

.. code-block:: text

   trial-1     fail drop/VDD: 0.61629 % (at most 0.6), 4.31 mV at clkbuf_0__011380_ (133.596, 107.19)
   trial-1     fail drop/VSS: 0.66314 % (at most 0.6), 4.64 mV at _121984_ (133.137, 111.78)

The top's port strips
---------------------

On ``trial-1`` the top's router left 1,778 violations and the ECO stage
4,052, all at x 0 to 20 um and y 60 to 100 um, where the west strip beside
partition 0 meets the south region. The soft blockages that keep the logic
out of the strips during global placement had pushed the port buffers out
of them as well: ingress0_data[471]'s buffer stood at (4.75, 55.62), 25 um
below its port and the partition pin, which both sit at y 80.2. Its net ran
62 fF with a 0.43 ns slew, which set the top's worst setup path in
``make-signoff-7``. The blockages now go once global placement is done,
before the port buffers come. On ``release-5`` the top's global route ends
with 2 edges over (was 297) and the router and ECO stage with no violation.

Scan chains and cells
---------------------

Not met. The partition has 10,260 flops and 74,904 cells after synthesis.
With at most 64 chains at the top and the top's 3,073 flops added to the
partitions' chains, a partition must hold at most about 8,800 flops for
chains of 600. An inventory of the partition's registers found about 44
flops that can go with no change at the pins, 440 in the kept descriptors of
the flush, whose removal changes FREE_BLOCKS timing, and 660 to 880 in a
shared descriptor queue of the writer in place of one a port. None of these
was made in this pass.

Layout
------

``release-5`` is the layout of commit 8c93441 (RTL of e788699),
``make -j 2 gds-partition views-partition gds-top views-top bumps-top
THREADS=8 EXTRACT_WITH_FAULTS=1``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-4``
     - ``trial-1``
     - ``release-5``
   * - partition flow setup, slow corner
     - -81.1 ps
     - +7.7 ps
     - +3.2 ps
   * - partition flow hold, fast corner
     - not kept
     - +6.9 ps
     - +7.3 ps
   * - partition router violations
     - 0
     - 0
     - 0
   * - top global route, edges over
     - 347
     - 297
     - 2
   * - top violations after the ECO stage
     - 27
     - 4,052
     - 0
   * - partition cells after synthesis
     - 75,502
     - 75,261
     - 74,904

The top's flow report still shows -25.4 ps at the slow corner, on paths from
``test_mode`` into the TAP, which the flow's single constraint set leaves
free and sign-off's modes hold by case analysis.

Sign-off
--------

``make-signoff-8`` is the partition's whole run on ``release-5`` (``make
signoff-partition THREADS=8 SIGNOFF_JOBS=10 EXTRACT_WITH_FAULTS=1``) and two
``--only`` runs of the top on the same layout. The partition's run ended 23
groups. 105 minutes in, while the clocks audit of its four modes was still
running, a CI run was started beside it, and the kernel's out-of-memory
handler stopped the run's driver (8 GB), so the clocks audit, levels, goals
and record did not end and no report was written. A later ``--only`` run of
the SDC, constrained, exceptions and faults groups was stopped unfinished
after 12 minutes. The top's whole run did not fit in the session's time: its DRC was
started and stopped unfinished, and its bench, gate-level simulation,
coverage, mutants, power, IR drop, levels and goals were not run. Flat
timing and the netlist simulations were not run on this layout. The
partition's bench group ran the bench of 8c93441, before the three new
checks.

.. code-block:: text

   rpb_partition  OPEN  size   fail cells: 74191 cells (at most 72000), buffers and ties aside
   rpb_partition  OPEN  ir     fail drop/VDD: 0.60257 % (at most 0.6), 4.22 mV at clkbuf_0__011379_ (122.958, 117.99)
   rpb_partition  OPEN  gatesim  fail synth/test=mbist, final/test=mbist (the listed miss)
   rpb_top        OPEN  electrical  fail slew/func/SS: 3 pins over; worst rebuffer434/A 0.3442 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - ``make-signoff-7``
     - ``make-signoff-8``
   * - partition setup, slow corner
     - -73.4 ps
     - +16.6 ps
   * - partition hold
     - passes
     - +3.8 ps
   * - top setup
     - -143.9 ps
     - +35.7 ps
   * - top hold
     - -14.6 ps
     - +9.4 ps
   * - top slew
     - 0.590 ns, 19 pins
     - 0.344 ns, 3 pins
   * - partition VDD drop
     - 0.684%
     - 0.6026%
   * - partition cells, as sign-off counts
     - 74,869
     - 74,191
   * - top router violations after the ECO stage
     - 27
     - 0
   * - partition clocks audit
     - stopped unfinished
     - stopped by the out-of-memory handler; passed on ``trial-1``
