Timing constraints
==================

Hassan-RPB has three clocks, each from its own pin, and every level is timed
in four modes at the slow and the fast corner. The constraints of a level are
one body (``constraints/rpb_partition.sdc``, ``constraints/rpb_top.sdc``) and
one small file for each mode (``<level>_<mode>.sdc``), which names the mode
and reads the body. Times are in ps and loads in fF, as in the ASAP7
libraries.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - period in scan shift
     - levels
   * - ``clk``
     - ``clk``
     - 1,000 ps
     - 10,000 ps
     - partition and top
   * - ``ring_clk``
     - ``ring_clk``
     - 10,000 ps
     - 10,000 ps
     - partition and top
   * - ``tck``
     - ``tck``
     - 20,000 ps
     - 10,000 ps
     - top

Every clock has 30 ps of setup and 8 ps of hold uncertainty. The clocks are
asynchronous to one another in every mode but scan shift, where all three run
at 10 ns from one tester clock and are timed together. Before clock tree
synthesis the clocks are ideal. A flow sets ``::clock_tree_built`` to 1 after
the tree is built and reads the same mode file again, which then marks every
clock as propagated and moves the port budgets onto the built tree. The files
can be read any number of times.

On-chip variation is 5% on cell and net delays, early and late. The SRAM
macros have a typical view only, so they get 10%.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - clocks
     - file of each level
   * - ``func``
     - 0
     - 0
     - asynchronous
     - ``<level>_func.sdc``
   * - ``shift``
     - 1
     - 1
     - all at 10 ns, timed together
     - ``<level>_shift.sdc``
   * - ``capture``
     - 1
     - 0
     - asynchronous, as in ``func``
     - ``<level>_capture.sdc``
   * - ``mbist``
     - 0
     - 0
     - asynchronous, as in ``func``
     - ``<level>_mbist.sdc``

Both test pins are static, as the interface specification (section Top-level
ports) states, so each mode holds them by case analysis. The memory test is
selected by a register of the TAP, not by a pin, so ``mbist`` has the
functional constraints, and the functional and the BIST paths into the macros
are timed in both modes.

Two more files serve the flow. ``<level>_flow.sdc`` is the functional
mode with ``test_mode`` and ``scan_enable`` left free, so that placement and
clock tree repair see the shift paths too and fix their hold. There both pins
are bounded at 5 ns with no hold check, because they change only while the
clocks are slow or stopped. ``rpb_partition_views.sdc`` is the flow's file
without ``set_driving_cell``. The partition's Liberty views are written from
it, one corner to a session. The test pins stay free there, so the views
keep the scan arcs that the top times in scan shift, and the driving cell is
left out because a view would count its delay into every arc.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers, through the
sign-off tool's ``at_mean_arrival`` procedure. The minimum input and output
delay is 0 on every port, so each clocked port keeps its hold check. Inputs
are driven by ``BUFx2_ASAP7_75t_L`` and every output carries 5 fF, except
the partition's south and scan outputs, which carry 60 fF: partition 2's
south pins reach the top's south region over two partitions, about 320 um
with no row for a repeater, so their drivers are sized for that wire.

The top's budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ingress<n>_*`` (west)
     - ``clk``
     - 450
     - 450 (ready)
   * - ``egress<n>_*`` (east)
     - ``clk``
     -
     - 550
   * - ``dllp<n>_*``
     - ``clk``
     - 500
     - 500 (ready)
   * - ``link_up``, ``link_reset``
     - ``clk``
     - 500
     -
   * - ``retrain_request``
     - ``clk``
     -
     - 400
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5,000
     - 5,000
   * - ``tdi``, ``tms``, ``tdo``
     - ``tck``
     - 8,000
     - 8,000
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - half the period
     - half the period

``link_up`` and ``link_reset`` are synchronous to ``clk`` in the interface
specification (section Top-level ports). They come from the receive link
layers, which also send the DLLPs, so we give them the DLLP budget. The scan
ports carry data only in scan shift, where half the period is 5 ns. In the
at-speed modes the scan inputs are not selected and the scan outputs see
500 ps.

``tdo`` leaves on the falling edge of ``tck`` in functional use, so with the
8 ns budget its path has 2 ns. With ``test_mode`` at 1 it leaves on the rising
edge, which in scan shift also leaves 2 ns at the 10 ns period.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, so the partition's
budgets split each boundary path between the partition, the wire and the logic
at the other end. They are not locked, and the partition's sign-off
configuration holds the SDC to them.

Ingress and egress pass the top with no register. Between the top's west
port and the partition's west edge lie a port buffer and about 10 um of wire,
which we budget at 50 ps, and the same on the east side. The partition's
ingress delays are therefore the top's plus 50 ps. The partition then keeps
470 ps (after uncertainty) from its west pin to the ingress register, and
370 ps from the egress register to its east pin.

The ingress hold checks are the exception to that split. At the top, an
ingress path starts from a port timed against the top's own registers, whose
clock arrives through about 700 ps of the top's tree, and ends at a partition
pin fed from another branch. The 5% derate on the parts of the two branches
that they do not share costs about 45 ps of hold at the partition pin, and a
hold buffer there would sit among the 2,000 port wires of the west strip. So
the flow constrains the partition's ingress inputs with a min delay of
-50 ps, and puts that delay inside the partition next to its ingress
registers. Sign-off keeps the budget of 0.

On the south edge a path runs from a register in the partition, across up to
about 500 um of the top (partition 3 to the shared logic), to a register at
the top, or back. Of the 1,000 ps period we give 600 ps to the wire and
200 ps to each end, which covers a clock-to-output or a setup time and a port
buffer. Seen from the partition, 800 ps lie outside. The south inputs are
the exception. The registers that take them are clocked from wire-heavy
branches, about 40 ps before the mean arrival at the slow corner and 16 ps
after it at the fast one, while the top's side of these paths has over 100 ps
of setup and over 40 ps of hold in hand at the partition pins. So the
partition keeps 240 ps of each south input path, and the top delivers the
input no earlier than 20 ps after the mean. The ring splits its 10 ns as the
core does, 2 ns at each end.

The partition's ``descriptor_*`` output registers drive 60 fF to the top's
south region, so a strip 5.4 um high along the partition's south edge holds
them near their pins. At the top the flow keeps 80 ps of hold in hand at
``dllp*_ready`` and ``retrain_request`` (a minimum output delay of -80 ps),
because flat timing counts their budgets from the mean register of the whole
hierarchy, which lies among the partitions' registers and up to 80 ps after
the top's own at the fast corner. Sign-off keeps the budget of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - derivation
   * - ``ingress_*`` (west)
     - ``clk``
     - 500
     - 500 (ready)
     - top's 450 plus 50 of top wire
   * - ``egress_*`` (east)
     - ``clk``
     -
     - 600
     - top's 550 plus 50 of top wire
   * - ``purge_*``, ``replay_valid``, ``replay_port``, ``port_enable``,
       ``link_reset``, ``mbist_start``
     - ``clk``
     - 760 (at least 20)
     -
     - 600 wire and 160 at the top
   * - ``descriptor_*``, ``tlp_stored``, ``replay_active``,
       ``configuration``, ``initializing``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     -
     - 800
     - 600 wire and 200 at the top
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 8,000
     - 8,000
     - 6 ns wire and 2 ns at the next node
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - half the period
     - half the period
     - as at the top

Exceptions
----------

There is no clock group and no full false path. Each exception is listed here
with its reason, and the same reason stands beside it in the SDC.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay -ignore_clock_latency 1000`` and
       ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - all but ``shift``, and the hold part not in the flow
     - Every crossing is a two-flop synchronizer, or a held value whose
       strobe passes one. The held value must settle before the strobe
       leaves the synchronizer, two cycles later, so one ``clk`` period
       bounds the spread between bits. Hold is the synchronizer's concern.
   * - the same between ``clk`` and ``tck``, both ways (top)
     - all but ``shift``
     - The memory test start crosses to ``clk`` through a synchronizer, and
       its results are held and read through the TAP after the synchronized
       done flag.
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_n`` (one ``clk`` period) and ``ring_rst_n`` (10 ns)
     - all
     - The resets are asynchronous and each meets only its two-flop
       synchronizer, here and in each partition. The bound is one period of
       the clock that samples it. At the top the partitions' reset pins are
       named as well.
   * - the same from ``trst_n``, 10 ns (top)
     - all
     - ``trst_n`` resets the TAP at once and is released while ``tms`` holds
       the TAP in Test-Logic-Reset, so no edge of ``tck`` can catch the
       release. The bound is the shortest ``tck`` period.
   * - the same from ``partition_id``, one ``clk`` period (partition)
     - all
     - The top ties it to a constant for each partition.
   * - the same from ``test_mode`` and ``scan_enable``, 5 ns
     - flow and views
     - Static pins left free so that the flow repairs shift paths and the
       views keep the scan arcs.
   * - ``set_false_path`` from ``test_mode`` to ``tdo`` (top)
     - flow only
     - ``test_mode`` only picks the edge that launches TDO, and ``tdo`` is
       not sampled until the TAP shifts again. Without it the 5 ns bound
       would be measured against the 8 ns JTAG budget and could never be met.
   * - ``set_false_path`` from the falling-edge TDO flop ``u_tap.u_tdo.u_cell``
       to ``tdo`` (top)
     - ``shift`` and ``capture``
     - With ``test_mode`` at 1, ``tdo`` is taken from the rising-edge shift
       registers alone. The gate that ``test_mode`` steers masks the flop, but
       its output still switches, so case analysis leaves the arc in place and
       the timer read -3.2 ns against the 8 ns budget at 10 ns (top-signoff-only-1).
       The project's TDO select check proves the mask on the routed top: it
       evaluates the whole cone of ``tdo`` with ``test_mode`` at 1 for every
       value of its free inputs, with the flop at 0 and at 1, and is seen to
       fail with ``test_mode`` at 0.
   * - ``set_false_path -setup`` to ``scan_out`` (both levels), from
       ``scan_in`` (top), and through the partitions' ``scan_out`` pins (the
       top's flow); ``set_max_delay -ignore_clock_latency`` of 10 ns through
       the partitions' ``scan_out`` pins (the top's sign-off modes)
     - all but ``shift``
     - A scan flop takes its scan input only while ``scan_enable`` is high,
       and the chains enter the top and leave a partition into scan inputs
       alone. The project's scan select check proves both on each placed or
       routed level: every scan flop's select follows ``scan_enable`` through
       buffers, and every load of a ``scan_in`` port or of a partition's chain
       end is a scan input or a ``scan_out`` port. Where a chain leaves a
       partition into a flop of another clock, the path is a crossing, which
       sign-off wants bound rather than dropped (signoff-top-2), so the
       sign-off modes bound those paths at the shift period.
   * - ``set_false_path -hold`` from ``ring_clk`` to ``scan_out``
       (partition)
     - flow only
     - In the flow ``clk`` runs at 1 ns, while a ring chain's lockup latch
       opens on the falling edge of ``ring_clk``, so its hold check to
       ``scan_out`` is set by the two periods and not by the path. The
       partition's shift mode checks that path at 10 ns. The top's flow
       keeps the check, where it costs only hold buffers on ``scan_out``
       (signoff-top-1).
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_enable``
     - every sign-off mode
     - The mode table above.

The asynchronous inputs also get an input delay of 0 on the clock that samples
them, only so that the timer times their bound. In scan shift the clocks are
timed together and the crossing exceptions are left out, so every path between
domains, the chains included, is timed for setup and hold at 10 ns. There the
chains rest on their lockup latches.

