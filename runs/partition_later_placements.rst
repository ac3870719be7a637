Placements of the partition as its RTL changed
==============================================

Runs ``partition-place-4``, ``partition-place-5`` and ``partition-place-6``, with
``top-place-3`` and ``top-place-4`` on the abstracts of the last two. The floorplan scripts were the same as in ``partition-place-3``; only the
RTL changed. Both runs came from plain ``make`` targets (``make ci`` for the first). The
writer's staging shrank between the runs of the first record and these, and the register
count fell from 12,165 to 8,670 and then 8,602.

.. list-table::
   :header-rows: 1

   * - run
     - registers
     - cells placed
     - WNS (ns)
     - TNS (ns)
     - SLVT
     - global route
   * - ``partition-place-3``
     - 12,165
     - 78,834
     - 0.039
     - 0.000
     - 11.4%
     - no overflow
   * - ``partition-place-4``
     - 8,670
     - 79,748
     - -0.038
     - -6.505
     - 23.2%
     - not run
   * - ``partition-place-5``
     - 8,602
     - 80,026
     - -0.240
     - -515.383
     - 19.4%
     - 1 gcell edge over
   * - ``partition-place-6``
     - 8,602
     - 79,832
     - -0.233
     - -490.998
     - 20.4%
     - no overflow

``partition-place-4`` stays within the 50 ps that the placement stage may miss by. Its worst
paths start at ingress pins (``ingress_data[194]`` to ``u_ingress.ingress_ready[4]``,
15 gates after the 500 ps input budget) and at ``u_writer.source_port[11]`` (to
``u_writer.group_data``, 31 gates over 157 um).

``partition-place-5`` misses by 240 ps. Its worst path runs from
``u_ingress.first_slice[2]`` to ``u_writer.group_data[252]`` through 38 gates and 8
buffers, 1.20 ns from the clock edge, and the same cone feeds the staging slots, the
write rows, ``bank_write_next`` and the ingress load enables. The second worst,
``ingress_data[256]`` to ``u_ingress.ingress_ready[4]`` (14 gates, -226 ps), makes the
partition's view ask for 686 ps of setup at that pin, so every ingress input at the top
misses by 190 ps in ``top-place-3``. Both are in the RTL: the writer computes its group
select and fans it out in the cycle it is decided, and the ingress ready depends on the
arriving beat's framing DW, so the ingress port is not registered before logic. Neither
can be closed by placement, and the constraints stay as they are. Both went to the RTL
engineers with their end points and depth.

``partition-place-6`` reran the flow with the scripts in their final form (the same
commands, with a file handle closed and comments changed), after the RTL files had been
written again. Synthesis gave the same cell and register counts, and placement lands 7 ps
away,
and the top on its abstract (``top-place-4``) reads -0.165 ns and -56.6 ns, again on the
ingress inputs.

Repair spent the slack on SLVT and buffers in ``partition-place-5``. With 145% of what
detailed routing can fill near (13.7, 130.0) um, north of the ingress column, and one
gcell edge over, its congestion is worse than that of ``partition-place-3``, where no edge
was over. In ``partition-place-6`` no edge is over, but 39% of the die asks for more than
detailed routing can fill (20% in ``partition-place-3``), M6 is 54% used and about 2,500
nets cross each half. Closing the two RTL paths above should bring back the slack and much
of the room.

We also tried a wider ingress column on the netlist of ``partition-place-5`` (weight 2
instead of 1, 23.7 um instead of 13.0), since the hottest band of the congestion map runs
along the column's east edge. The band moved east with bank 0 and stayed as hot (137%
against 145%, 36% of the die above 100% against 32%), and WNS moved by 2 ps. The fan-out of
the ingress registers has to pass bank 0 whichever way the column is drawn, so the plan's
weight of 1 was kept (``flow/floorplan.py --ingress-weight``).

An attempt to gain on ``partition-place-4`` by raising the router's repair effort changed
no figure, since the worst ends are input paths and logic depth rather than sizing.

Not checked
-----------

As in the first record: no clock tree, routing or extraction.
