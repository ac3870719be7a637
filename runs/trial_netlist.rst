Trial netlist of both levels
============================

Runs ``partition-synth-6``, ``partition-place-7``, ``top-synth-3``,
``top-place-5`` and ``bench-1``, all on commit 813a140 from a clean work tree
(``make place-partition abstract-partition place-top congestion-partition``
with eight threads, and the testbench built by Verilator). They fix the
figures of the trial netlist.

Timing
------

Both levels are placed with ideal clocks, the flow constraints, 5% derates
and 30 ps of setup uncertainty at the slow corner.

.. list-table::
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - hold
     - cells as placed
     - utilization
   * - ``rpb_partition``
     - -15 ps
     - -0.40 ns
     - +4 ps
     - 93,591 and 6,283 taps
     - 56%
   * - ``rpb_top`` (on the partition's abstract)
     - +29 ps
     - 0
     - +23 ps
     - 25,210 and 12,628 taps
     - 87% of the rows, partitions included

The partition misses by 1.5% of the period, inside the 5% the trial netlist
allows. Its synthesis estimate was -911 ps before repair, on the writer's
bank decision and the admission grant, so the margin rests on placement's
repair and will move with the clock tree. Global routing of the partition
leaves one gcell edge over capacity, at the mouth of the channel beside
bank 0.

Size
----

The partition synthesizes to 76,381 cells with 9,374 registers (SLVT
12.4%, 17.3% as placed). That is above the 72,000 cells that the sign-off
size check allows (1.5 times the specification's ceiling of 48,000), and
three times the plan's estimate of 24,000. The 512-bit selects of the
ingress skid, the write staging and the replay reader's slot buffers make
most of it: 11,900 of the cells are inverters and 20,000 are AO/OA selects.
The registers are also above the 8,600 a partition may hold if the top's
64 chains of 600 flops are to take all of them with the top's 3,871. Both
stay open.

Function
--------

Three of the ten testbench runs pass (link_down, malformed, replay_order).
The seven others fail on pass-through beats that leave one or two cycles
late in 8x2 and 4x4, while a taken beat waits in S1 for a write staging slot
or for its start grant, and ring_reset also on the ring's ready after the
reset. The throughput figures of the workload run meet their bounds except
the latency:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - ``ingress_beats_per_kcycle``
     - 993.3
     - at least 990
   * - ``egress_beats_per_kcycle``
     - 997.6
     - at least 990
   * - ``purges_per_kcycle``
     - 993.2
     - at least 990
   * - ``replay_beats_per_kcycle``
     - 2.0
     - recorded
   * - ``pass_through_latency_cycles``
     - 5
     - at most 4
   * - ``mbist_cycles``
     - 2,680
     - at most 10,000

Not run
-------

No clock tree, routing, extraction, scan stitching, power or IR-drop
analysis, DRC or LVS was run, and no whole sign-off.
