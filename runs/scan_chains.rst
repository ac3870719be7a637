Scan chains at both levels
==========================

Runs ``partition-scan-1`` and ``top-scan-1``, the first placements with scan at both
levels, from commit 8746e5f with later RTL edits (8,870 registers a partition, 2,999 at
the top). The floorplan swaps every flop for its scan twin (``flow/scan_swap.tcl``), and
the first global placement is followed by the stitch (``flow/scan_stitch.tcl``). The top
was placed on the abstract of the placed partition (``abstract-partition``), since the
partition had not been routed in this build.

Chains
------

The flops of a level are sorted by clock domain (``clk``, ``ring_clk``, then ``tck``),
and within a domain along vertical stripes two flop pitches wide, so that the pieces cut
from that order are compact. Each piece is then ordered from flop to nearest flop, starting
at the chain's entry. A partition ends every chain on a lockup latch at its ``scan_out``
pin. The TAP's asynchronous flops stay in the order of their own RTL chain at the end of
the ``tck`` flops, behind an AO21 that takes the chain into the first of them.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - lockup latches
     - wire against nearest-neighbour path
     - shift simulation
   * - ``rpb_partition``
     - 16
     - 554 to 555
     - 17 (16 chain ends, 1 from ``clk`` to ``ring_clk``)
     - at most 1.64 times
     - pass, 554 to 555 cycles deep
   * - ``rpb_top``
     - 64
     - 600 to 602
     - 2 at the top (``clk`` to ``ring_clk``, ``ring_clk`` to ``tck``) and 17 in each partition
     - at most 1.55 times
     - pass, 599 to 602 cycles deep

The chain that ends in the TAP is one shift cycle shorter than its flop count, because the
TAP's last flop takes its bit on the falling edge of the same cycle. The shift simulation
(``make scan-sim-partition scan-sim-top``) ran on ``place.v`` of both levels, through the
partitions' netlists at the top::

    SCAN SHIFT PASS: 16 chains, 554 to 555 cycles deep, 619 shifted
    SCAN SHIFT PASS: 64 chains, 599 to 602 cycles deep, 666 shifted

A broken link must fail it. ``make scan-sim-fault-partition`` copies the placed netlist
with one flop of chain 3 taking the scan input of the flop before it::

    chain 3: FAIL, 553 cycles inverted measured, 554 true expected
    ERROR: sim/scan_shift_tb.sv:120: SCAN SHIFT FAIL: 1 of 16 chains

Equivalence of the placed partition with its RTL passed in both steps (about 45 s and
9 s), with ``scan_enable`` held at 0.

What the first attempt showed
-----------------------------

* The end latches were first placed beside the last flop of their chain. Repair does not
  touch them, so eight ``scan_out`` nets kept slews of up to 508 ps against 320. Each
  latch now sits at its own pin, which moves the long wire to the flop's output, and the
  placed partition has no electrical miss.
* A lockup latch opens at the falling edge, so it cannot meet an output budget of half a
  period. In shift the partition now gives the outside 4 ns of 10
  (``rpb_partition_shift.sdc``), and capture drops the setup check on ``scan_out``. The flow's own constraints still
  time ``scan_out`` at 1 ns, so the partition's worst setup path at placement is a chain
  end (-0.101 ns). The worst functional path is -0.068 ns. With the shift constraints the
  chain ends meet with 0.90 ns to spare, and the early sign-off run (``sdc``,
  ``constrained``, ``exceptions``) passed on the placed partition in every mode.
* With stripes alone the top's segments ran up to 5.8 times the nearest-neighbour path,
  because the top's flops crowd into the south region while the stripes were sized from
  the whole core. The nearest-neighbour order within each piece brought that to 1.55 at
  most.
* Equivalence first stopped at a lockup latch that has no partner in the synthesized
  netlist. The check now turns each lockup latch into a wire in its copy of the placed
  netlist.

Open
----

* The top's chains hold 600 to 602 flops. 4 x 8,870 + 2,999 = 38,479 flops do not fit
  64 chains of 600, and the specification's budgets are 8,500 and 3,000. This stands in
  ``signoff/pending`` until the RTL meets them.
* At the top, 10 ``scan_out`` pins of partitions 1 to 3 miss the slew limit (up to
  419 ps). Their nets cross a channel without rows to the nearest buffer in the west or
  east strip, up to 150 um away.
* The partition stops at global route after the clock tree, with 177 gcell edges over
  capacity. Scan adds to the demand. Global route of the placed partition, with no clock
  tree and the same netlist, found 1 edge short of tracks and 49% of the die over capacity
  without scan, and 79 edges and 55% with it. The chains add 20,900 um over 8,871 links
  (4 of them across the ingress column's edge) and the ``scan_enable`` tree 15,400 um, by
  half perimeter, which is 2.5% of the partition's 1.45 m. With two more pins on every
  flop, that is enough to tip a floorplan that was already at its limit.
* The shift simulation also passed on the partition's netlist after the clock tree
  (``cts.v``, 554 to 555 cycles deep). Nothing later was checked. The shift simulation and
  the chain definitions take ``final.v`` and ``final.def`` once a level has them.
