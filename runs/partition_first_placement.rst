First floorplan and placement of the partition
==============================================

Runs ``partition-place-1`` and ``partition-place-2`` (on ``partition-synth-1``) and
``partition-place-3`` (``make place-partition`` on ``partition-synth-2``), all with
``BANK_GROUPS`` = 2. Timing is at the slow corner with the flow constraints: 5% derates on
cells and nets, 10% on the memories, 30 ps of setup uncertainty and ideal clocks, since
the tree comes later.

Floorplan
---------

The core of ``partition-place-3`` is 285.12 x 142.56 um (see the synthesis record for the
derivation). The ten macros stand in one row across the middle. Banks 0 to 3 are in the
west half and banks 4 to 7 in the east, in mirrored pairs whose M4 pins face a shared
channel, and the two link RAMs face each other across the centre channel. The 1,726
registers under ``u_ingress`` are held in the west column and the 578 under ``u_egress``
in the east column by inclusive regions. Ingress pins are on M4 and M6 along the west
edge, egress pins on the east edge and the rest on M5 along the south edge. The grid has
M1 and M2 rails and M5 and M6 straps at a pitch of 5.4 um, and the M5 straps drop onto the
macros' M4 supply pins. The narrowest row pieces, beside the macros at the edge columns,
are 10.5 um long, and each has a tap on both of its wells.

.. image:: ../doc/images/partition_placement.png

``make images`` redraws the pictures from the latest placement. Those in ``doc/images``
are of ``partition-place-6`` (see the record of later placements), on the same floorplan
rules.

Port buffers
------------

The first placement left every port driven or loaded straight from a register, so the
sign-off rule of a buffer at each switching port would fail. From the second run on,
``buffer_ports`` runs ahead of electrical repair (641 input and 676 output buffers in
``partition-place-3``).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cells
     - SLVT
     - utilization
   * - ``partition-place-1``
     - 0.036
     - 0.000
     - -0.017
     - 88,290
     - 9.7%
     - 55%
   * - ``partition-place-2``
     - 0.036
     - 0.000
     - 0.003
     - 88,863
     - 10.4%
     - 55%
   * - ``partition-place-3``
     - 0.039
     - 0.000
     - 0.004
     - 78,834
     - 11.4%
     - 55%

Hold is shown only for completeness: without a clock tree it means little. Global
placement alone reads -0.164 ns, which repair and detailed placement close.

Worst paths
-----------

The worst paths of ``partition-place-3`` at placement, each with 36 to 56 ps of slack:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - gates
     - distance (um)
   * - ``u_replay_reader.state[0]``
     - ``u_egress.egress_data``
     - 10
     - 222
   * - ``ingress_data[8]`` (500 ps budget)
     - ``u_ingress.s1_end``
     - 9
     - 16
   * - ``u_writer.granted[1]``
     - ``u_writer.g_source[3].u_queue.upper``, ``u_ingress.skid_data``, ``u_ingress.s1_data``
     - 25 to 27
     - 94 to 166
   * - ``u_ingress.length[84]``
     - ``u_ingress.beats_left``
     - 24
     - 71
   * - ``u_replay_reader.mode[1]``
     - ``u_replay_reader.last_out``, ``u_replay_reader.request_slot``
     - 22 to 25
     - 84 to 119
   * - ``u_link_manager.owed_runs[48]``
     - ``u_link_manager.owed_runs``
     - 25
     - 8

The first crosses from the centre column to the east edge in the cycle: the replay
reader's state selects the egress source without a register on the way. The third fans
the writer's grant back to every ingress load enable. These meet with the target margin at
placement, but the clock tree and the routed wires will take part of it. They were passed
to the RTL engineers.

Congestion over the macro row
-----------------------------

The review asked whether the wires that cross each half over the macro row fit. The global
route of ``partition-place-3`` has no overflow on any layer
(``tools/logs/partition_congestion.txt``):

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
   * - M2
     - 1,091,778
     - 294,575
     - 27.0%
   * - M3
     - 1,372,875
     - 465,020
     - 33.9%
   * - M4
     - 1,031,539
     - 416,562
     - 40.4%
   * - M5
     - 1,381,716
     - 391,600
     - 28.3%
   * - M6
     - 957,925
     - 418,878
     - 43.7%
   * - all
     - 5,835,833
     - 1,986,635
     - 34.0%

About 20% of the die asks for more than detailed routing can fill, at worst 135% near
(14.8, 140.2) um, the north end of the ingress column.

Counting the nets whose route guides cross a vertical line through the middle of each half
gives the table below (``build/rpb_partition/reports/crossings.csv``). M6 over the macro
row carries about 590 nets against about 1,300 tracks, less the straps. The rest pass
above and below the row on M2, M4 and M6.

.. list-table::
   :header-rows: 1

   * - run
     - cut at x (um)
     - M6 over the macro row
     - M2, M4, M6 beside it
     - all nets
   * - ``partition-place-1``
     - 74.0
     - 544
     - 2,116
     - 2,432
   * - ``partition-place-1``
     - 221.9
     - 623
     - 1,936
     - 2,344
   * - ``partition-place-3``
     - 71.8
     - 589
     - 1,395
     - 1,970
   * - ``partition-place-3``
     - 215.5
     - 584
     - 1,810
     - 2,193

About 2,000 to 2,200 nets cross each half, twice the 1,100 of the plan, because the RTL
carries more logic and state than planned. They still fit, with M6 over the macros at
about 45%. The tightest places are the strip just east of the ingress column, where the
ingress registers fan out round bank 0 to the strips above and below the row, and the
north-west corner. Both stay under the global router's limits, so the floorplan is kept.
If detailed routing struggles there, the ingress column is the first to widen.

.. image:: ../doc/images/partition_congestion.png

Not checked
-----------

No clock tree, detailed route or parasitic extraction was run, so the hold figure, the
final slack and the router's DRC count are still open. The power grid passes
``check_power_grid`` on both supplies; its IR drop has not been analysed. The placed
count of hold buffers on the macro inputs (review finding R19) needs the clock tree and
hold repair and is not known yet.
