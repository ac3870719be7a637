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

Layouts on the replay fixes
---------------------------

The replay fixes changed the RTL after ``partition-final-10`` and
``top-final-11``, so both levels were built again from it. The first
partition (``partition-final-11``) missed setup by 7.6 ps on a single path,
into the data pin ``wd_in[32]`` of bank 5, where one OR5x2 drove 230 um of
wire at 411 ps of slew. The tree stage had split that wire with two
buffers, and setup repair on global routes took them out, judging the
unbuffered wire on its estimates. The ECO stage did not see the path, since
its own incremental routing changed that wire after its extraction.

Putting the wire limit back after setup repair buffered 261 nets with weak
buffers and left -70.5 ps on global routes (``partition-route-12``). Setup
repair that keeps the buffers it finds (``ROUTE_KEEP_BUFFERS``, the
partition only) ended at -4.8 ps (``partition-final-13``), now on two paths
from ``ingress_data[74]`` into the ingress ready registers. Those registers
take useful skew from buffers that the tree stage places on estimates, and
on the extracted wires they sat 17 ps after the mean clock arrival, 13 ps
inside the 30 ps bound but less than one more buffer's delay. The ECO stage
now gives the buffer on each ready register's clock pin the size and
threshold voltage that bring it nearest to 5 ps inside the bound, which
gained 2 to 7 ps. Two other ideas gained nothing: a new buffer on each clock
pin (none fitted under the bound) and logic rebuilding in the ECO's setup
repair.

::

   eco: u_ingress.ingress_ready[3]$_DFF_P_/CLK from 311.5 to 318.4 ps, mean 294.0 ps, BUFx4_ASAP7_75t_L
   eco: u_ingress.ingress_ready[7]$_DFF_P_/CLK from 311.5 to 318.4 ps, mean 294.0 ps, BUFx4_ASAP7_75t_L

.. list-table::
   :header-rows: 1

   * - run
     - flow setup SS
     - flow hold FF
     - worst path
   * - ``partition-final-11``
     - -7.6 ps
     - not kept
     - SRAM data wire after buffer removal
   * - ``partition-route-12``
     - -70.5 ps on global routes
     - --
     - weak buffers put back on 261 wires
   * - ``partition-final-13``
     - -4.8 ps
     - +3.0 ps
     - ingress port into a ready register
   * - ``partition-final-14``
     - +0.3 ps
     - +3.0 ps
     - --

Sign-off's slack, electrical, clocks and routing groups pass on
``partition-final-14`` (``partition-only-14``, slack 72 of 72 items). The
committed scripts build this layout again exactly. It keeps 0.3 ps of setup
at the flow's slow corner, not the 10 ps that was the aim.

The top at first took a 120 um wire limit for the long net of the west strip
whose slew sign-off read at 0.66 ns. The route stage's repair then ended at
-97.5 ps on global routes (``top-wire-1``, -126.3 ps at 200 um in
``top-wire-2``), against -2.9 ps without it (``top-route-14``), because the
buffers on the long strip and partition wires slowed paths that repair could
not mend. The limit was taken back. In that run the ECO stage padded
partition 3's clock pin from 16 ps short of its target to 10 ps past it,
352 of its inputs then missed hold by up to 22 ps, and the 433 hold buffers
failed to route in the west strip (``top-final-13``, 5,279 router
violations). The ECO stage now never pads a pin past its target by more
than 5 ps. ``top-final-17`` is the top on ``partition-final-14``'s views.

Flat timing on these two (``checks-6``) read skew through the hierarchy at
99.3 ps, within 100 ps, and a hold miss of 16.9 ps at the fast corner in
shift mode, on partition 3's ring-to-core configuration crossing
(``configuration_transfer`` into ``configuration_request``). It is a
functional path, timed in shift mode because every clock runs in phase
there. At the top ``ring_clk`` reaches the partitions' pins about 40 ps
before ``clk``, while the partition alone sees both at its pins at once. With
40 ps more hold on its ring-to-core crossings in the partition's flow, flat
hold passed in every mode (``partition-final-18``, ``checks-7``, on the top's
layout of ``top-final-17``). But the clean build of that commit
(``make-signoff-1``) built the top on the new partition's views, whose clock
tree arcs differ by 2 ps, and its tree came out with the top's own registers
76 ps later at the tree stage and up to 758 ps at global route. The route
stage stopped at -115 ps, so the margin was taken back, and the layouts of
the release are ``partition-final-14`` and ``top-final-17``. The shift hold
miss stays open.

Flat setup misses by 35 ps at the slow corner, and sign-off reads the top's
inputs into partition 3 23.1 ps short (``top-only-17``). On this path the
top's input passes three hold buffers (66 ps) before partition 3's pin.
Partitions 0 and 3 take their clock 20 to 30 ps after the arrival that would
align their registers with the top's mean, so their pins need hold buffers
on the input paths that setup then lacks. The tree stage left them late
without padding, and the ECO stage can delay a pin but not make it earlier.

The top's result follows small changes in the partition's views: the
placement, the tree and the route stage's repair all read them. A top built
again from scratch on equal views gives equal results, but we found no
setting that keeps the top's tree stable against a change of the views.

Power at the heaviest workload
------------------------------

A port writes or replays but never both, so the requirement's heaviest
workload cannot run on one port. The workload run's replay load
(``+heavy``) NAKs every port after each TLP, and on one layout
(``partition-final-11``) it draws 80.7 mW against the workload run's
91.6 mW (``partition-power-heavy-1``, ``partition-ir-5``), so sign-off keeps
the workload run. The partition's drop on that layout is 0.46% on VDD and
0.52% on VSS, within 0.6%.

Hand-off views
--------------

``make handoff`` and ``make check-handoff`` on the layouts of
``make-signoff-2`` (``partition-final-14`` and ``top-final-17``, commit
39151cb) wrote the 14 views of each level into ``build/handoff/`` and checked
them against one another (``handoff-1``). ``make check-handoff-fault``, with
one partition pin renamed in a copy of its LEF, failed as it must.

::

   rpb_partition: LEF against netlist, 1368 signal pins and 1368 ports, the same with the same directions
   rpb_partition: LEF against GDS, 1370 pins and 1370 labels, the same
   rpb_top: LEF against netlist, 4886 signal pins and 4886 ports, the same with the same directions
   rpb_top: LEF against GDS, 4888 pins and 4888 labels, the same
   rpb_top: 4 instances of rpb_partition read 1368 of its pin bits, 1368 with arcs in the fast Liberty or without a load inside
   rpb_top: rpb_partition leaves 3 inputs without a load, so they need no arc: purge_descriptor[0], purge_descriptor[1], test_mode
   hand-off check passed: rpb_partition, rpb_top

Grid vias at the SRAMs' pin edge
--------------------------------

The top's drc found 42 M4.S.2 markers in a column at x 124.7 um, two at each
of 21 places, at the same spot over each partition (``top-only-19``). Each
pair lies between the end of a signal wire on a pin of bank 3's SRAM
(partition x 114.576 to 114.936 um) and the M4 enclosure of a grid via at
x 114.973 um, 37 nm away against the deck's 40 nm. The via joins one of the
partition's M5 straps to the SRAM's M4 supply stripe, which starts 48 nm from
the pin edge, and this strap happens to cross bank 3 61 nm from that edge.
The router's rules accept the gap. The partition's own run samples a fifth of
its windows and drew none there, so the marker is the partition's. The top's
own SRAMs have the same case at one macro (55 vias at 61 nm).

The final stage now removes each M4-M5 grid via inside an SRAM whose
enclosure lies within 50 nm of a signal pin across and 40 nm along it
(``flow/macro_vias.tcl``): 33 in the partition and 14 at the top. Every stripe keeps the straps that cross it further in, at
the grid's 5.4 um pitch. The partition's views came out unchanged, so the
top was not placed again. The top's whole run at the release (below) is the drc run on the
trimmed layouts.

::

   macro_vias: removed 33 M4-M5 grid vias within 50.0 nm of a signal pin in 10 SRAMs
   macro_vias: removed 14 M4-M5 grid vias within 50.0 nm of a signal pin in 8 SRAMs

Chain ends at the top's crossings
---------------------------------

The top's whole run (``signoff-top-3``, stopped at the end of the earlier
pass) had already failed crossings on two chain ends. Chain 49 ends on the
ring's reset synchronizer, which no entry named, and chain 4 ends on
``u_registers.timeout_held``, which the qualified entry for that register took
first, since the first entry that matches a crossing takes it. Both are read
by the tester only while shifting. The entry for chain ends at ``scan_out``
now names every register and stands ahead of the others, and crossings passes
on the same layout (``top-cross-1``).

::

   FAIL  crossings    13 of 17 items passed, 1556 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset_sync.u_sync.data_out (ring_clk) to scan_out[49] (clk)
           fail qualified/u_registers.timeout_held: scan_out[4] takes u_registers.timeout_held with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk

The top's ECO on ring_clk and slow nets
---------------------------------------

Flat timing missed hold by 16.9 ps at the fast corner in shift mode, on
partition 3's ring-to-core configuration crossing (``checks-6``). Each
partition is signed off with ``ring_clk`` and ``clk`` at its pins together,
and in shift mode the two run in phase. At the top ``ring_clk`` reached
partition 3's pin 22 ps before ``clk`` at the fast corner and 10 ps before at
the slow one. The ECO stage now delays each partition's ``ring_clk`` pin to
its ``clk`` pin by their fast-corner arrivals. A first try took the slow
arrivals, gave partition 3 one BUFx12f worth 11 ps at the fast corner and
left -8 ps (``top-eco-1``). With the fast arrivals partitions 2 and 3 get one
BUFx4 each (``top-eco-2``), and flat shift hold passes with +4 ps on the
final layout (``checks-8``). Partitions
0 and 1 already took ``ring_clk`` after ``clk``. Inside a partition the
core-to-ring paths start over 100 ps after the ring's registers, so they do
not feel the delay.

::

   eco: u_partition2/ring_clk from 149.5 to 165.9 ps, target 165.5 ps, buffers: BUFx4_ASAP7_75t_L
   eco: u_partition3/ring_clk from 168.3 to 184.1 ps, target 187.1 ps, buffers: BUFx4_ASAP7_75t_L

Sign-off read 0.40 ns of slew against 0.32 ns at ``load_slew7911/A``. Its net
runs 315 um straight from partition 2's ``scan_out[0]`` on the partition's
south edge to the south region, over partitions 1 and 0, and a partition's
pin has no driver that repair could size. A repeater halfway along was the
first try (``top-eco-1``, with the ring_clk delay's first form). No row lies under that route, so the legalizer put
it 114 um off in the east strip, its input wire grew to 273 um, and new slew
misses up to 0.45 ns appeared in the west strip. It was taken back. The
stage now routes each net from a partition's pin whose slowest load lies
within the slew margin (25%) again at twice the width and spacing, which
halves its wire resistance: seven nets, four scan hops and three descriptor
data bits of partition 2. Without it one miss of 0.398 ns stayed
(``top-only-20`` on ``top-eco-2``). Sign-off's electrical group then passes in every
mode and corner, and setup and hold stay where they were
(``top-only-21`` on ``top-final-19``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-final-17``
     - ``top-final-19``
   * - slew at SS, worst pin
     - 0.398 ns (``load_slew7911/A``), 2 pins over
     - none over 0.32 ns
   * - setup at SS (sign-off)
     - -23.1 ps, 95 endpoints
     - -23.7 ps, 102 endpoints
   * - hold (sign-off)
     - +6.2 ps
     - +5.8 ps
   * - flat shift hold at FF
     - -16.9 ps
     - +4 ps
   * - flat setup at SS
     - -35 ps
     - -37 ps

The partition's ECO result is unchanged by the new steps (the same database),
so the release rebuilds ``partition-final-14`` with the trimmed grid vias.

Hold of the ingress pins inside the partition
---------------------------------------------

The top's last setup miss runs from ``ingress3_data[1]`` into partition 3's
ingress pins (-23.7 ps, ``top-only-21``). Each ingress pin feeds the
partition's ready logic, 17 cells and 414 ps at the slow corner inside the
partition's 500 ps budget, and also data registers a few cells in, whose
short paths ask 133 ps of hold at the pin at the fast corner. Between the
top's 450 ps port budget and the partition's 500 ps the top has 50 ps, and
the 33 ps that hold wanted at the fast corner cost three buffers, 66 ps at
the slow corner, on the net that the ready path shares.

An experiment on a copy of the landing commit (``ingress-hold-1``) timed the
partition's ingress inputs in the flow against data 40 ps earlier than its
minimum budget, so that the partition's own hold repair put its buffers on
the short paths inside. The partition then had 90,749 cells (88,207 before),
+6.8 ps of setup in the flow and its views asked less hold at the pins. At
sign-off the partition met setup with +7.7 ps but missed hold by 4.7 ps at
the fast corner on one south port path (``replay_port[0]`` to
``replay_request[0]``), which its flow read as met. The
top, placed and routed again on those views, met setup at sign-off with
+10.6 ps and hold with +9.8 ps (against -23.7 ps and +5.8 ps), but two new
slew misses appeared in its west strip (0.47 ns on a 41 um connection routed
330 um around congestion, and 0.35 ns at one buffer's output).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-final-19``
     - ``ingress-hold-1``
   * - partition cells as routed
     - 88,207
     - 90,749
   * - top setup at SS, sign-off
     - -23.7 ps
     - +10.6 ps
   * - top hold, sign-off
     - +5.8 ps
     - +9.8 ps
   * - top slew, sign-off
     - none over 0.32 ns
     - 0.47 ns and 0.35 ns
   * - partition setup and hold, sign-off
     - +2.2 ps and +2.4 ps
     - +7.7 ps and -4.7 ps
   * - hold buffers as routed, partition and top
     - 1,024 and 5,733
     - 3,245 and 2,174

The change moves the partition's layout, its power and its views, so it needs
a whole sign-off run of both levels, with the partition's new power stated in
the top's configuration, and the release runs had already begun on the
layouts before it. It is not in release 1.0, and the committed flow does not
carry it. The change as tried is ``runs/ingress_hold_1.diff``. It is the first
step of the next pass, with the two slew misses and the partition's hold
miss.

Clean rebuild and sign-off
--------------------------

A clean checkout of commit 39151cb rebuilt both levels with ``make -j 2
signoff THREADS=8`` (``make-signoff-2``) and gave ``partition-final-14`` and
``top-final-17`` again exactly (the same final slacks, views and placements).
The partition's whole run (``signoff-partition-4``) took 2 h 28 min, most of
it in the single-threaded audit of the exceptions in each mode, and failed
only its record check: ``runs/signoff.csv`` still held the wire length of an
earlier layout. Its figures were then recorded with ``--record --only
routing`` (``partition-record-1``).

::

   PASS  slack        72 of 72 items passed, 3072 s
   PASS  ir           2 of 2 items passed, 3569 s
   PASS  drc          3 of 3 items passed, 4192 s
   PASS  mutants      2 of 2 items passed, 4577 s
   PASS  exceptions   3 of 3 items passed, 8902 s
   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 1.235e+06, recorded as 1.2637e+06 (within 2.53e+04)
   SIGNOFF FAIL rpb_partition (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The top's whole run (``signoff-top-3``) began after it. Groups of it were
judged on their own on the same layout: slack and electrical miss as listed
in ``signoff/pending`` (``top-only-17``), and lvs, routing and clocks pass
(``top-only-19``). Power and IR drop pass on the present grid: 401.7 mW and
1.00% on both rails against 1.8% (``top-power-19``). DRC finds 42 M4
spacing markers in a column at bank 3's west pin edge in each partition,
which the partition's own run does not report; their cause is not found
yet.

::

   PASS  lvs          7 of 7 items passed, 846 s
   PASS  routing      6 of 6 items passed, 972 s
   PASS  clocks       44 of 44 items passed, 2240 s
   FAIL  drc          3 of 4 items passed, 3324 s
           fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (124.77, 600.97) in rpb_top, (124.73, 600.97) in rpb_top, (124.77, 598.66) in rpb_top and 39 more; stock blocks have none
   PASS  power        5 of 5 items passed, 603 s
   PASS  ir           2 of 2 items passed, 957 s
   figures: power_mw=401.67
