Repairs on the RTL of commit e66e2be
====================================

Simulation of the RTL of commit e66e2be found five functional faults, and a
reading of the constraints, the bump plan and the clock gating found three
targets eased. Each fault now has a check in one of the bench's twelve runs,
seen failing on that RTL. This record holds the runs behind the repairs that
went into one new layout, the repairs that did not, and that layout's
sign-off.

Faults and their checks
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - run that checks it
     - on the RTL of e66e2be
     - in this layout
   * - a replay stops for good beside a port held inside a TLP for its
       reservation, and the group hangs
     - ``replay_order`` (2x8 and 4x4)
     - no complete replay within 4,100 cycles, stopped at its first word
     - repaired: a refused first beat is no write candidate until the cycle
       after its grant
   * - a ``CONFIGURATION`` write in core reset initializes the group twice
     - ``core_reset`` (release 0 to 69 cycles after, steps of 3)
     - two initializations at 6, 36 and 66 cycles
     - repaired: the ring node starts a transfer for the core's request
       only with no transfer in its handshake
   * - ``REPLAY_TIMEOUT`` written in core reset is never used
     - ``core_reset`` (501 written in reset)
     - first replay after 3,000 cycles in every group
     - repaired: the copy request rises only once the core is out of reset
   * - 8x2 misses line rate at many TLP lengths
     - ``workload`` (8x2 at 16 to 35, 60 to 63 and 100 to 103 DW)
     - 900 beats per 1,000 cycles at 17 DW
     - repaired: a staging hold for each port, from this cycle's count and
       the count after the cycle's writes; 1,000 at every length
   * - ready falls inside a TLP after held grants, and at a staging fill
     - ``pool_limits`` and ``replay_order``
     - 30 and 4 such falls
     - in part: admit counts the cycle's own requests, and 6 and 3 falls
       remain; listed misses
   * - a ``link_reset`` shorter than the rest of the open TLP leaves
       ``NEXT_TRANSMIT_SEQ`` one high
     - ``link_down`` (pulses of 1 to 20 cycles, 1x16 and 8x2)
     - an ACK one past the last TLP accepted in all 16 cases
     - repaired: the ack engine ignores the port's ``tlp_stored`` from the
       rise of ``link_reset`` until the replay after the flush has ended

The last fault was found by reading the RTL while the others were mended,
and its check was written and seen failing before the repair. The repair of
the first, fourth and fifth faults lies in ``rpb_ingress``,
``rpb_segment_writer`` and ``rpb_link_manager`` and has to serve both the
line-rate rule and the ready rule. About twenty variants of the staging hold
were tried in scratch runs; the one kept passes every run but the two checks
of the fifth fault. In the partition's sign-off bench ``replay_order`` still
drops ready for ports 4 to 6 of group 3 inside their second TLP at cycle 671,
and ``pool_limits`` for a port that starts alone one or two cycles after
another port's start. Both runs are listed misses in ``tb/misses``. Random
8x2 traffic of 2 to 24 DW with delayed ACKs, run outside the bench, also
showed ready falling inside TLPs while a port's descriptor waits: 46 times on
the RTL of e66e2be and 166 on the repaired RTL, in two groups over 20,000
cycles.

Clock gates in the partition
----------------------------

The partition had no clock gate. It now has 36: 16 on the halves of the read
buffers' slots and 4 on the west read words in ``rpb_replay_reader``, 8 on
the centre stage's pass-through words and 8 on the egress words, 2,304 flops
in all, each gate with ``test_mode`` as its test enable. The bench's twelve
runs gave logs identical line for line to those of the ungated RTL. The
staging slots, the writer's collection words and the ingress skid and S1
words are in the files of the unfinished repair above and are not gated yet.

The gates clock their registers about 180 ps after the tree's root and the
gates themselves earlier, so the port budgets' reference register moved. In
the flow's final timing the gated partition read -6.8 ps of setup at the slow
corner on ``purge_descriptor[26]`` and -6.7 ps of hold at the fast corner on
``replay_port[1]`` (``partition-gates-1``).

The south input budget
----------------------

The registers that take the partition's south inputs are clocked from
wire-heavy branches, about 40 ps before the mean at the slow corner and
16 ps after it at the fast one, and with 800 ps outside their setup and hold
fight over the same three hold buffers. The top's side of these paths,
read in a one-corner session of the top's final database of b626d08 (the
partition's view at each corner), had plenty in hand (``top-south-slack-1``):

.. code-block:: text

   setup, slow: purge_descriptor into u_partition3 +124.2 ps, replay_port +162.5 ps
   hold, fast:  purge_valid into u_partition0 +46.8 ps, purge_port +50.5 ps

The south inputs therefore keep 240 ps inside the partition (760 ps outside)
and arrive no earlier than 20 ps after the mean. The gated partition then
read +11.2 ps of setup and +7.0 ps of hold in the flow
(``partition-south-budget-1``).

The bump array and the top grid
-------------------------------

Each rail had its own 50 um grid of bumps, with both rails' columns over the
partitions' centre line where sign-off draws their current. The bumps now
form one array of 6 x 14 at 50 um, centred on the die, which VDD and VSS
share in a checkerboard. On the top of b626d08 (partitions at 92.10 mW), the
same grid read:

.. list-table::
   :header-rows: 1

   * - run
     - bumps and M8, M9 straps
     - VDD
     - VSS
   * - ``signoff-top-5``
     - each rail its own 50 um grid, 1.7 and 2.0 um straps
     - 1.00%
     - 1.00%
   * - ``top-ir-array-3``
     - one shared array, 1.7 and 2.0 um straps
     - 2.17%
     - 2.34%
   * - ``top-ir-array-4``
     - one shared array, 0.44 um straps at 0.08 um spacing
     - 1.97%
     - 2.01%

The worst point is where partition 3's pins cross the centre line, 25 um from
the array's columns on both sides, and the current crosses up to 17 um of M8
to the pads. M8 and M9 in straps under 0.5 um need only the minimum spacing,
so they cover 85% of each layer against 63% and 67%. A further try with each
pad's feed points every 2 um along its straps in place of three
(``top-ir-array-5``) was stopped unfinished to free the cores for the whole
run; the three points stay.

The top's constraints
---------------------

The top's SRAM derate of 10% named the descriptor macros alone, so flat timing,
which links the partitions under the top with the top's constraints, timed
the bank macros at 5%. Both are now named.

The whole run
-------------

The repaired RTL was laid out from a clean clone with ``make -j 2
gds-partition views-partition gds-top views-top bumps-top THREADS=8``
(``make-signoff-6``). Three stops came first:

* Global route read the partition at -54 ps and the top at -51 ps, below the
  40 ps at which the flow stops. The partition's global route reads 35 to
  60 ps worse than its extracted routes, so both levels now stop at 60 ps.
* The top's ECO stage put 149 hold buffers into the west port strip and its
  router left 8,161 violations there. Without the hold buffers (the stage
  now repairs only hold missed by more than 20 ps) it still left 7,941, on
  M3, M5 and M7 between y = 120 and 180 um beside partition 0, where 765
  rerouted nets meet the port buffers. The top's final stage then ran with
  ``EXTRACT_WITH_FAULTS=1``, so its parasitics include those faults.

A whole sign-off of both levels did not fit in the time left, so sign-off ran
groups only:

.. code-block:: text

   rpb_partition
   PASS  crossings    15 of 15 items passed
   FAIL  bench        14 of 16 items passed (replay_order, pool_limits)
   FAIL  electrical   21 of 25 items passed
         slew/func/SS: 4 pins over; worst clkbuf_leaf_73_clk/A 0.3371 ns (at most 0.32)
   OPEN  slack        69 of 72 items passed
         setup/func/SS: -0.028717 ns, u_ingress.s1_data[257] to u_ingress.s1_data[430];
         501 of 18485 endpoints miss, by 4.741 ns in all
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed (0.56%)
   rpb_top (slack, electrical)
   OPEN  slack        60 of 78 items passed
         setup/func/SS: -0.02037 ns, ingress3_data[2] to u_partition3/ingress_data[2]
         hold/func/SS: -0.04185 ns, ingress2_data[72] to u_partition2/ingress_data[72]
         min_period/func/SS: -0.031151 ns, u_partition0/clk
   OPEN  electrical   12 of 25 items passed
         slew/func/SS: 5 pins over; worst _18151_/A3 0.4881 ns (at most 0.32)

The partition's clocks group was stopped unfinished when memory ran short
beside CI. Flat timing ran in func mode only:

.. code-block:: text

   FAIL func     slow  setup WNS   -0.074 ns TNS   -45.426 ns, hold WNS   -0.003 ns TNS    -0.007 ns
   FAIL func     fast  setup WNS    0.174 ns TNS     0.000 ns, hold WNS   -0.015 ns TNS    -0.264 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``make-signoff-4``
     - ``make-signoff-6``
   * - partition setup, hold at sign-off
     - -2.0 ps, +7.7 ps
     - -28.7 ps, passes
   * - top setup, hold at sign-off
     - -15.8 ps, -13.7 ps
     - -20.4 ps, -41.9 ps
   * - flat timing setup, hold (func)
     - -27.8 ps, -4.7 ps
     - -74.5 ps, -15.2 ps
   * - partition power, IR drop
     - 92.10 mW, 0.50%
     - 91.36 mW, 0.56%
   * - partition cells after synthesis
     - 71,690
     - 69,386
   * - top router violations
     - none
     - 7,941

Not run on this layout: the whole sign-off of either level, the top's IR
drop, power, clocks, routing, DRC and LVS, the project's other checks, flat
timing outside func mode, and the netlist simulations.
