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

The partition's south hold
--------------------------

With the committed flow of release 1.0, the partition on the new RTL missed
both setup and hold (``partition-next-1``, built with 4 threads, one-corner):
-4.8 ps of setup at SS into ``u_ingress.ingress_ready[0]`` and -5.4 ps of
hold at FF into ``purge_descriptor_q[24]``, with ``replay_request`` and
``mbist_start_q`` next.

The south port registers ``replay_request`` sit on a branch of the
partition's tree whose clock comes 37 ps before the mean arrival at SS and
24 ps after it at FF, since its delay is more wire and less cell than the
mean branch's. Their inputs have 800 ps of the 1,000 ps period outside, so
the same three-cell paths from ``replay_port`` and ``replay_valid`` have
little setup at SS and too little hold at FF:

::

   replay_request[2]  FF hold  reference 142.2 ps  capture 166.0 ps  data 33.4 ps  slack -4.42 ps
   replay_request[2]  SS setup reference 282.1 ps  capture 245.4 ps                slack +16.69 ps
   _087366_/B         SS setup +28.7 ps            FF hold -4.42 ps

The flow's repair passed over these ends (its warning that it could not
repair all hold checks within the margin), since a buffer at the register
would cost the AND gate's other input its setup. The flow also read them
6 ps better than sign-off: with both corners in one session its reference
register for the port budgets sat at 148.2 ps at FF, the one-corner
session's at 142.2 ps.

Two changes, made at those causes:

* The flow keeps 10 ps more hold in hand on the south inputs (its own
  constraints mode only).
* After the hold repair, the ECO stage takes each path still under
  ECO_LEFT_HOLD_MARGIN ps of hold and puts a buffer at the load pin along it
  with the most setup slack, if that is at least ECO_LEFT_HOLD_SETUP ps. The
  buffer stays only while its output keeps ECO_LEFT_HOLD_KEEP ps of setup;
  where an LVT buffer is too slow at SS, the SLVT one, about half as slow,
  is tried, and otherwise the buffer is taken out and the pin not tried
  again. Each attempt is written to the stage's log.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - kept / taken out
     - one-corner setup at SS
     - one-corner hold at FF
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

In ``partition-left-hold-4`` the stage read the setup at the pin that the
last path needed, ``_087369_/B``, as 20.0 ps, and 1.4 ps with the SLVT buffer,
where the final extraction reads 25.8 ps without it. On the pins where a
buffer stayed, the final extraction read 3 to 5 ps more setup than the stage
had. The committed setting keeps a buffer while 1 ps stays
(``partition-left-hold-5``, the partition of the clean rebuild below).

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
