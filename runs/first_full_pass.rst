First full pass of both levels
==============================

This pass takes the RTL of commit d7a0c2d, which is the frozen RTL, through
scan, clock trees, routing and GDS at both levels, and starts the whole
sign-off run of the partition. Both layouts are dirty: the partition's global
route overflows around its ingress column, so detailed routing leaves tens of
thousands of violations, and ``signoff/pending`` lists every miss. The layout runs use the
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

Top layout
----------

The top was placed on the routed partition's views and routed with the same
limits (``top-place-6`` to ``top-final-1``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - other
   * - placement
     - -38 ps
     - -0.14 ns
     - +30 ps
     - 23,664 cells, 87% of the rows with the partitions
   * - clock tree
     - -197 ps
     - -30.1 ns
     - +0.6 ps
     - register latency 280 to 608 ps, 2,358 hold buffers
   * - detailed route, 5 rounds
     - -243 ps
     - -36.2 ns
     - +0.7 ps
     - 70 gcell edges over, 6,973 violations left
   * - final, slow corner
     - -187 ps
     - -34.2 ns
     - +19.7 ps
     - 31,910 cells, SLVT 4.7%
   * - final, fast corner
     - +41 ps
     - 0
     - -3.1 ps
     -

The worst paths at the top in the flow's constraints run from the
partitions' chain ends, latches that open at the falling edge, into the
top's segments: shift paths that the flow times at 1 ns because it leaves
``scan_enable`` free. Sign-off times them in shift mode at 10 ns. The top's
tree is still not balanced against the partitions' own latency of about
280 ps.

Both levels' chains shift on the final netlists (``scan-sim-1``): 16 chains
of 530 to 531 cycles in the partition and 64 of 575 to 578 at the top. All
eleven bench runs also pass in the four-state simulator
(``bench-four-state-1``), and no control output of the top is unknown after
any reset with ``tck`` held (``xcheck-1``).

Flat timing across the hierarchy (``flat-timing-1``), on the flow's own
extraction with the router's faults kept, reads -181 ps of setup at the slow
corner in functional mode (TNS -144 ns) and +1 ps of hold at the fast one.

Sign-off
--------

The whole sign-off run of the partition (``signoff-partition-1``, ``signoff
run signoff/rpb_partition.toml -j 5 --record``) ran on ``partition-final-1``
for about 100 minutes and was stopped at landing, still in its DRC windows
(27 of 90 done) and its gate-level runs, so it recorded nothing. The top's
whole run was not started. The checks that ended gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage
     - pass (size 69,822 cells; the bench through the top)
   * - placement, grid, macros, antenna, power, equiv, rtl, parasitics,
       corners
     - pass (equivalence with ``scan_enable`` at 0; 53 of 27,320 compare
       points rest on 20,000 random cycles)
   * - structure, crossings
     - two unread inputs and ``test_mode``, and two crossings, had no entry;
       each is now listed with its reason
   * - slack
     - setup -68.9 ps at SS in functional mode, ``ingress_data`` to
       ``u_ingress.ingress_ready`` (1,022 endpoints); hold -1.7 ps at FF on
       four skid inputs; hold -154 ps in shift mode from the ring's
       ``transfer_request`` into the core's synchronizer
   * - electrical
     - 19 pins over the 0.32 ns slew limit at SS, worst 0.416 ns
   * - lvs
     - 1,041 shorts traced in the GDS
   * - ir
     - 0.634% on VDD and 0.642% on VSS against 0.6%, at clock leaf buffers
       in the ingress column

Its timing read the SPEF of its own extraction, so the router's shorts did
not stop it. The project's own checks on the final netlists
(``mbist-gate-1``, ``checks-1``, ``flat-timing-1``, ``scan-sim-1``) gave:
the memory test passes through the TAP in 2,660 core cycles; the partition
starts at 51.9% and ends at 55.2%; SLVT is 17.9% and 4.7%; flat timing
fails setup in functional mode (-181 ps) and hold in shift mode (-382 ps at
SS, -219 ps at FF), and its capture and memory-test sessions were killed
when the machine ran out of memory beside the sign-off run; skew through the
hierarchy and the IR check at 1.25 times the workload did not run, the
latter because no sign-off report exists yet.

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
