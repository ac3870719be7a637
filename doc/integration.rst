Hassan-RPB integration notes
============================

Hassan-RPB is delivered as one hard macro, ``rpb_top``, about 260 x 590 um
in ASAP7, which contains four hardened partitions and 48 SRAM macros. It
abuts the four transaction layers on its west edge, sends its egress to the
PCS across the die from its east edge, and takes everything else on its south
edge. The ports and registers are specified in Hassan-RPB interface, and the
design in the Hassan-RPB specification. These notes say what the chip must
provide and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core clock, at speed in capture and memory test
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - register ring
   * - ``tck``
     - 50 MHz at most
     - 100 MHz
     - JTAG

In functional use the three clocks are asynchronous to one another, and the
block synchronizes every crossing itself. In scan shift the tester must drive
all three at 10 ns in phase, because the chains pass from one domain to
another through lockup latches that rely on it. The block is timed with
30 ps of setup and 8 ps of hold uncertainty on every clock, and its clock
trees are built for at most 100 ps of skew through the hierarchy. The chip's
clock jitter at the pins must fit within that uncertainty.

Every port in the ``clk`` domain, including ``link_up``, ``link_reset`` and
``retrain_request``, must be driven and sampled in ``clk`` by the chip. If
the chip's LTSSM runs on another clock, the chip synchronizes these signals
before the block.

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted asynchronously and are
synchronized inside the block. Each must be held for at least four cycles of
its own clock with the clock running. ``trst_n`` resets the TAP at once and
needs no clock.

The chip must assert ``trst_n`` at power-on, or hold ``tms`` high for five
``tck`` cycles, before it relies on the block. Until the TAP is reset, its
instruction can hold the memory test select and take the SRAMs from traffic.

Any reset order works, and a reset of one domain alone is defined in
Hassan-RPB interface, "Resets of one domain". We suggest this order at
power-on, which avoids a second free-list sweep:

1. Assert all three resets with the clocks running.
2. Release ``trst_n`` and ``ring_rst_n``.
3. Write ``CONFIGURATION`` of each group and ``REPLAY_TIMEOUT`` over the
   ring.
4. Release ``rst_n``. The partitions take the configuration as they leave
   reset, and the ingress ready rises after the 256-cycle sweep.

A ring reset alone returns the ring registers to their reset values but not
the configuration in force. Software must rewrite them before the next core
reset, which would otherwise take ``CONFIGURATION`` 0 (1x16).

Link and DLLP signals
---------------------

``link_up`` is high while the port is in L0. ``link_reset`` is high while the
port's data link is down, and discards its retry buffer. Every
``retrain_request`` pulse must send the port's LTSSM to Recovery, and the
block does not replay that port again until ``link_up`` has fallen and risen.
The receive link layers offer one ACK or NAK DLLP per group and cycle, with
the 500 ps input budget below, and must honour ``dllp<n>_ready``.

Line rate also depends on the link partner's ACK latency. The pool holds
about 440 cycles of outstanding data in 1x16 and about 370 in 8x2 (Hassan-RPB
specification, "Sizes and margins"). Slower ACKs throttle the ingress ready
but lose nothing.

Edges, budgets and layers
-------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pin layers
     - budget outside the block
   * - west
     - ``ingress<n>_*``, each group at the height of its partition
     - M4 and M6
     - 450 ps input delay, the transaction layer abutting
   * - east
     - ``egress<n>_*``, each group at the height of its partition
     - M4 and M6
     - 550 ps output delay, for the route across the die to the PCS
   * - south
     - ``dllp<n>_*``
     - M5
     - 500 ps
   * - south
     - ``retrain_request``
     - M5
     - 400 ps
   * - south
     - ring
     - M5
     - 5 ns each way
   * - south
     - JTAG
     - M5
     - 8 ns
   * - south
     - ``link_up``, ``link_reset``, scan, clocks and resets
     - M5
     - --

The transaction layer of group ``n`` must drive its ingress from registers
placed at the block's west edge, because 450 ps is all that the block leaves
it. On the east side, the chip has 550 ps from the block's edge to the PCS's
capture flops. If the PCS is farther than that, the chip adds its own
pipeline stage, which lies outside the block's four-cycle latency.

The block routes signals on M1 to M7. M8 and M9 carry its power grid and must
not be used by chip signals over it.

Power
-----

The block has no supply pins at its edges. It takes VDD and VSS from bumps
at a 50 um pitch for each rail over its whole area, landing on its M9 grid.
Its static IR-drop budget is 3% per rail from the bumps to the cells at 1.25
times its heaviest workload. The package and bump drops are the chip's.

JTAG
----

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register
(capture value ``0001``), IDCODE 0x10525001, BYPASS and two memory test
instructions (Hassan-RPB interface, "Test access port"). The chip must place
it in its JTAG chain either as a TAP daisy-chained after the chip's own or
behind the chip's TAP selection logic, and describe its instruction register
and bypass in the chip's chain description. ``tdo`` changes on the falling
edge of ``tck`` in functional use and on the rising edge with ``test_mode``
at 1.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1 ns, ``ring_clk`` 10 ns, ``tck`` 20 ns
   * - scan shift
     - 1
     - 1
     - all three at 10 ns, in phase
   * - scan capture
     - 1
     - 0
     - as functional
   * - memory test
     - 0
     - 0
     - as functional, started from the TAP

The block has 64 scan chains (``scan_in[63:0]``, ``scan_out[63:0]``) of at
most 579 flops each by the flop budgets, and at most 600, with lengths within
2% of one another. ``scan_enable`` and ``test_mode`` are static and must be
held low in functional use. With ``test_mode`` high the clock gates pass the
clock, the TAP's asynchronous reset is held off, and TDO moves to the rising
edge. The scan chain definitions come with the hand-off views.

The memory test checks all 48 macros at once with March C- in about 2,600
``clk`` cycles (an estimate), within 10,000. It drains and then stops traffic,
and the block re-initializes afterwards as after a core reset, so stored TLPs
are lost and sequence numbers restart at 0. The chip should run it only in
production test or with ``link_reset`` high on every port.

Hand-off views
--------------

The views of both levels are to be written to ``build/handoff/``, one folder
per level (``rpb_top`` and ``rpb_partition``), by a ``handoff`` target that
comes with the routed layout; the Makefile has no such target yet. The chip needs those of
``rpb_top``. The partition's views are delivered for hierarchical timing and
review.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/<level>/``
   * - layout
     - ``<level>.gds``
   * - abstract
     - ``<level>.lef``
   * - timing, slow corner (SS, 0.63 V, 100 C)
     - ``<level>_slow.lib``
   * - timing, fast corner (FF, 0.77 V)
     - ``<level>_fast.lib``
   * - netlist with scan
     - ``<level>.v``
   * - parasitics per corner
     - ``<level>_slow.spef``, ``<level>_fast.spef``
   * - constraints per mode
     - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_capture.sdc``,
       ``<level>_mbist.sdc``
   * - scan chain definitions
     - ``<level>_scan.def``
   * - scan shift and memory test simulation results on the final netlist
     - ``<level>_scan_shift.log``, ``<level>_mbist.log``

The SRAM macros' timing views are typical only, so every timing figure that
rests on them, and the Liberty views above, are estimates at the slow and fast
corners.

Not yet delivered
-----------------

This first pass does not route the block, build its clock trees or stitch
its scan chains, and no sign-off run has been made. Until those are done,
there is no GDS, SPEF, final netlist, scan chain definition, layout-based
Liberty or simulation result to hand off. The
outline, pin counts, chain lengths and the memory test cycle count above are
estimates, to be replaced by measured figures from the runs
that make them.
