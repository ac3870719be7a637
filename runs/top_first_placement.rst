First synthesis and placement of the top
========================================

Runs ``top-synth-1`` and ``top-place-1`` (partition abstract of ``partition-place-2``),
then ``top-synth-2`` and ``top-place-2`` (``make place-top`` on the abstract of
``partition-place-3``). The top is synthesized with the partition as a black box. The
abstract is a LEF, and Liberty written one corner a session from the views constraints.
Timing is at the slow corner with ideal clocks.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
     - cell area (um2)
     - descriptor macros (um2)
     - SLVT
   * - ``top-synth-1``
     - 18,224
     - 3,838
     - 2,482
     - 2,809
     - 2.2%
   * - ``top-synth-2``
     - 18,073
     - 3,871
     - 2,473
     - 2,809
     - 2.1%

The count is 13% over the plan's 16,000 and well under the top's ceiling of 32,000. In
``top-synth-1`` the estimate missed the core clock by 57 ps on
``g_group[1].u_engine.held_port[0]`` to ``g_group[1].u_engine.purge_pending[7]``
(13 gates), which placement repair closed. In ``top-synth-2`` the miss is 4 ps.

Floorplan
---------

The partition abstract of ``partition-place-3`` is 287.28 x 144.72 um. The four copies
stand in a column in one orientation, partition 0 at the south, with channels of
10.03 um that have no rows, so they carry wires only. Their corners sit on a 0.192 um
step, so the partitions' M4 to M7 pin tracks line up with the top's. The shared logic, the
TAP and the eight descriptor macros (four mirrored pairs, pins facing) fill a region of
60.5 um at the south end, at 30% utilization. Strips of 4.32 um on the west and east
edges take the port buffers. Each group's ingress pins lie on the west edge beside its
partition and its egress pins on the east edge, on M4 and M6. The rest are on M5 and M7
along the south edge. The grid has M1 and M2 rails and M5 straps in the south region, and
M8 and M9 straps of 1.6 um at a 10.8 um pitch over the whole top. The partitions' M6
supply pins are joined to M9 by via stacks.

.. code-block:: text

   core                  296.136 x 669.600 um
   south region          60.48 um, utilization 0.295
   port strips           4.32 um
   channels              10.032 um, 10.032 um, 10.032 um
   partition 0 at 5.568 61.632 R0
   partition 3 at 5.568 525.888 R0

The first floorplan of ``top-place-2`` stopped on two strip rows next to a channel that
seemed to have no tap. The taps were there: an endcap flipped to FS has its origin at the
top of its row, so the check read it one row too high. The check now takes each tap's box.

.. image:: ../doc/images/top_placement.png

The picture is of ``top-place-4``, drawn by ``make images-top``.

Placement
---------

``buffer_ports`` put about 2,400 input and 2,400 output buffers in the strips and the
south region.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cells
     - SLVT
   * - ``top-place-1``
     - 0.060
     - 0.000
     - 0.024
     - 25,813
     - 7.7%
   * - ``top-place-2``
     - 0.057
     - 0.000
     - 0.023
     - 24,985
     - 0.4%

The worst paths of ``top-place-2`` run inside the ACK engines, from
``g_group[1].u_engine.purge_sequence_pending[87]`` to
``g_group[1].u_engine.held_sequence[0]`` and from ``g_group[2].u_intake.held_port[1]``
to ``g_group[2].u_engine.acknowledged[5]``. The figures rest on the abstract of an unrouted
partition and are estimates.

Not checked
-----------

No clock tree, global or detailed route, or extraction at the top. The flat timing through
the partitions, IR drop and the port budgets against the tree have not been looked at.
