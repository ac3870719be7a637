Routing closure of both levels
==============================

This pass takes the frozen RTL of commit d7a0c2d through layout again, with
no RTL change, and routes both levels clean. The partition's route overflowed
only at its ingress column, which is now twice as wide and no longer holds
its registers in a region. The top's router violations were all in the west
port strip, which is now twice as wide. An ECO stage repairs each routed level
on its extracted wires, so both levels reach extraction without router
violations. Every layout run is ``make THREADS=8``, and the top's raises
``ROUTE_OVERFLOW_LIMIT`` to 10 and ``ROUTE_SETUP_LIMIT`` to 100000 on the
make line, because its global route ends 3 gcell edges over and its slack
at global route is -23 ps before repair. The runs are in ``runs.csv``.

Partition floorplan
-------------------

The first pass held the 1,729 ingress registers in a 13.9 um column flush
against bank 0. Their fan-out to the banks left that column's east edge, and
all 180 overflowing gcell edges lay there. Three floorplans of the same
netlist were placed and routed globally before the tree:

.. list-table::
   :header-rows: 1

   * - run
     - ingress column
     - registers
     - edges over
     - placement slack
   * - ``partition-column-1``
     - 25.27 um
     - held in all of it
     - 175
     - -21 ps
   * - ``partition-column-2``
     - 25.27 um
     - held in the west 13.9 um
     - 8
     - +3 ps
   * - ``partition-column-3``
     - 25.27 um
     - free
     - 3
     - +17 ps

The third is kept. The column takes its width from the bank channels and the
centre column, which lose 1.9 and 2.5 um, and from the egress column, which
loses 2.8 um. The egress registers keep their region.

Partition layout
----------------

.. list-table:: ``partition-place-9`` to ``partition-final-5``
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - other
   * - placement
     - +18 ps
     - 0
     - +10 ps
     - 85,436 cells, 55% utilization
   * - clock tree
     - 0 ps
     - 0
     - +8 ps
     - about 800 hold buffers
   * - global route, after repair
     - -13 ps
     - -38 ps
     - +2 ps
     - no gcell edge over
   * - detailed route
     - --
     - --
     - --
     - no violation
   * - ECO on the extracted route
     - +4 ps before
     - 0
     - +1 ps before
     - 22 nets routed again, no violation
   * - final, slow and fast corners
     - +2 ps
     - 0
     - +6 ps
     - 88,595 cells, SLVT 22.2%, no slew or load violation

Four changes brought the partition there from the first clean route
(``partition-final-2``, -12 ps with 16 pins over the slew limit):

* The crossings between ``clk`` and ``ring_clk`` keep their hold check in
  the flow, because sign-off checks them in shift mode, where both clocks run
  in phase. The first pass missed hold there by 154 ps.
* The eight ready registers are clocked one buffer after the mean clock
  arrival (24 ps at the slow corner), which gains 16 ps on the path from the
  length field of an arriving first beat to ready.
* Repair cuts the partition's wires at 100 um. One write word had run 76 fF
  of wire into a far bank with a 560 ps slew, which the macro's view does not
  limit (``partition-final-3``).
* Hold repair keeps 8 ps instead of 15. With 15 it padded every output port
  with two buffers, which then missed setup by 10 to 20 ps.

The ECO stage reads the routed database, extracts it, repairs slew, load,
setup and hold on the extracted wires with unchanged cells locked, and routes
again only the nets of cells that it added, removed, resized or moved. Its
first version also cut routed wires for length. Those buffers were legalized
far from their place and cost 90 ps (``partition-final-4``), so it no longer
does.

Top floorplan and layout
------------------------

.. list-table:: ``top-place-9`` to ``top-final-2``
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - other
   * - placement
     - +73 ps
     - 0
     - +31 ps
     - 23,657 cells, 85% of the rows with the partitions
   * - clock tree
     - +4 ps
     - 0
     - +8 ps
     -
   * - global route, after repair
     - -7 ps
     - -12 ps
     - +10 ps
     - 3 gcell edges over
   * - detailed route
     - --
     - --
     - --
     - no violation
   * - final, slow and fast corners
     - -5 ps
     - -13 ps
     - +8 ps
     - 29,893 cells, 5,799 hold buffers, SLVT 9.7%

Three things decided the top:

* The flow timed the chains between the partitions and the top at 1 GHz.
  Setup from ``scan_in`` and through the partitions' ``scan_out`` pins is now
  dropped outside shift mode, where a scan flop never takes its scan input.
  The project's scan select check proves that on each level. Before that the
  worst paths ran from partition 3's chain ends into top flops at -241 ps
  (``top-cts-2``), then from ``scan_in`` into partition 3 at -132 ps
  (``top-cts-3``), and repair strung slew buffers along them.
* With 4.32 um port strips the router left 1,339 violations, 1,153 of them
  where the west strip meets the first channel, among 645 port, slew, repair
  and hold buffers (``top-route-3``). With 8.64 um it leaves none
  (``top-route-4``, ``top-route-5``). The die grows from 302.616 to
  311.148 um in width.
* Rows in the channels at half density (``top-place-7``, ``top-route-2``)
  and soft blockages over the strips (``top-place-8``) both made the top
  worse, so the channels carry wires only, as before.

.. image:: ../doc/images/partition_congestion_column.png
   :alt: global-route congestion of partition-column-3, dark where little is used, red where a gcell is full

The congestion map is that of ``partition-column-3``, drawn by
``flow/congestion_map.py`` from the global route of the placed partition.

After the whole sign-off run below, the ECO stage learned to buffer again the
input ports whose nets reach logic directly, and to aim its setup repair at
15 ps. Rebuilt with those scripts, the partition is the same up to the route
and its ECO buffers 18 ports (``partition-final-6``, +2 ps, hold +6 ps). The
top rebuilt on that partition's views came out at -18 ps and a fast hold of
-6 ps (``top-final-3``), worse than ``top-final-2``, so the signed-off
layouts stay those of ``partition-final-5`` and ``top-final-2``. A rebuild of
the top with the later default limits gave the same DEF and netlist byte for
byte.

.. image:: ../doc/images/partition_routed.png
   :alt: partition-final-5 routed, M5 and M6 hidden: ten SRAM macros in a row, the wide ingress column at the west edge

.. image:: ../doc/images/top_routed.png
   :alt: top-final-2 routed, M8 and M9 hidden: four partitions in a column over the south region, M7 wires over the partitions

Sign-off of the partition
-------------------------

The whole run ``signoff-partition-2`` judged ``partition-final-5`` in all four
modes at the slow, typical and fast corners, with ``--record``. It took 3 h 15
min on 7 cores, most of it in the DRC windows and in the constraint audit of
each mode, which runs through every port. Its pending list still held the rows
of the first pass, so the nine checks that now pass under an old row count as
failures of the list, and the verdict is FAIL. The list now holds only what
failed. Its figures are in ``runs/signoff.csv``: 92.0 mW at the workload,
53.9 mW of it in the macros, a clock latency of 268 ps with 60 ps of skew and
44 ps at the port registers, and 88,595 cells at 55.9% of the core.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, grid, equiv, crossings,
       bench, macros, coverage, power, parasitics, corners, rtl, goals
     - pass
   * - lvs, routing, clocks, sdc, constrained, exceptions, record
     - pass in every item, failed only by the first pass's rows; LVS found no
       open, short or port fault
   * - ir
     - 0.56% on VDD and 0.48% on VSS, against 0.6%; failed only by the old row
   * - slack
     - setup -5.5 ps at SS in func, capture and mbist, from ``replay_valid``
       and ``replay_port`` into the replay request registers, 40 endpoints;
       hold +7.7 ps at FF; shift mode met
   * - electrical
     - no slew or load violation; 30 ingress ports meet logic with no buffer
   * - drc
     - 130 markers of M4.S.2 at bank 3's pins; 54,928 markers in 13 rules
       that stock blocks break too, which are not judged
   * - gatesim
     - every run stopped at cycle 1 or 2 on bench checks made before the
       power-up reset reached the logic; the bench is mended (commit
       dc39974)
   * - mutants
     - 65% of control mutants caught in the partition's own draw (at least
       70%)

Partial sign-off of the top
---------------------------

The top had no whole run: the partition's took 3 h 15 min, and one whole run
goes at a time. ``top-signoff-only-1`` ran the checks below on
``top-final-2`` with ``--only``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, structure, grid, routing, macros, lvs, clocks
     - pass
   * - levels
     - open: the partition's run does not pass
   * - slack
     - setup -9.1 ps at SS in func, capture and mbist on 11 paths from
       partition 1's ingress ports (``ingress1_data[131]``), -38 ps in all;
       in shift mode -3.23 ns from the falling-edge TDO flop to ``tdo``
       through the gate that ``test_mode`` steers, and hold -1.6 ps at FF on
       ``scan_out[5]``
   * - electrical
     - 13 pins over the 320 ps slew limit at SS, worst 419 ps, all on slew
       buffers of the long wires to the partitions

The TDO path is a timing view of the gate, not of the circuit: with
``test_mode`` high, the other input of the gate decides ``tdo``, but case
analysis only cuts arcs from pins that are constant.

The project's own checks
------------------------

All ran on the final netlists and extractions of ``partition-final-5`` and
``top-final-2``.

.. list-table::
   :header-rows: 1

   * - check
     - run
     - result
   * - flat timing, func, capture and mbist modes, slow and fast
     - ``flat-timing-2``
     - pass; setup +3 ps at slow and +214 ps at fast, hold +25 ps and +8 ps
   * - flat timing, shift mode
     - ``flat-timing-2``
     - fail: setup -3.2 ns at both corners on the TDO path above; hold +25
       and +8 ps, where the first pass missed by 382 and 219 ps
   * - clock skew
     - ``checks-2``
     - in each partition 74.2 ps at slow and 43.5 ps at fast (limit 80);
       through the hierarchy 141.1 ps at slow, over the limit of 100, and
       79.2 ps at fast; the top's registers reach 657 ps at slow against
       the partitions' 516 to 612 ps
   * - IR drop
     - ``checks-2``
     - the partition's 0.56% from its sign-off figures; the top has none yet
   * - utilization
     - ``checks-2``
     - partition 51.9% at the floorplan and 55.5% as routed; top 84.2% and
       84.7% of its rows with the partitions
   * - Vt mix
     - ``checks-2``
     - SLVT 22.2% of the partition's cells and 9.7% of the top's
   * - scan select
     - ``checks-2``
     - pass: 8,482 and 2,984 scan flops follow ``scan_enable``, and the 64
       partition chain ends and 64 ``scan_in`` ports feed scan inputs only
   * - memory test through the TAP
     - ``mbist-gate-2``
     - pass: all 48 macros, done 2,660 core cycles after the start
   * - scan shift
     - ``scan-sim-2``
     - pass: 16 chains of 530 to 531 a partition, 64 of 575 to 578 at the top
