Closure to sign-off
===================

This pass takes the misses that the first full pass left open and fixes each
class at its cause: one function fix in the RTL, the partition's port paths
and SRAM streams, and the top's grid and clock (run records "Top power grid
from a current budget" and "The top's clock through the hierarchy"). The
runs are in the table of runs.

Ingress ready inside a TLP
--------------------------

``replay_order`` with eight 8x2 ports in step and TLPs of 14 DW showed port 0
of group 3 holding ready low for three cycles inside TLP 49. The run now
sweeps the length from 9 to 20 DW for 60 cycles each and fails on any cycle
of ready low inside a TLP. On the RTL of commit d7a0c2d the sweep fails at 9,
10, 13, 14, 19 and 20 DW (10 errors), and ``+crowded_length=14`` alone gives
43.

A trace of why each beat was held found three causes. In the reported stall
the port waited for its next block: the link manager hands a port its next
run of blocks only when the port reaches into its last queued block, and
with a four-block prefetch and no delivery while an append write was pending
it handed out one run every three cycles, so the last of eight ports in step
waited about 24 cycles. Most other short stalls came from the writer refusing
to open a block while a descriptor that had moved once waited for the single
descriptor output. The last ones came from staging: with an odd count of x2
beats the padded last word follows the word before it, and two ports in step
lost all eight fresh words of a cycle to the four staged words of the cycle
before, with four slots in reserve.

Two ideas failed first. Swapping the bank groups of ports 4 to 7 in 8x2 left
13 errors in the sweep, because ports that drift four words apart pair up
again, and 16 staging slots changed nothing, which pointed away from
staging as the main cause.

The fix (commit 3064099) gives the link manager an eight-block prefetch and
lets a run go out in the cycle that writes the previous run's append, which
is always another port's. The writer keeps each port's last four blocks and
lets a waiting descriptor count two openings, and new TLP starts are held
while two or more staging slots are in use, which keeps six in reserve.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of d7a0c2d
     - RTL of 3064099
   * - ``replay_order`` with the sweep
     - 10 errors
     - pass
   * - ``+crowded_length=9`` to ``20``, one at a time
     - fail at 9, 10, 13, 14, 19 and 20
     - pass at every length
   * - ``workload``
     - 993.5 in, 997.5 out
     - 993.3 in, 996.8 out, latency 3
   * - the other runs
     - pass
     - pass

A descriptor that waits can still hold a beat at a third block opening. No
run reaches it, and it is not proved that none can, so it stays among the
specification's open items. The change adds 523 cells and 137 flops to the
partition after synthesis (70,345 and 8,619), and the frozen outline gives
52.1% at the floorplan.

Port budgets' reference register
--------------------------------

Sign-off read the partition's south port paths 8 ps worse than the flow
(``partition-only-8``: -2.4 ps from ``replay_port[1]`` into
``replay_request[1]``, where the flow's final report read +5.3 ps). The
flow's stages read the constraints before the parasitics that they time with,
and the port budgets count from the register nearest the mean clock arrival
at the moment they are read. On the extracted wires that register sat 10 ps
before the mean.

::

   read before the SPEF:  reference u_core_reset.reset_n$_DFF_P_/CLK   276.4 ps   worst slack +5.32 ps
   read after the SPEF:   reference u_centre.centre_data[78]$_DFF_P_/CLK   285.1 ps   worst slack -3.39 ps
   sign-off:              reference u_writer.collection[391]$_DFFE_PP_/CLK   285.8 ps   worst slack -2.4 ps

The extraction is not the cause: the router's timer read -3.06 ps with
sign-off's own SPEF and -3.39 ps with the flow's. The tree stage already read
the constraints again on the built tree. The route, ECO and final stages now
read them again once their wires are estimated or extracted, and then the
wires again, since a later read drops the annotation
(``port-reference-1``).

SRAM streams
------------

The merged GDS drew the kit's SRAMs from their abstracts, whose M4 supply
stripes lie 24 nm from each signal pin, and the deck read 130 M4.S.2 markers
in the partition and 608 in the top. The kit has no layout for these macros.
They are now streamed as cells of their own name holding only their outline.
On the partition's final layout lvs then takes them as black boxes and passes,
and drc finds no M4.S.2 marker (``sram-stream-1``).

::

   PASS  lvs          7 of 7 items passed, 410 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
   FAIL  drc          3 of 4 items passed, 1095 s
           fail pending/rule/M4.S.2: nothing fails under the pending row rpb_partition:drc:rule/M4.S.2: remove the row
