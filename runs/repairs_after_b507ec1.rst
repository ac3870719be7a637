Repairs on the RTL of commit b507ec1
====================================

Simulation of the RTL of commit b507ec1, the RTL of ``make-signoff-6``, found
that three of the earlier repairs were incomplete and one more fault. Each
now has a check in one of the bench's twelve runs, seen failing on that RTL.
This record holds the runs behind the repairs, the layout trials that closed
the top's routing, and the new layout's sign-off.

Faults and their checks
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - run that checks it
     - on the RTL of b507ec1
     - now
   * - ``REPLAY_TIMEOUT`` lost when a second core reset follows the first
       within about two ring cycles
     - ``core_reset`` (16 pairs of resets of 4 to 8 cycles, gaps of 2 to
       30 cycles over every ring phase, 541 written before)
     - no replay within 605 cycles after resets 29 cycles apart, in all
       four groups
     - repaired: the ring answers the core's copy request every fourth
       ``ring_clk`` cycle for as long as it sees it, and the configuration
       request is served by level in the same way
   * - 8x2 misses line rate with mixed TLP lengths, and its higher ports
       starve
     - ``workload`` (random 16 to 64 DW in two groups, 16 to 255 DW in two,
       per group and per port over 10,000 cycles)
     - 958.4 and 963.2 beats per 1,000 cycles at 16 to 64 DW, port 7 at 804
       to 866, starts held up to 264 cycles
     - repaired: the staging hold is the same for every port and counted
       ahead
   * - ready falls inside a TLP started alone a cycle after other starts,
       with the pool short
     - ``pool_limits``
     - ready low at DW 4 in all four groups
     - repaired: a start budget that counts every start on its way
   * - ready falls inside a TLP when the staging slots fill in its first
       cycles
     - ``replay_order`` (all eight ports in step from the first cycle of
       ready)
     - ready low at DW 2 on ports 4 to 7
     - repaired at TLP starts; see the open item below
   * - a TLP taken right after a one-cycle ``link_reset`` is lost
     - ``link_down`` (``link_reset`` of 1 to 3 cycles at two offsets, 1x16
       and 8x2)
     - all 8 cases with 1 or 2 cycles fail: the TLP never leaves, no replay
       on the NAK, the ACK of 0 is taken as malformed
     - repaired: the partition sees ``link_reset`` itself, numbers a TLP
       that starts after its last high edge in the new sequence and keeps
       it through the flush

The mend of the last fault adds a ``link_reset`` input to the partition,
driven from the top's first register on the pins, so that the partition can
split a port's TLPs at the last edge with ``link_reset`` high. About 800
flops a partition hold the descriptors of the TLPs that the flush keeps.

Ready inside a TLP
------------------

The start budget makes ready at a TLP boundary count every start on its way
(first beats in S1 or in a skid entry) at a coarse need of 1, 9 or 17 runs,
so a port that starts alone under a high ready is always granted at once.
The staging hold now acts alike on every port and counts the next cycle's
words ahead, and each x2 port keeps 16 blocks in hand. One case is left:
``mbist`` drops ready for three cycles inside a TLP of port 7 of group 3
under random 2 to 80 DW traffic (cycle 20,943) and is the bench's listed
miss. Traced through the writer, five words lose banks 6 and 7 in cycle
20,940 while four slots are free and two more are being written to their
banks, and a slot being written cannot take a word in the same cycle; at
most six slots were in use in that run. The number of words staged after a
cycle does not depend on which word wins a bank, and a model of eight x2
ports at line rate with fixed phases peaks at 12 staged words, so no
arbitration or start hold makes eight slots hold in every case. A trial in
which a slot being written takes a new word in the same cycle (its data
filled a cycle later from the words the banks read) passed ``mbist`` but
kept the 8x2 ports in step under the start holds, and the ``workload``
sweep fell to 875.8 beats per 1,000 cycles at 17 DW; it was not kept.

The cost in timing and area
---------------------------

The start budget puts a count of the cycle's first beats from the ingress
pins of all eight ports, with their length classes, in front of each port's
ready register. The partition's global route read it at -87.9 ps
(``admission-1``, from ``ingress_valid[0]`` into ``ingress_ready[6]``), and
the routed partition at -81.1 ps. The repaired netlist has 75,502 cells and
10,283 flops, against 69,386 and 8,642 on the RTL of b507ec1, and the
derived floorplan grew past the outline target:

.. list-table::
   :header-rows: 1

   * - run
     - partition die
     - partition setup, final, slow corner
     - top global route
   * - ``release-1``
     - 295.92 x 149.04 um, derived
     - -94.2 ps, TNS -12.4 ns
     - 1,385 gcell edges over (die 315.47 x 689.58 um)
   * - ``release-2``
     - 293.76 x 149.04 um, the outline given as the die
     - -57.8 ps, TNS -2.4 ns
     - 3,553 edges over
   * - ``release-3``
     - 291.60 x 146.88 um, the frozen outline
     - -81.1 ps, TNS -16.0 ns
     - 347 edges over, in the west strip beside partition 0
   * - ``release-4``
     - as ``release-3``
     - as ``release-3``
     - routed with 4 shorts left in the east strip; the ECO stage left 27

The partition now keeps its frozen outline, which the repaired netlist fills
to 54.4% at the floorplan. ``release-4`` is the layout of ``make-signoff-7``.

Hold at the ingress pins and the top's port strips
--------------------------------------------------

At the top an ingress path starts from a port timed against the top's own
registers, about 700 ps down the top's tree, and ends at a partition pin fed
from another branch, so the 5% derate on the two unshared branches cost about
45 ps of hold there (make-signoff-6: -41.9 ps). The top's hold repair then
filled the west port strip with buffers. The flow now holds the partition's
ingress inputs at -50 ps, so that the delay goes in beside the ingress
registers. Trials on the RTL of b507ec1:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``hold-inside-1``
     - ingress inputs at -50 ps in the partition's flow
     - the top's hold buffers from 12,549 to 3,344; top final hold +16.9 ps
       (slow) and +4.2 ps (fast), setup -15.7 ps; ECO routed clean. The
       partition's tree showed 354 ps of slew where three bank macros hung
       on one BUFx4 branch
   * - ``hold-inside-2``
     - a buffer of its own for each SRAM clock pin of the partition
     - no slew violation in the partition, setup -1.5 ps at its final
       report; the top's ECO left 15 violations in the west strip
   * - ``hold-inside-3``
     - the ECO's router called again, then with the violating nets routed
       afresh
     - 15, 14, 14; and 15, 16, 32
   * - ``hold-inside-4``
     - no hold buffer taken out in the ECO; threshold-voltage swaps keep
       their wires
     - 41 and 27 violations, all within 8 x 4 um beside partition 0, where
       placement had packed about 60 of the top's own cells (an adder chain)
       among the port wires
   * - ``hold-inside-5``
     - soft placement blockages over the port strips beside the partitions
     - ECO rerouted 141 nets with no violation; top final setup -21.0 ps,
       hold +28.7 ps (slow) and +8.1 ps (fast), no slew violation

On the repaired RTL the same strips are full again: the top's setup into
partition 0's ingress pins carries the partition's own miss, and the port
nets' repair buffers crowd the strips beside partition 0 (``release-3``,
``release-4``).

Sign-off
--------

The whole sign-off of ``release-4`` (``make -j 2 signoff THREADS=8
SIGNOFF_JOBS=11 EXTRACT_WITH_FAULTS=1``, ``make-signoff-7``) did not fit in
the session. Its first start was killed ten minutes in when a CI run beside it
took the machine's memory (the kernel stopped the partition's run), and the
second one ran the partition's groups to the end but for the clocks and
electrical audit, which was still running after 40 minutes and was stopped.
The top then ran with ``--only`` and without DRC, LVS, power, IR drop,
coverage and mutants (its layout has the router's shorts, so DRC and LVS
could not pass), and its bench, gate-level simulation, clocks, routing,
levels, goals and SDC checks were stopped unfinished when the session's time
ran short. The netlist simulations did not run.

.. code-block:: text

   rpb_partition
   FAIL  size         fail cells: 74869 cells (at most 72000), buffers and ties aside; 48000 planned
   PASS  crossings    15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  slack        setup/func/SS: -0.073373 ns, ingress_valid[7] to u_ingress.ingress_ready[3]$_DFF_P_/D;
                      633 of 21767 endpoints miss, by 12.22 ns in all
   OPEN  bench        15 of 16 items passed (mbist)
   FAIL  gatesim      synth/test=mbist and final/test=mbist, as on the RTL
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           drop/VDD: 0.68429 % (at most 0.6), 4.79 mV at clock_sram_634927 (245.16, 116.37)
   rpb_top (--only, no DRC, LVS, power, IR, coverage, mutants)
   OPEN  slack        setup/func/SS: -0.1439 ns, ingress0_data[471] to u_partition0/ingress_data[471]
                      hold/func/FF: -0.014564 ns, ingress3_data[449] to u_partition3/ingress_data[449]
                      min_period/func/SS: -0.061769 ns, u_partition0/clk
   OPEN  electrical   slew/func/SS: 19 pins over; worst load_slew14282/A 0.5901 ns (at most 0.32)

Flat timing ran in every mode at both corners:

.. code-block:: text

   FAIL func     slow  setup WNS   -0.177 ns TNS   -96.353 ns, hold WNS   -0.028 ns TNS    -0.069 ns
   FAIL func     fast  setup WNS    0.089 ns TNS     0.000 ns, hold WNS   -0.026 ns TNS    -0.248 ns
   FAIL shift    slow  setup WNS    0.561 ns TNS     0.000 ns, hold WNS   -0.028 ns TNS    -0.069 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``make-signoff-6`` (RTL of b507ec1)
     - ``make-signoff-7``
   * - partition setup, slow corner
     - -28.7 ps, 501 endpoints
     - -73.4 ps, 633 endpoints
   * - partition cells after synthesis
     - 69,386
     - 75,502
   * - top setup, slow corner
     - -20.4 ps
     - -143.9 ps
   * - top hold, fast corner
     - -24.8 ps
     - -14.6 ps
   * - top router violations
     - 7,941
     - 27
   * - flat timing, setup and hold
     - -74.5 ps, -15.2 ps (func only)
     - -176.8 ps, -28.2 ps
   * - bench
     - 10 of 12 runs
     - 11 of 12 runs
