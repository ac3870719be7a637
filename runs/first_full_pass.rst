First full pass of both levels
==============================

This pass takes the RTL of commit d7a0c2d, which is the frozen RTL, through
scan, clock trees, routing and GDS at both levels, and signs off each level
whole. Both layouts are dirty: the partition's global route overflows around
its ingress column, so detailed routing leaves tens of thousands of
violations, and the sign-off runs record every miss. The layout runs use the
scripts of commit 2e1fb30 with ``make THREADS=8 ROUTE_OVERFLOW_LIMIT=100000
ROUTE_SETUP_LIMIT=100000 ROUTE_ITERATIONS=5 EXTRACT_WITH_FAULTS=1``, which
lets a level go on past the global-route limits and keeps its parasitics
despite router violations. By default the flow stops such a level.

RTL and testbench
-----------------

Three changes came before the freeze.

* Every pass-through beat now leaves at t+3. The skid holds a copy of each
  beat in the cycle after it is taken, and the centre register loads from the
  skid or from S1 on a registered select, so the writer's hold on S1 and a
  first beat waiting for its start grant no longer delay the pass-through.
* Flops and cells were cut to the scan budget: the writer takes every bank's
  words from S2, the reader keeps only the high chunks of west words, and at
  the top the ack engine, timer, intake and sequencer drop copies.
* The writer keeps four staging slots in reserve for TLPs under way. With
  three, eight x2 ports in step held one TLP's ready low for three cycles in
  ``tap_reset``.

.. list-table::
   :header-rows: 1

   * - figure
     - trial netlist (``bench-1``, ``partition-synth-6``, ``top-synth-3``)
     - this pass (``bench-2``, ``partition-synth-7``, ``top-synth-4``)
   * - bench runs passing
     - 3 of 10
     - 11 of 11
   * - pass-through latency
     - 5 cycles
     - 3 cycles
   * - ingress, egress, purges per 1,000 cycles
     - 993.3, 997.6, 993.2
     - 993.5, 997.5, 993.7
   * - partition cells, flops
     - 76,381, 9,374
     - 69,822, 8,482
   * - top cells, flops
     - 18,073, 3,871
     - 16,329, 2,995

Sign-off's function checks on the top (``function-top-1``) pass the bench,
with line coverage 99.2% and branch coverage 97.8%, and catch 28 of 30
mutants (93.3%; control logic 18 of 20, 90.0%). Four mutants survive in the
whole set. ``tb/README.rst`` gives each with the reason no run catches it.

The ring-reset run had failed on the bench itself: a comparison wrapped round
while the ring was in reset, and the test read the first take before the
bench had cleared it. The design was right.

Scan
----

Each partition has 16 chains of 530 to 531 flops with 17 lockup latches, and
the top continues each through 46 or 47 of its own flops, so the top chains
hold 577 to 578 flops. The shift simulation passes on the placed netlists of
both levels. With the RTL before the flop cuts, the top chains held 600 to
602 flops, over the limit of 600 (``partition-scan-1``, ``top-scan-1``).

Partition layout
----------------

.. list-table:: ``partition-place-8`` to ``partition-final-1``
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - other
   * - placement
     - -14 ps
     - -0.07 ns
     - +10.6 ps
     - 83,348 cells, 55% utilization, SLVT 19.2%
   * - clock tree
     - -50 ps
     - -3.1 ns
     - +2.4 ps
     - latency 271 to 286 ps, 1,302 hold buffers
   * - global route, repaired
     - -117 ps
     - -74.4 ns
     - +1.0 ps
     - 180 gcell edges over capacity
   * - detailed route, 5 rounds
     - --
     - --
     - --
     - 36,836 violations left
   * - final, slow corner
     - -78 ps
     - -33.4 ns
     - +10.6 ps
     - 86,260 cells, 56% utilization, SLVT 17.9%
   * - final, fast corner
     - +51 ps
     - 0
     - -7.3 ps
     -

Every overflowing edge is horizontal and lies in the two gcell columns at the
ingress column's east edge, beside the cell strips above and below the macro
row. Without the scan stitch the same placement overflows by 2 edges. An
attempt to stitch the chains in compact regions with a serpentine order
(``partition-stitch-1``) moved the overflow only from 281 to 225 edges on
its own build, within the spread of four orderings (225 to 294), and added
19% of chain wire. About 305 flops stand against the column's edge with their
scan input to the west, so every order crosses there some 300 times.
Unhooking the scan inputs of 183 of them took the edges short of tracks from
282 to 108. The fix belongs to the ingress column's floorplan (more
horizontal room at its east edge beside the strips), not to the chain order,
and the stitch was left as it was.

The worst path after routing runs from ``ingress_data`` to
``u_ingress.ingress_ready``: ready's next value still depends on the length
field of a first beat that arrives in the same cycle, through the 500 ps
input budget. Placement alone met it (-14 ps); the tree and routing took it
to -63 ps at global route.

Earlier trials
--------------

Before the freeze, runs on the working tree between commits 8746e5f and
821832f (69,673 cells) went to GDS with the limits raised by hand
(``partition-trial-route-1``, ``top-trial-route-1``). Their partition left
9,831 violations after 28 minutes of detailed routing, and its extraction
gave a SPEF that sign-off's timer could not read. The top's tree was not
balanced against the partitions' own latency: its registers were clocked 282
to 596 ps after the root and hold repair added 5,716 buffers, which crowded
the west strip beside partition 0 (307 gcell edges over).
