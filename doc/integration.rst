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
its figures, and every figure below names the run that measured it. The final
layouts are ``partition-final-14`` and ``top-final-17``, and a figure taken
from an earlier layout says so.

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

The pin counts are those of the routed top (``top-final-17``). The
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

The pin counts are those of the routed partition (``partition-final-14``).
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
     - 618 ps
     - 462 ps
     - 373 ps
     - ``signoff-top-5``
   * - ``rpb_top``, ``ring_clk``
     - 449 ps
     - 347 ps
     - 288 ps
     - ``signoff-top-5``
   * - ``rpb_top``, ``tck``
     - 373 ps
     - 280 ps
     - 227 ps
     - ``signoff-top-5``
   * - ``rpb_partition``, ``clk``
     - 266 ps
     - 197 ps
     - 158 ps
     - ``signoff-partition-7``
   * - ``rpb_partition``, ``ring_clk``
     - 121 ps
     - 88 ps
     - 69 ps
     - ``signoff-partition-7``

The figures come from sign-off's clock check in the whole runs of the clean
rebuild on the RTL of commit e66e2be (``make-signoff-4``): the top's on
``top-final-20`` and the partition's on ``partition-left-hold-5``.

.. list-table:: Insertion delay from the clock pin to the registers, earliest to latest
   :header-rows: 1

   * - level and clock
     - slow (SS, 0.63 V, 100 C)
     - typical (TT, 0.70 V, 25 C)
     - fast (FF, 0.77 V, 0 C)
   * - ``rpb_top``, ``clk``
     - 557 to 657 ps
     - 410 to 497 ps
     - 327 to 405 ps
   * - ``rpb_top``, ``ring_clk``
     - 393 to 475 ps
     - 300 to 370 ps
     - 247 to 310 ps
   * - ``rpb_top``, ``tck``
     - 336 to 360 ps
     - 253 to 272 ps
     - 205 to 221 ps
   * - ``rpb_partition``, ``clk``
     - 240 to 303 ps
     - 177 to 228 ps
     - 141 to 186 ps
   * - ``rpb_partition``, ``ring_clk``
     - 90 to 97 ps
     - 68 to 73 ps
     - 55 to 59 ps

The figures are the rising-edge clock tree arcs of the Liberty views at a
sharp input edge, those of ``rpb_top`` from ``top-final-20`` and those of
``rpb_partition`` from ``partition-left-hold-5``. The latest ``tck`` figure is the
falling-edge TDO flop. The SRAM macros have typical timing views only, so all
of these are estimates.

Skew must stay within 80 ps inside a partition and 100 ps through the
hierarchy. The project's skew check reads, on the final netlists of
``partition-left-hold-5`` and ``top-final-20`` (``checks-10``):

.. list-table::
   :header-rows: 1

   * - ``clk`` sinks
     - slow
     - fast
   * - each partition
     - 56.1 ps
     - 41.0 ps
   * - the top's own registers
     - 31.2 ps
     - 26.6 ps
   * - all, through the hierarchy
     - 83.5 ps
     - 66.3 ps

Each SRAM clock pin of the top has a buffer of its own, which keeps the top's
own registers within 40 ps. The tree stage and the ECO stage may delay each
partition's clock pin with buffers until the partition's mean register
arrival meets the top's at the slow corner, but they never make a pin
earlier. In ``top-final-20`` the ECO stage read the pins of partitions 0 to 3
at 351.9, 337.4, 332.1 and 347.0 ps against a target of 348.9 ps on the
extracted wires and put one BUFx12f before partition 1's pin (353.6 ps).
Skew through the hierarchy passes at both corners, but at the fast corner
the partitions' registers come about 30 ps after the top's mean, since the
top's tree is mostly wire and the partitions' are cells; hold into
partition 1's ingress pins misses there (open item below).

A partition is signed off with ``clk`` and ``ring_clk`` at its pins at the
same time. In shift mode the two run in phase, and the partition's
ring-to-core configuration crossing then keeps only a few ps of hold at the
fast corner, so a tree that hands a partition ``ring_clk`` before ``clk``
must make up the difference. The top's ``ring_clk`` tree is shallower than
its ``clk`` tree and reached partition 3's pin 22 ps early at the fast corner
(flat shift hold -16.9 ps, ``checks-6``). The ECO stage therefore delays each
partition's ``ring_clk`` pin until it arrives no earlier than the ``clk`` pin
at the fast corner. In ``top-final-19`` partitions 2 and 3 each have one BUFx4
before their ``ring_clk`` pin, and partitions 0 and 1 already took it after
``clk``.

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

The chip must assert ``trst_n`` at power-on before it relies on the block.
Until the TAP is reset, its flops can hold a memory test request that takes
the SRAMs from traffic. Five ``tck`` cycles with ``tms`` high reach
Test-Logic-Reset too, but keep such a request until the core has taken it,
so the core then runs one memory test (Hassan-RPB interface, "Clocks and
resets"). The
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
port's data link is down, and it discards the TLPs of the port's retry buffer
that started up to its last high edge. A TLP that the transaction layer
starts after that edge must carry sequence number 0, is kept, and leaves in
the replay when ``link_up`` rises. Every
``retrain_request`` pulse must send the port's LTSSM to Recovery, and the
block does not replay that port again until the next rise of ``link_up``.
The receive link layers offer one ACK or NAK DLLP per group and cycle and must
honour ``dllp<n>_ready``.

Line rate also depends on the link partner's ACK latency. The pool holds
about 440 cycles of outstanding data in 1x16 and about 370 in 8x2 (Hassan-RPB
specification, "Sizes and margins"). Slower ACKs throttle the ingress ready
but lose nothing.

Power
-----

The block takes VDD and VSS from bumps over its whole area. Its supply pins
are the M9 straps of its grid, and it has no supply pin at its edges. The IR
figures below assume one bump array at a 50 um pitch that both rails share,
with 16 um pads, VDD and VSS in a checkerboard: 6 columns by 14 rows centred
on the block, 42 bumps per rail. Sign-off feeds each rail at the M9 straps of
its net under these pads, as listed in ``signoff/rpb_top_bumps.toml``. The
grid does not depend on where the chip's array falls, but the figures hold
for this one.

Grid
~~~~

In the partition, the cells sit on M1 and M2 rails, and M5 and M6 straps at a
5.4 um pitch cross the whole die. The M5 straps also land on the SRAM macros'
M4 supply stripes, and the M6 straps are the partition's supply pins. At the
top, the south region and the port strips have the same rails and M5 straps,
with M6 straps that join them to M7. M9, M8 and M7 carry the current from the
bumps down to these and to each partition's M6 pins. Every via joins two
neighbouring layers, so no stack lands on a wide M6 or M7 shape.

.. list-table:: Top grid straps in ``make-signoff-5``
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per rail
   * - M6, outside the partitions
     - east-west
     - 0.288 um
     - 5.4 um
   * - M7
     - north-south
     - 0.544 um
     - 10.8 um
   * - M8
     - east-west
     - 0.44 um
     - 1.040 um
   * - M9
     - north-south
     - 0.44 um
     - 1.04 um

The M6 and M7 straps come in VDD and VSS pairs and stay within the kit's
640 nm width limit. One M7 pair straddles the partitions' centre line, VDD to
the west, and each partition's M6 pins reach M7 wherever an M7 strap crosses
them. M8 and M9 alternate VDD and VSS straps under 0.5 um wide, which need
only the minimum spacing, so the two layers are 85% metal. The M8 pitch is
the partitions' spacing over 151 straps of each rail, so every partition sees
the same pattern.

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
     - 95.1 mW with its macros and clock gates
     - 0.333% on VDD and 0.341% on VSS
     - 0.6%
     - ``make-signoff-10``
   * - the whole block, one shared 50 um bump array
     - the top's own cells 33.8 mW; the partitions as in the row above
     - 2.337% on VDD and 2.126% on VSS, a miss
     - 1.8%
     - ``make-signoff-10``

The requirement names the heaviest workload as every group writing at line
rate, purging every cycle and replaying from the other bank group. A port
writes or replays but never both, because a replaying port holds its ingress
ready low, so that workload cannot run on one port. We measured both ends of
the range on one layout (``partition-final-11``). The testbench's workload
run writes at line rate and purges every cycle, with few replays, and a
partition draws 91.6 mW in it (``partition-ir-5``). Its replay load
(``+heavy``) NAKs every port after each TLP, so the ports replay about 95% of
the time and write little, and a partition draws 80.7 mW
(``partition-power-heavy-1``). The workload run is the heavier, so sign-off's
power and IR checks take their activity from it (Hassan-RPB specification,
"Power grid and IR drop"). At 1.25 times its power a partition draws 115 mW.
The SRAM power rests on the estimate of 6 mW per 256x128 macro at one access
per cycle, and takes each 256x32 macro at its Liberty's 2.8 mW, above the
estimate of 2 mW. The SRAM views are typical only, so these figures are
estimates.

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
   starts at the first rising edge of ``tck`` at which the TAP is already in
   Run-Test/Idle, one ``tck`` after the edge that enters it.
3. Wait at least 10,000 ``clk`` cycles (10 us), or poll step 4 until done
   is 1.
4. Shift ``1001`` into the instruction register, pass Capture-DR and shift
   out 49 bits. The block passes when bit 0 is 1 and bits 48 to 1 are 0.

The test took 2,700 ``clk`` cycles on the RTL (``bench-4``) and 2,660 on the
final netlists of ``partition-final-14`` and ``top-final-17``
(``mbist-sim-6``). ``make signoff`` runs it after the sign-off runs, and
``make mbist-sim`` runs it alone.

A start given while the macros are tested restarts the test, and done
then reports the new one. We recommend waiting for done before a new start,
because a restart discards the test that was running.

The test drains and then stops traffic, and the block re-initializes
afterwards as after a core reset, so stored TLPs are lost and sequence
numbers restart at 0. The chip should run it only in production test or with
``link_reset`` high on every port. The results stay readable until the next
start or a core reset, and a TAP reset does not clear them.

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

.. list-table:: Scan chains of ``release-7``
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - lockup latches
   * - ``rpb_partition``
     - 16
     - 641 to 642
     - 17: one at the end of every chain, and one where chain 9 passes from
       ``clk`` to ``ring_clk``
   * - ``rpb_top``
     - 64
     - 689 to 691, over the 600 of the target
     - the 68 of the partitions, and two where chains 33 and 36 change
       domain

The lengths are those that the placement stage's stitching reports on
``release-7``. Each lockup latch is transparent while the clock of the flop
before it is low. The shift simulation passes on every chain of both levels
on the final netlists of ``release-7``. The tester drives
``scan_in`` 5 ns before the rising edge. Chain 52 ends on the TAP's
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
   * - constraints of each mode
     - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_capture.sdc``,
       ``<level>_mbist.sdc``
   * - constraints of the layout flow
     - ``<level>.sdc``
   * - scan chain definitions
     - ``<level>_scan_chains.json``

The chip should time the block with the four mode files. Each is written by
the layout tool from that mode's constraints in ``constraints/``, read on the
final database with the slow corner's parasitics. The port budgets count from
the register nearest the mean clock arrival, which the constraints find on
the routed tree, so the written file names that register's pin and stands
alone. ``<level>.sdc`` is the one that the layout flow timed, with
``test_mode`` and ``scan_enable`` left free, and is given for reference.
``make check-handoff`` fails unless every file above is present, and checks
the views against one another: the LEF's pins against the netlist's ports and
the GDS's labels, and each corner's Liberty against the LEF.

``make signoff`` also runs the scan shift, memory test and four-state
simulations on the final netlists. Their logs stay in the build folder
(``build/scan_sim/`` and ``build/netlist_sim/``), and their results are
written into the run records "Scan shift on the final netlists", "Memory
test on the final netlists" and "Four-state check on the final netlists".

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - flat timing
     - the partition passes setup by 11.5 ps and hold by 5.3 ps, and the
       top on the partition's views passes setup by +30.9 ps and hold by
       +7.7 ps; flat timing across the hierarchy -7.0 ps of setup into the
       top's intake registers and partition 0's ``ingress_ready``, since the
       partitions' registers stand up to 45 ps after the top's own at SS
     - ``make-signoff-10``, ``checks-16``
   * - static IR drop of the top
     - 2.337% on VDD and 2.126% on VSS against 1.8%
     - ``make-signoff-10``
   * - flops and scan chains of the partition
     - 10,266 flops, so 16 chains of 641 to 642 flops and top chains of 689
       to 691 against 600
     - ``release-7``
   * - mutants of the partition's bench
     - 25 of 30 and 9 of 20 in control in the whole run; 29 of 30 and 12 of
       20 with the present bench
     - ``make-signoff-10``, ``mutants-12``
   * - clock gating
     - the staging slots, the writer's collection words and the ingress
       words are not gated
     - RTL

Until these are closed the block is not signed off. The layouts of the RTL
of commit e66e2be (``make-signoff-4``) are the last that were signed off
whole before ``release-7``, and ``make handoff`` builds the views of whichever
layouts are in ``build/``. The hand-off of release 1.0
(``partition-final-15`` and ``top-final-19``, ``handoff-2``) holds the RTL
before that commit.

Three cases that release 1.0 left open are fixed in the RTL frozen at commit
e66e2be, and the testbench checks them in its ordinary runs:

.. list-table::
   :header-rows: 1

   * - case
     - outcome now
     - run
   * - ``link_reset`` rising while a port takes a TLP
     - the TLP is taken to its end and the port is flushed after it
     - ``link_down``
   * - a second ``MBIST_START`` during a test
     - the test restarts, and done reports the last start's test
     - ``mbist``
   * - an ACK taken while a group drains for a ``CONFIGURATION`` write
     - its purge is dropped in the sweep, and every ready rises after the
       change
     - ``configuration``

The hand-off of release 1.0 was built from the RTL before these fixes, so
its netlists still show all three; the netlists of ``make-signoff-4`` do
not.
