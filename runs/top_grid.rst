Top power grid from a current budget
====================================

The top's grid missed two sign-off checks on ``top-final-10``. Static IR
drop read 6.24% on VDD and 3.32% on VSS against the specification's 1.8%
(``top-ir-3``), and the deck found 6,209 markers in the grid's via stacks in
442 of the die's 2,208 windows: V6.S.1-2-3 (4,878), M6.W.2 (716), M7.W.2
(457) and V7.M7.EN.1 (158). The grid was redesigned from the current budget
in the specification's "Top grid" section and judged on a copy of the routed
top before any whole layout run.

Cause
-----

The sign-off analysis draws each partition's whole 131 mA (92.0 mW at 0.7 V)
where its M6 pins cross the partition's vertical centre line, x = 155.592 um.
The current map of ``top-ir-3`` shows it entering there on 14 of the 27 pins
of each rail. The M6 to M9 stacks missed every other pin pair, the pairs
that lie under an M8 strap of the partition grid (544.88 to 546.48 um in
partition 3 covers both pins at 545.0 to 545.7 um), where no stack was
built. Both rails lost the same pins
(378 stacks each in partition 3), so the pin count does not explain the
factor of two between them. The bumps do. The VSS pads at x = 150 um cover
the centre line, and the busiest VSS M9 strap, at x = 154.28 um, carried
11.6 mA. The nearest VDD pads lie 11 um east and 22 um west of the line, so
VDD's current crossed 11 to 31 um of 1.6 um M8 straps at a 10.8 um pitch
first:

::

   VDD max M9 current per strap x (mA): ... 156.88:6.7 157.39:6.4 166.94:2.3 167.68:8.8 ...
   VSS max M9 current per strap x (mA): 143.48:3.0 143.99:2.1 153.54:1.7 154.28:11.6 154.79:11.0 ...
   drop/VDD  6.236 % (at most 1.8), 43.7 mV at u_partition3 (155.592, 604.977)
   drop/VSS  3.3236 % (at most 1.8), 23.3 mV at u_partition0 (155.592, 133.425)

The DRC markers came from stacks that pass several layers at once. The
stacks from the M5 straps to the 1.6 um M8 straps left M6 landings 1.6 um
tall, and those from the partitions' M6 pins to the 1.6 um M9 straps left M7
landings 1.6 um wide, both over the 640 nm limit, and the V6 arrays in them
broke the 45 nm cut spacing.

Fix
---

Every via now joins two neighbouring layers, and M6 and M7 are straps within
their width limit: 0.288 um M6 pairs at 5.4 um outside the partitions, 0.544
um M7 pairs every 10.8 um over the whole die, one pair straddling the
partitions' centre line, 1.7 um M8 straps at 5.416 um per rail (the
partitions' spacing over 29 straps, with the gap between the rails on each
pin pair), and 2.0 um M9 straps at 6.0 um per rail. All 27 pins of each rail
reach M7 at every M7 strap (783 arrays a rail in each partition). The bump
columns of the two rails straddle the centre line 6.25 um to each side, so
both rails' pads cover it, and each rail keeps its 50 um pitch
(``flow/bumps.tcl``). A first route placed an M6 pair 0.1 um below partition
0, which left the wires into its south pins 12 shorts at its edge; the pairs
are now centred 2.7 um below that edge.

Runs
----

The drop was judged on a copy of ``top-final-10`` with the old supply wires
removed and the new grid built (``top-grid-ir-1`` with the old bumps,
``top-grid-ir-2`` with the new ones), both
``signoff run --only power,ir`` on a scratch build folder and configuration
that differ from the project's only in the DEF, the feed points and the
partition report of ``partition-power-3``. Routability was judged by
``make place-top route-top`` on the routed partition's views in a scratch
build folder, and the via stacks by the flow's KLayout deck on four windows
of the routed result.

.. list-table::
   :header-rows: 1

   * - run
     - grid and bumps
     - VDD drop
     - VSS drop
   * - ``top-ir-3``
     - old grid, old bumps
     - 6.24%, 43.7 mV, partition 3
     - 3.32%, 23.3 mV, partition 0
   * - ``top-grid-ir-1``
     - new grid, old bumps
     - 1.72%, 12.1 mV, partition 3
     - 0.92%, 6.4 mV, partition 0
   * - ``top-grid-ir-2``
     - new grid, pads on the centre line
     - 1.00%, 7.0 mV, partition 3
     - 1.00%, 7.0 mV, partition 0

::

   drop/VDD  1.0034 % (at most 1.8), 7.02 mV at u_partition3 (155.592, 604.977)
   drop/VSS  0.99786 % (at most 1.8), 6.99 mV at u_partition0 (155.592, 133.425)
   fail pending/*: nothing fails under the pending row rpb_top:ir: remove the row

With the old bumps, VDD still crossed 11 um of M8 to the nearest VDD pad and
kept only 4% of the limit, so the columns were moved before the second run.
The bump arrangements were compared in OpenROAD's own drop analysis on the
copy, with the workload's cell powers, which read 1.80% where sign-off read
1.72% for the old bumps, and 1.14% and 1.11% for the new ones. The layout
tool's analysis matched sign-off on the old grid (6.22% against 6.24%) but
read the partitions of the new grid 3 to 8 mV lower, so it was not used to
choose.

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - detailed route
     - M6 and M7 resources
   * - ``top-final-10``
     - 0 edges over capacity at the end
     - 0 violations
     - 1,054,524 and 5,653,756
   * - ``top-grid-route-1``
     - 0 edges over capacity at the end
     - 12 M6 shorts at partition 0's south edge
     - 932,955 and 5,075,888
   * - ``top-grid-route-2``
     - 2 M6 edges over capacity (the top's limit is 10), tightest area in
       the west strip at 131%
     - 0 violations
     - 939,870 and 5,078,933

The deck ran on four windows of the routed ``top-grid-route-2``: the
south-west corner of partition 0 with the west strip (5 to 30, 55 to 80 um),
the partitions' centre line inside partition 0 (145 to 165, 120 to 140 um), a
piece of the south region beside a descriptor macro (85 to 110, 20 to 45 um)
and the channel above partition 0 (140 to 165, 204 to 223 um). None of them
has a marker of V6.S.1-2-3, M6.W.2, M7.W.2 or V7.M7.EN.1, nor of V7 or V8
spacing, V6 enclosure or the M8 and M9 width limits. The other markers on
M6 to M9 lie on the windows' cut edges. The same centre window of
``top-final-10`` gave 18 markers of V6.S.1-2-3 and 8 of M7.W.2, so the
window check does find the old faults.

::

   top-final-10       window_partition_centre  V6.S.1-2-3 18  M6.W.2 0  M7.W.2 8  V7.M7.EN.1 0
   top-grid-route-2   window_partition_corner  V6.S.1-2-3 0   M6.W.2 0  M7.W.2 0  V7.M7.EN.1 0
   top-grid-route-2   window_partition_centre  V6.S.1-2-3 0   M6.W.2 0  M7.W.2 0  V7.M7.EN.1 0
   top-grid-route-2   window_south_region      V6.S.1-2-3 0   M6.W.2 0  M7.W.2 0  V7.M7.EN.1 0
   top-grid-route-2   window_channel           V6.S.1-2-3 0   M6.W.2 0  M7.W.2 0  V7.M7.EN.1 0

What was not checked
--------------------

The whole top has not been laid out again to GDS with the new grid, so the
sign-off DRC, LVS and routing checks have not run on it, and the feed points
in ``signoff/rpb_top_bumps.toml`` are still those of the old straps until
``make bumps-top`` runs on the new final layout. The drop figures rest on the
partitions' 92.0 mW from ``partition-power-3`` and on the SRAM abstracts, so
they are estimates. The route runs used the work tree of the time, in which
other stages' scripts (clock tree, ECO, port skew) were being changed as well,
so their timing figures are not comparable with ``top-final-10``.
