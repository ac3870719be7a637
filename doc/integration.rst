Hassan-RPB integration notes
============================

Hassan-RPB is delivered as one hard macro, ``rpb_top``, with a die of
311.148 x 680.940 um in ASAP7. It contains four copies of the hardened
partition ``rpb_partition`` stacked in a column, partition 0 at the south,
and 48 SRAM macros. The west edge abuts the four transaction layers, the
egress leaves from the east edge for the PCS across the die, and every other
signal is on the south edge. The ports and registers are specified in
Hassan-RPB interface and the design in the Hassan-RPB specification. Here we
collect what the chip must provide around the block and what it gets.

The block is not signed off yet. What is still open is listed at the end with
its figures, and every figure below names the run that measured it.

Pins and budgets
----------------

The budgets are the time outside the block, counted from the mean arrival of
the port's clock at the block's registers. Every input is timed as driven by a
``BUFx2_ASAP7_75t_L`` and every output as loaded with 5 fF, and every port
keeps a hold check with 0 ps outside.

.. list-table:: ``rpb_top`` pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - input delay
     - output delay
   * - west
     - ``ingress<n>_*``, each group at the height of its partition
     - 2,272
     - M4, M6
     - 450 ps
     - 450 ps (``ingress<n>_ready``)
   * - east
     - ``egress<n>_*``, each group at the height of its partition
     - 2,240
     - M4, M6
     - --
     - 550 ps
   * - south
     - ``dllp<n>_*``
     - 72
     - M5, M7
     - 500 ps
     - 500 ps (``dllp<n>_ready``)
   * - south
     - ``link_up``, ``link_reset``
     - 64
     - M5, M7
     - 500 ps
     - --
   * - south
     - ``retrain_request``
     - 32
     - M5, M7
     - --
     - 400 ps
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 67
     - M5, M7
     - 5 ns
     - 5 ns
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - M5, M7
     - 8 ns (``tms``, ``tdi``)
     - 8 ns (``tdo``)
   * - south
     - ``scan_in``, ``scan_out``
     - 128
     - M5, M7
     - 5 ns in shift
     - 4 ns in shift
   * - south
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_enable``,
       ``test_mode``
     - 6
     - M5, M7
     - --
     - --

The pin counts are those of the routed top (``top-final-10``). The
transaction layer of group ``n`` must drive its ingress from registers placed
at the block's west edge, because 450 ps is all that the block leaves it. On
the east side the chip has 550 ps from the block's edge to the capture flops
of the PCS. If the PCS is farther away, the chip adds a pipeline stage of its
own, which lies outside the block's latency of four cycles.

The block routes signals on M1 to M7, and M8 and M9 carry its power grid.
Chip signals must not be routed over the block on M8 or M9.

Partition pins
~~~~~~~~~~~~~~

The partition's views come with the hand-off for hierarchical timing and
review. Every partition port is registered inside the partition, and its
budgets split each path between the partition, the top's wire and the
register at the other end (Timing constraints, "Partition
budgets").

.. list-table:: ``rpb_partition`` pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - input delay
     - output delay
   * - west
     - ``ingress_*``
     - 568
     - M4, M6
     - 500 ps
     - 500 ps
   * - east
     - ``egress_*``
     - 560
     - M4, M6
     - --
     - 600 ps
   * - south
     - commands and results to and from the top, memory test
     - 134
     - M5
     - 800 ps
     - 800 ps
   * - south
     - ring
     - 66
     - M5
     - 8 ns
     - 8 ns
   * - south
     - scan, clocks, resets, ``partition_id``, ``test_mode``,
       ``scan_enable``
     - 40
     - M5
     - half the period for ``scan_in``
     - 40% of the period for ``scan_out``

The supply pins of the partition are its M6 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - use
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core, at speed also in capture and memory test
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - register ring
   * - ``tck``
     - 50 MHz at most
     - 100 MHz
     - TAP

In functional use the three clocks are asynchronous to one another, and the
block synchronizes every crossing itself. In scan shift the tester must drive
all three at 10 ns and in phase, because the chains pass from one domain to
another through lockup latches that rely on it. Every clock is timed with
30 ps of setup and 8 ps of hold uncertainty, which must cover the chip's
jitter at the pins.

Every port in the ``clk`` domain, ``link_up``, ``link_reset`` and
``retrain_request`` included, must be driven and sampled in ``clk``. If the
chip's LTSSM runs on another clock, the chip synchronizes these signals
before the block.

Insertion delay
~~~~~~~~~~~~~~~

The top's tree has its root at the ``clk`` pin in the south region. It
balances the partitions' clock pins against the top's own registers, and
takes each partition's internal insertion delay from the partition's timing
view, so that a partition's mean register arrival meets the top's. The chip's
tree sees the block as one sink whose registers lie between the earliest and
the latest delay below. The port budgets count from the mean arrival at the
port registers, so the chip must clock the registers that drive and take the
block's ports at that mean.

.. list-table:: Mean clock arrival at the port registers, from the clock pin
   :header-rows: 1

   * - level and clock
     - slow
     - typical
     - fast
     - run
   * - ``rpb_top``, ``clk``
     - 583 ps
     - 449 ps
     - 372 ps
     - ``signoff-top-2``
   * - ``rpb_top``, ``ring_clk``
     - 420 ps
     - 321 ps
     - 264 ps
     - ``signoff-top-2``
   * - ``rpb_top``, ``tck``
     - 326 ps
     - 252 ps
     - 210 ps
     - ``signoff-top-2``
   * - ``rpb_partition``, ``clk``
     - 268 ps
     - 200 ps
     - 162 ps
     - ``partition-only-8``
   * - ``rpb_partition``, ``ring_clk``
     - 121 ps
     - 87 ps
     - 68 ps
     - ``partition-only-8``

.. list-table:: Insertion delay from the clock pin to the registers, earliest to latest
   :header-rows: 1

   * - level and clock
     - slow (SS, 0.63 V, 100 C)
     - typical (TT, 0.70 V, 25 C)
     - fast (FF, 0.77 V, 0 C)
   * - ``rpb_top``, ``clk``
     - 506 to 653 ps
     - 393 to 500 ps
     - 323 to 414 ps
   * - ``rpb_top``, ``ring_clk``
     - 359 to 414 ps
     - 270 to 319 ps
     - 219 to 265 ps
   * - ``rpb_top``, ``tck``
     - 288 to 319 ps
     - 218 to 249 ps
     - 177 to 209 ps
   * - ``rpb_partition``, ``clk``
     - 226 to 307 ps
     - 172 to 230 ps
     - 141 to 189 ps
   * - ``rpb_partition``, ``ring_clk``
     - 92 to 98 ps
     - 69 to 73 ps
     - 55 to 59 ps

The figures are the rising-edge clock tree arcs of the Liberty views at a
sharp input edge, those of ``rpb_top`` from ``top-final-10`` and those of
``rpb_partition`` from ``partition-final-8``. The latest ``tck`` figure is the
falling-edge TDO flop. The SRAM macros have typical timing views only, so all
of these are estimates.

Skew must stay within 80 ps inside a partition and 100 ps through the
hierarchy. The project's skew check reads, on the final netlists of
``partition-final-8`` and ``top-final-10`` (``checks-4``):

.. list-table::
   :header-rows: 1

   * - ``clk`` sinks
     - slow
     - fast
   * - each partition
     - 74.2 ps
     - 43.6 ps
   * - the top's own registers
     - 127.2 ps
     - 79.8 ps
   * - all, through the hierarchy
     - 135.7 ps, over the 100 ps limit
     - 84.8 ps

In ``top-final-10`` the balance is made after routing, when each partition's
clock pin is delayed by buffers until the partition's mean register arrival
meets the top's at the slow corner. The top's own registers then spread over
127 ps, so the hierarchy misses its limit at the slow corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - assertion
     - inside the block
   * - ``rst_n``
     - ``clk``
     - asynchronous, at least four cycles with the clock running
     - synchronized at the top and in each partition, and reaches the logic
       two to three cycles after the pin
   * - ``ring_rst_n``
     - ``ring_clk``
     - asynchronous, at least four cycles with the clock running
     - synchronized at the top and in each partition, like ``rst_n``
   * - ``trst_n``
     - ``tck``
     - asynchronous, needs no clock
     - resets the TAP at once, and is blocked while ``test_mode`` is 1

Each domain can be reset alone, and what the other domains see then is
specified in Hassan-RPB interface, "Resets of one domain". Note that the core
leaves its initialization only once it has taken ``CONFIGURATION`` from the
ring. ``ring_clk`` must therefore run and ``ring_rst_n`` must be released
before the ingress ready can rise after a core reset.

The chip must assert ``trst_n`` at power-on, or hold ``tms`` high for five
``tck`` cycles, before it relies on the block. Until the TAP is reset, its
instruction can select the memory test and take the SRAMs from traffic. The
release of ``trst_n`` is not timed against ``tck``, so ``tms`` must be high
at the first rising edge of ``tck`` after the release.

We suggest this order at power-on, which avoids a second free-list sweep:

1. Assert all three resets with the clocks running.
2. Release ``trst_n`` and ``ring_rst_n``.
3. Write ``CONFIGURATION`` of each group and ``REPLAY_TIMEOUT`` over the
   ring.
4. Release ``rst_n``. The partitions take their configuration as they leave
   reset, and the ingress ready rises after the 256-cycle sweep.

A ring reset alone returns the ring registers to their reset values but leaves
the configuration in force. Software must write them again before the next
core reset, which would otherwise take ``CONFIGURATION`` 0 (1x16).

In scan shift and capture the reset synchronizers are scan flops, so the
tester must hold ``rst_n`` and ``ring_rst_n`` steady.

Link and DLLP signals
---------------------

``link_up`` is high while the port is in L0. ``link_reset`` is high while the
port's data link is down, and it discards the port's retry buffer. Every
``retrain_request`` pulse must send the port's LTSSM to Recovery, and the
block does not replay that port again until ``link_up`` has fallen and risen.
The receive link layers offer one ACK or NAK DLLP per group and cycle and must
honour ``dllp<n>_ready``.

Line rate also depends on the link partner's ACK latency. The pool holds
about 440 cycles of outstanding data in 1x16 and about 370 in 8x2 (Hassan-RPB
specification, "Sizes and margins"). Slower ACKs throttle the ingress ready
but lose nothing.

Power
-----

The block takes VDD and VSS from bumps over its whole area. Its supply pins
are the M9 straps of its grid, and it has no supply pin at its edges. Each
rail has a bump every 50 um in both directions, with the VSS bumps shifted by
half a pitch from the VDD bumps, which gives 78 bumps per rail over the
block. Sign-off feeds each rail at these points, under a 16 um pad, as listed
in ``signoff/rpb_top_bumps.toml``. The chip's bump plan over the block must be
at least as dense, or the IR figures below do not hold.

Grid
~~~~

In the partition, the cells sit on M1 and M2 rails, and M5 and M6 straps at a
5.4 um pitch cross the whole die. The M5 straps also land on the SRAM macros'
M4 supply stripes, and the M6 straps are the partition's supply pins. At the
top, the south region has the same rails and M5 straps. M8 and M9 straps carry
the current from the bumps to the south region's M5 straps and down to each
partition's M6 pins.

In ``top-final-10`` the M8 and M9 straps are 1.6 um wide at a 10.8 um pitch.
Each partition has M8 straps of its own in line with those of the south
region, and 210 M8 bridges join the two across the port strips. The M9 straps
drop straight onto the partitions' M6 pins.

IR budget
~~~~~~~~~

The requirement is a static drop of at most 3% per rail, from the bumps to the
cells, at 1.25 times the power of the heaviest workload. The drops of the two
levels add, so the partition keeps 0.75% and the top 2.25%. Sign-off runs at
the workload's own power, where these shares are 0.6% and 1.8%. The drop in
the package and the bumps is the chip's.

.. list-table:: Power at the heaviest workload and static IR drop
   :header-rows: 1

   * - level
     - power
     - drop at that power
     - limit
     - run
   * - one partition
     - 92.0 mW, 54.0 mW of it in its ten SRAM macros
     - 0.56% (3.9 mV)
     - 0.6%
     - ``partition-power-3``
   * - the top's own logic
     - 33.2 mW, 22.6 mW of it in the eight descriptor macros
     - --
     - --
     - ``top-ir-1``
   * - the whole block
     - 401 mW, 573 mA at 0.7 V
     - 6.24% on VDD and 3.32% on VSS, over the limit
     - 1.8%
     - ``top-ir-3``

The heaviest workload is the testbench's workload run: every group writing at
line rate, purging every cycle and replaying from the other bank group. At
1.25 times its power a partition draws 115 mW and the whole block 501 mW. The
SRAM power rests on the estimates of 6 mW per 256x128 macro and 2 mW per
256x32 macro at one access per cycle, and the SRAM views are typical only, so
these figures are estimates.

JTAG and the memory test
------------------------

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register,
whose capture value is ``0001``. The chip must place it in its JTAG chain,
either daisy-chained after the chip's own TAP or behind the chip's TAP
selection logic, and describe its instruction register and bypass in the
chip's chain description. ``tdo`` changes on the falling edge of ``tck`` in
functional use and on the rising edge while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``, selected in Test-Logic-Reset
     - ``0001``
     - 32 bits, 0x10525001
   * - ``MBIST_START``
     - ``1000``
     - 1 bit, as BYPASS
   * - ``MBIST_STATUS``
     - ``1001``
     - 49 bits, captured in Capture-DR
   * - ``BYPASS``
     - ``1111`` and every code not listed
     - 1 bit

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - bits
     - meaning
   * - 0
     - done
   * - ``1 + m`` for ``m`` from 0 to 39
     - macro ``m mod 10`` of partition ``m / 10`` failed (banks 0 to 7, then
       link RAMs 0 and 1)
   * - ``1 + m`` for ``m`` from 40 to 47
     - the top's descriptor macro ``m - 40`` failed

The fail bits read 0 until done is 1. Bit 0 leaves on ``tdo`` first.

The memory test runs March C- on all 48 macros at once. It is run through the
TAP as follows:

1. Reset the TAP and check ``IDCODE`` if the chain needs it.
2. Shift ``1000`` into the instruction register and pass Update-IR. The test
   starts at the first rising edge of ``tck`` in Run-Test/Idle.
3. Wait at least 10,000 ``clk`` cycles (10 us), or poll step 4 until done
   is 1.
4. Shift ``1001`` into the instruction register, pass Capture-DR and shift
   out 49 bits. The block passes when bit 0 is 1 and bits 48 to 1 are 0.

The test took 2,700 ``clk`` cycles on the RTL (``bench-3``) and 2,660 on the
final netlists (``checks-4``). It drains and then stops traffic, and the block
re-initializes afterwards as after a core reset, so stored TLPs are lost and
sequence numbers restart at 0. The chip should run it only in production test
or with ``link_reset`` high on every port. The results stay readable until the
next start or a core reset, and a TAP reset does not clear them.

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
     - as functional, ``clk`` at speed
   * - memory test
     - 0
     - 0
     - as functional, started from the TAP

``scan_enable`` and ``test_mode`` are static and must be held low in
functional use. With ``test_mode`` high the clock gates pass the clock, the
TAP's asynchronous reset is held off, and TDO moves to the rising edge.

The block has 64 chains from ``scan_in[i]`` to ``scan_out[i]``. Top chain
``16n + c`` enters chain ``c`` of partition ``n`` straight from its pin, then
runs through a segment of the top's own flops to ``scan_out[16n + c]``. The
flops of each chain are ordered by placement.

.. list-table:: Scan chains on the final netlists (``scan-sim-4``)
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - lockup latches
   * - ``rpb_partition``
     - 16
     - 530 to 531
     - 17: one at the end of every chain, and one where chain 9 passes from
       ``clk`` to ``ring_clk``
   * - ``rpb_top``
     - 64
     - 576 to 578 (575 to 578 shift cycles)
     - the 68 of the partitions, and two where chains 37 and 46 change
       domain

Each lockup latch is transparent while the clock of the flop before it is
low. The shift simulation passes on every chain of both levels. The tester
drives ``scan_in`` 5 ns before the rising edge. Chain 53 ends on the TAP's
falling-edge TDO flop, so ``scan_out`` is timed to be valid 4 ns before the
next rising edge, and the tester should strobe it at the end of each shift
cycle.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, one
folder per level. The chip needs those of ``rpb_top``. Those of
``rpb_partition`` are delivered for hierarchical timing and review.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/<level>/``
   * - layout
     - ``<level>.gds``
   * - abstract
     - ``<level>.lef``
   * - timing at the slow, typical and fast corners
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
   * - netlist with scan
     - ``<level>.v``
   * - parasitics per corner
     - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
   * - constraints of the layout flow
     - ``<level>.sdc``
   * - scan chain definitions
     - ``<level>_scan_chains.json``

The hand-off SDC is the one that the layout flow timed, with ``test_mode``
and ``scan_enable`` left free. The chip should time the block with the mode
files in ``constraints/`` (``<level>_func.sdc``, ``_shift.sdc``,
``_capture.sdc`` and ``_mbist.sdc``). The scan shift and memory test
simulations on the final netlists are run by ``make signoff`` and their logs
stay in the build folder.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - setup at the slow corner into partition 0's ingress pins
     - -12.7 ps on 12 endpoints, -62.5 ps in all
     - ``signoff-top-2``
   * - setup at the slow corner inside the partition, from ``replay_port``
       to the replay request registers
     - -2.4 ps on 6 endpoints
     - ``partition-only-8``
   * - flat timing across the hierarchy
     - setup -19 ps into partition 3's ingress registers, and hold -7.9 ps
       at the fast corner in scan shift on a ring-to-core synchronizer in
       partition 2
     - ``checks-4``
   * - skew through the hierarchy
     - 135.7 ps at the slow corner, against 100 ps
     - ``checks-4``
   * - static IR drop at the top
     - 6.24% on VDD and 3.32% on VSS, against 1.8%
     - ``top-ir-3``
   * - DRC at the top's power grid
     - 6,209 markers of M6 and M7 width, V6 spacing and V7 enclosure at the
       via stacks up to M8 and M9
     - ``signoff-top-2``
   * - DRC at the SRAM pins, where the GDS draws the kit's SRAM abstracts
     - M4 spacing, 130 markers in the partition and 608 at the top
     - ``signoff-partition-2``, ``signoff-top-2``
   * - ingress ready inside a TLP
     - low for three cycles with eight 8x2 ports in step and TLPs of 14 DW
     - ``replay_order`` with ``+crowded_length=14``
   * - the partition's final layout
     - judged only in part, with no whole sign-off run
     - ``partition-only-8``, ``partition-ir-3``

Until these are closed, the GDS, netlists and views in the hand-off come from
the best routed databases (``partition-final-8`` and ``top-final-10``), and
the block is not signed off.
