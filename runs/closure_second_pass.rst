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

To be written from ``make-signoff-4``.
