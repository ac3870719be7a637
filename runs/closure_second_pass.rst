Closure on the RTL of commit e66e2be
====================================

The RTL frozen again at commit e66e2be (record "RTL frozen again at commit
e66e2be") moves every layout. This record holds the layout work on it: the
partition's hold on its south ports, one try at the top's clock target, and
the clean rebuild and sign-off of both levels.

Figures named "one-corner" come from a timing session of the final database
with one corner's Liberty and extracted wires and the functional mode's
constraints, as sign-off times each corner. They are not sign-off figures;
sign-off's own follow in the last section.

The judging session and its reference register
-----------------------------------------------

The port budgets count from the register nearest the mean clock arrival,
chosen when the constraints are read (record "Port budgets' reference
register"). The one-corner session that judged the layouts below read the
constraints before the extracted wires, so its reference register came from
unannotated wires: 142.2 ps at the fast corner and 282.1 ps at the slow one,
where the wires put the mean's register at 149.6 ps and 285.1 ps. It read
every hold path from a south or ingress port 7.4 ps worse than it is and
every such setup path 3.0 ps better. This was found on the clean rebuild's
partition, where sign-off's own extraction in the same session with the
constraints read again after the wires gave sign-off's setup slack to
0.1 ps (-1.86 ps against -1.97 ps). The figures in the table below are as
that session read them; the two layouts still on disk were timed again:

.. list-table::
   :header-rows: 1

   * - layout
     - read before the wires, setup / hold
     - read after the wires, setup / hold
   * - ``partition-left-hold-1``
     - +4.52 ps / -4.42 ps
     - +0.05 ps / +1.61 ps
   * - ``partition-left-hold-5``
     - +4.89 ps / +2.18 ps
     - +0.33 ps / +7.96 ps (sign-off: -1.97 ps / +7.65 ps)

The south hold
--------------

With the committed flow of release 1.0, the partition on the new RTL read
-4.8 ps of setup at SS into ``u_ingress.ingress_ready[0]`` and -5.4 ps of hold
at FF into ``purge_descriptor_q[24]`` (``partition-next-1``, built with 4
threads, read before the wires; about -7.8 ps and +2.0 ps read after them).

The south port registers sit on a branch of the partition's tree whose clock
comes about 40 ps before the mean arrival at SS and 16 ps after it at FF,
since its delay is more wire and less cell than the mean branch's. Their
inputs have 800 ps of the 1,000 ps period outside, so the same short paths
from ``replay_port``, ``replay_valid`` and ``purge_descriptor`` keep little
setup at SS and little hold at FF. Last pass, sign-off read hold from
``replay_port[0]`` into ``replay_request[0]`` 4.7 ps short on a layout whose
flow had read it as met (``ingress-hold-1``). The flow's repair had passed
over those ends, since a buffer at the register would cost the AND gate's
other input its setup.

Two changes:

* The flow keeps 10 ps more hold in hand on the south inputs (its own
  constraints mode only).
* After the hold repair, the ECO stage takes each path still under
  ECO_LEFT_HOLD_MARGIN ps of hold and puts a buffer at the load pin along it
  with the most setup slack, if that is at least ECO_LEFT_HOLD_SETUP ps. The
  buffer stays only while its output keeps ECO_LEFT_HOLD_KEEP ps of setup;
  where an LVT buffer is too slow at SS, the SLVT one, about half as slow,
  is tried, and otherwise the buffer is taken out and the pin not tried
  again. Each attempt is written to the stage's log.

The settings were chosen on the session that read the constraints before the
wires, so the hold figures below are 7.4 ps worse than the layouts' own, and
the setup figures 3.0 ps better:

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - kept / taken out
     - setup at SS, read before the wires
     - hold at FF, read before the wires
   * - ``partition-next-1``
     - release 1.0 flow
     - --
     - -4.80 ps, ``ingress_ready[0]``
     - -5.37 ps, ``purge_descriptor_q[24]``
   * - ``partition-left-hold-1``
     - first form: buffer at the pin with at least 25 ps of setup, no
       check afterwards, margin 12 ps
     - 178 / --
     - +4.52 ps, ``purge_descriptor_q[8]``
     - -4.42 ps, ``replay_request[2]``
   * - ``partition-left-hold-2``
     - kept while 5 ps of setup stay, SLVT tried, margin 2 ps
     - 21 / 9
     - +3.74 ps
     - -3.99 ps, ``replay_request[4]``
   * - ``partition-left-hold-3``
     - as 2, margin 6 ps
     - 21 / 59
     - +4.89 ps
     - -3.99 ps, ``replay_request[4]``
   * - ``partition-left-hold-4``
     - as 3, kept while 2 ps stay
     - 24 / 57
     - +4.89 ps
     - -2.31 ps, ``replay_request[4]`` from ``replay_port[1]``
   * - ``partition-left-hold-5``
     - as 4, kept while 1 ps stays (committed; the clean rebuild)
     - 26 / 52
     - +4.89 ps
     - +2.18 ps

In ``partition-left-hold-4`` the stage read the setup at the pin that the
last path needed, ``_087369_/B``, as 20.0 ps, and 1.4 ps with the SLVT buffer,
where the final extraction reads 25.8 ps without it. On the pins where a
buffer stayed, the final extraction read 3 to 5 ps more setup than the stage
had.

Read correctly, the release 1.0 flow's partition on the new RTL kept about
+2 ps of hold and missed setup, and the clean rebuild keeps +7.7 ps of hold at
sign-off while its three hold buffers on each ``purge_descriptor`` path,
placed for the 10 ps margin, leave those paths 2.0 ps short of setup with
21 ps of hold at FF. The ECO stage's step that takes hold buffers out of
paths with little setup could not take them, since it reads their hold
against the same 10 ps margin. The next step is the flow without that margin
and with the left-hold step, judged in a session that reads the constraints
after the wires. That layout (``partition-no-south-margin-1``, the same at 4
and at 8 threads) kept +5.9 ps of hold at FF with six left-hold buffers, and
44 hold buffers came out of paths with little setup, but its ingress ready
path read -10.5 ps of setup in the flow's extraction, where the clean
rebuild's read +0.3 ps:

::

   u_ingress.ingress_ready[0]  SS setup  ingress_data[257], 17 cells, 442 ps   -10.54 ps
   purge_valid_q               FF hold                                          +5.90 ps

That path does not take the south inputs, so the margin only moved where the
layout's port paths fall. The partition's setup at sign-off stays open with
its best figure, -2.0 ps, from the clean rebuild.

The top's partition latency
---------------------------

The top aligns each partition's mean register arrival with its own, from
the partition's tree latency of 286 ps at SS. Last pass's setup miss into the
partitions' ingress pins suggested aligning to an earlier target, so that the
top's launching registers sit earlier against the partition's capture. With
246 ps (``top-next-1``, on ``partition-left-hold-1``) the route stage stopped
at its bound: the global routes read -47.4 ps from ``ingress2_data[322]``
into partition 2's pins, against -40 ps allowed, before the ECO stage could
pad the partition clock pins. The top keeps 286 ps.

Clean rebuild and sign-off
--------------------------

A clean clone of commit af32d4c ran

.. code-block:: sh

   make -j 2 signoff THREADS=8 SIGNOFF_JOBS=11

(``make-signoff-4``, 21:14 to 23:12 on one machine, nothing else large
beside it). It built the partition as ``partition-left-hold-5`` and the top
as ``top-final-20``. The top's configuration must state the partition's own
power, which only the partition's run measures. The run's power report put
it at 92.10 mW (the cells' 66.50 mW in the workload and eight banks at
3.2 mW more than their Liberty views), so commit 7f78843 states that figure,
and the checkout was brought to it while the partition's run went on; it
changes no build input. The partition's run then measured 92.0986 mW.

::

   SIGNOFF FAIL rpb_partition (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rpb_top (not signed off): 26 passed; failed: electrical, levels, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

``rpb_partition`` (``signoff-partition-7``)::

   FAIL  slack        69 of 72 items passed, 2032 s
           fail setup/func/SS: -0.001967 ns (at least 0), purge_descriptor[12] to purge_descriptor_q[12]$_DFF_P_/D; 8 of 18419 endpoints miss, by 0.01014 ns in all
   FAIL  record       19 of 21 items passed, 0 s
           fail synth_cells: 71690, recorded as 69822 (within 1.4e+03)
           fail wire_length_um: 1.2772e+06, recorded as 1.235e+06 (within 2.47e+04)
   figures: ... power_mw=92.099 ... setup_slack_ns=-0.001967 hold_slack_ns=0.007652

``rpb_top`` (``signoff-top-5``)::

   FAIL  electrical   21 of 25 items passed, 386 s
           fail slew/func/SS: 2 pins over; worst descriptor_data[68]$_DFF_P_/D 0.3313 ns (at most 0.32), descriptor_data[64]$_DFF_P_/D 0.3299 ns (at most 0.32)
   OPEN  slack        63 of 78 items passed, 386 s
           fail setup/func/SS: -0.01579 ns (at least 0), ingress2_data[257] to u_partition2/ingress_data[257]; 84 of 8957 endpoints miss, by 0.398 ns in all
           fail hold/func/FF: -0.013748 ns (at least 0), ingress1_data[322] to u_partition1/ingress_data[322]; 63 of 8993 endpoints miss, by 0.1867 ns in all
   FAIL  levels       0 of 1 items passed, 0 s
           fail rpb_partition: build/signoff/rpb_partition/report.json says FAIL
   FAIL  record       17 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
           fail cell_area_um2: 3652.3, recorded as 3500.7 (within 70)
           fail wire_length_um: 4.7458e+05, recorded as 4.616e+05 (within 9.23e+03)

The project's checks and netlist simulations (``checks-10``)::

   FAIL func     slow  setup WNS   -0.028 ns TNS    -0.473 ns, hold WNS    0.003 ns TNS     0.000 ns (propagated clocks): setup
   FAIL func     fast  setup WNS    0.199 ns TNS     0.000 ns, hold WNS   -0.005 ns TNS    -0.005 ns (propagated clocks): hold
   FAIL shift    fast  setup WNS    0.820 ns TNS     0.000 ns, hold WNS   -0.005 ns TNS    -0.006 ns (propagated clocks): hold
   PASS hierarchy     slow  clk skew   83.5 ps over  36962 sinks, latency  572.6 to  656.1 ps, limit 100.0 ps
   PASS hierarchy     fast  clk skew   66.3 ps over  36962 sinks, latency  338.6 to  404.9 ps, limit 100.0 ps
   PASS build/rpb_partition/final.v: SLVT 18.4% of 90821 cells (limit 28%; LVT 74129, SLVT 16692, RVT 0)
   PASS build/rpb_top/final.v: SLVT 8.3% of 31708 cells (limit 28%; LVT 29056, SLVT 2620, RVT 32)
   PASS rpb_partition: signoff/rpb_top.toml states 92.10 mW, its own run measured 92.10 mW
   PASS levels together: 1.884% at 1.25 times the workload (limit 3.0%)
   SCAN SHIFT PASS: 16 chains, 539 to 540 cycles deep, 1111 shifted
   SCAN SHIFT PASS: 64 chains, 584 to 587 cycles deep, 1253 shifted
   MBIST PASS: all 48 macros passed
   XCHECK PASS

The flat setup miss runs from ``ingress3_data[458]`` into partition 3's
ingress ready registers (-27.8 ps) and the flat hold miss from
``ingress1_data[322]`` into partition 1's ``u_ingress.skid_data[322]``
(-4.7 ps at FF); in shift mode partition 2's ring-to-core request
synchronizer misses hold by 1.6 ps. Against release 1.0 (``signoff-top-4``,
``checks-9``) the top's setup miss fell from 23.7 ps to 15.8 ps and the flat
one from 37 ps to 27.8 ps, but hold into partition 1 and the two slews are
new. The top's hold buffers grew from 5,733 to 7,360.

The partition's tree latency at the clock pin, from its slow view, is now
240 to 303 ps, and the top aligned the partitions' mean register arrival with
its own at the slow corner: the ECO stage read the pins at 332 to 352 ps
against a target of 349 ps and put one BUFx12f before partition 1's pin,
which brought it from 337.4 to 353.6 ps. At the fast corner the partitions'
registers then come
about 30 ps after the top's mean: the top's tree is mostly wire, whose delay
changes little between the corners, and the partitions' trees are cells.
That is the cause of the new hold miss into partition 1, whose pin is the
latest, and the hold repair could not buffer those paths, which have little
setup at the slow corner (its warnings that it could not repair all hold
checks within the margin).

The record checks failed on figures recorded from the release 1.0 layouts;
they were recorded again from these layouts with ``--record --only
size,routing`` (``partition-record-2``) and ``--record --only
placement,routing,power`` (``top-record-2``).

The ECO's left-hold step was also tried at the top, on a copy of
``top-final-20`` (``top-left-hold-1``): of 30 buffers it tried on the paths
into the partitions' ingress pins, 22 left too little setup and were taken
out again, and the eight it kept sit in the west port strip, where the ECO
stage's detailed route then left 38 violations and extraction stopped on 40
shorts. The committed flow keeps the step in the partition only.

``make handoff`` and ``make check-handoff`` then ran on the same checkout
(``handoff-3``): every view of both levels is present, and the LEF, netlist,
GDS labels and each corner's Liberty agree. The partition's views were
written again from the same database and came out identical.

The commits after af32d4c change comments in the constraints and flow
scripts, documents and records. A clean clone of commit 59b8a2c rebuilt both
levels to GDS with ``THREADS=8`` (``verify-1``): the final netlists and DEFs
of both levels are identical to those of ``make-signoff-4``, and the GDS
files differ only in the date stamps of their library and structure headers.
