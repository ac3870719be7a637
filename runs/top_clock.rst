The top's clock through the hierarchy
=====================================

In ``top-final-10`` skew through the hierarchy read 135.7 ps at SS against
100 ps, the top's own registers spread over 127 ps, and sign-off read the
inputs into partition 0 12.7 ps short. Three designs of the top's clock
followed the one of that layout, each on the same floorplan and placement,
and each judged after routing and extraction with the project's skew check
and the flow's two-corner reports. The runs are in ``runs.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - clock
     - skew SS / FF
     - top's own spread SS
     - flow setup SS / hold FF
     - hold buffers
   * - ``top-final-10``
     - one tree, partition pins padded at the tree and ECO stages
     - 135.7 / 84.8 ps
     - 127.2 ps
     - -3.1 / +10.2 ps
     - 3,382
   * - ``top-trunk-9``
     - matched trunks in the east strip, top tree on a tap
     - 83.6 / 56.2 ps
     - 38.1 ps
     - -6.2 / -22.2 ps
     - 4,297
   * - ``top-final-11``
     - one tree, a buffer on each SRAM clock pin, pins padded at both stages
     - 120.2 / 72.1 ps
     - 39.8 ps
     - -14.8 / +2.0 ps
     - 6,028
   * - ``top-final-12``
     - as ``top-final-11``, pins padded in the ECO stage alone
     - 123.8 / 91.0 ps
     - 39.4 ps
     - -12.5 / -9.6 ps
     - 8,000

The flow's setup figures of ``top-final-11`` and ``top-final-12`` are read
on the extracted wires with the port budgets' reference chosen there
(run record "Closure to sign-off"), so they are sign-off's kind of figure, where
``top-final-10``'s -3.1 ps was not (sign-off read -12.7 ps on it). The
scripts build ``top-final-11``, which is the layout signed off in this pass.

The SRAM clock pins were the cause of the top's spread. The eight
descriptor macros stand side by side, the tree stage hangs each SRAM clock
pin on the net that feeds the nearest leaf buffer, and five or six of them
(25 fF each) landed on one net of 150 fF and 260 ps of slew, which made the
seven leaf buffers behind it 100 ps late. A buffer of its own on each SRAM
clock pin brought the spread from 127 ps to 40 ps in both designs that have
it.

What remains in ``top-final-11`` is the partitions' pins: partitions 1 and 2
come about 40 ps after 0 and 3, since the tree stage padded them by 30 ps on
placement estimates and routing then moved them on::

   partition skew: u_partition1/clk from 267.4 to 297.6 ps, target 296.9 ps
   partition skew: u_partition2/clk from 276.0 to 306.7 ps, target 296.9 ps
   FAIL hierarchy     slow  clk skew  120.2 ps over  36930 sinks, latency  548.4 to  668.6 ps, limit 100.0 ps
   PASS hierarchy     fast  clk skew   72.1 ps over  36930 sinks, latency  338.0 to  410.1 ps, limit 100.0 ps

Leaving the padding to the ECO stage (``top-final-12``) did not help. The
ECO stage read the four pins within 11 ps of each other after its buffers,
but its new buffers' wires were routed after that reading, and the skew
check on the final netlists again put partitions 1 and 2 about 40 ps late.
So the scripts pad at both stages, as in ``top-final-11``. Aligning the
pins after routing, with each pin's buffer placed and routed before it is
judged, is what is left to try.

The matched trunk
-----------------


This run replaces the top's clock tree, which balanced the four partition
clock pins against the top's own registers in one tree and then delayed each
pin with buffers, by a trunk for each clock that is built from the floorplan.
The RTL, the floorplan and the placed database of ``top-final-10`` are
unchanged, and every stage from the tree on was run again (``make
THREADS=4``, ``partition-final-8`` views). The figures below are from the
last of nine passes (``top-trunk-9``), which is what the scripts now build.

Cause
~~~~~

In ``top-final-10`` the top's own registers spread over 127 ps at SS,
which alone took skew through the hierarchy to 136 ps. The flat sinks of the
tree showed where: the SRAM clock pins hang on the net that feeds a leaf
buffer, and the eight descriptor macros stand side by side, so five or six of
them landed on one net. At 25 fF a pin that net carried 150 fF and 260 ps of
slew, and the seven leaf buffers behind it came 100 ps late::

    12  149.37  263.02   86.82 1539.34 ^ clkbuf_4_5__f_clk/Y (BUFx8_ASAP7_75t_L)
    12    8.50   31.94  114.39 1653.73 ^ clkbuf_leaf_76_clk/Y (BUFx6f_ASAP7_75t_L)

The partitions' pins came from the same tree at whatever latency it gave
them, and buffers after the tree and after routing moved each pin towards
the top's mean, rounded to whole buffers.

Fix
~~~

* Each of ``clk`` and ``ring_clk`` gets a binary trunk of BUFx24 in the east
  port strip: a feed from the port along the south edge and up to the
  column's middle, two legs of 157 um to the middles of the halves, two
  legs of 78 um to the leaves, and from each leaf the wire to its pin. The
  partitions' pins are taken off the clock before the tree builder runs,
  which then builds the top's tree alone.
* The top's tree hangs on a small tap at the end of partition 0's leaf net,
  and a chain of buffers beside the tap brings the top's mean to the
  partitions' pins plus 286 ps at SS. The ECO stage sets the chain again on
  the extracted wires, and sizes the tap where no chain is left.
  ``ring_clk``'s top tree is slower than the partition's 98 ps, so it gets no
  chain and its registers sit about 135 ps after the partitions' ring
  registers at SS.
* Each SRAM clock pin gets a BUFx12 of its own on the net that feeds the
  nearest leaf buffer.
* The trunk's nets get double width and spacing on M6 and M7, the clock
  layers of the top from the tree on.

The first passes put the trunk in the west strip. After routing, the pins
of partitions 0 and 1 came 35 to 42 ps after those of 2 and 3 there, since the
lower legs ran in steps among twice as much vertical wire (22.5 mm of M7
beside partitions 0 and 1, 10.7 mm beside 2 and 3). Double width and spacing
did not change that. In the east strip (6.9 and 5.6 mm) the four pins came
within 2 ps of each other (``top-trunk-4``).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-final-10``
     - ``top-trunk-9``
   * - skew through the hierarchy, SS / FF
     - 135.7 / 84.8 ps
     - 83.6 / 56.2 ps
   * - top's own registers, SS / FF
     - 127.2 / 79.8 ps
     - 38.1 / 32.0 ps
   * - partition clock pins after routing, SS
     - 0 to 4 padding buffers each
     - 414.2 to 423.6 ps, no padding
   * - top mean against pins plus 286 ps, SS
     - 668 ps against 582 to 652 ps
     - 706.3 ps against 706.5 ps
   * - hold buffers
     - 3,382
     - 4,297
   * - flow setup, SS
     - -3.1 ps
     - -6.2 ps, into partition 0's ingress pins
   * - flow hold, FF
     - +10.2 ps
     - -22.2 ps, from ``ingress0_data[390]`` into partition 0

From the own skew check on the final netlists::

    PASS hierarchy     slow  clk skew   83.6 ps over  36382 sinks, latency  639.3 to  722.8 ps, limit 100.0 ps
    INFO top           slow  clk skew   38.1 ps over   2746 sinks, latency  651.4 to  689.5 ps, no limit of its own
    PASS hierarchy     fast  clk skew   56.2 ps over  36382 sinks, latency  431.3 to  487.5 ps, limit 100.0 ps
    INFO top           fast  clk skew   32.0 ps over   2746 sinks, latency  431.3 to  463.3 ps, no limit of its own

The worst hold path at FF in the flow::

   0.00  413.52 v input external delay
  25.34  307.44 ^ u_partition0/clk (rpb_partition)
 134.79  450.23   library hold time
         -22.20   slack (VIOLATED)

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew now passes at both corners, but timing is worse than before. The
trunk's pins come at about 410 ps at SS where the old tree's came at about
270 ps, since the feed and the legs run 1 mm of wire to every pin. The port
budgets count from a top register through ``-reference_pin``, where no part
of the clock path is shared with the capture side, so 5% of the whole
latency on both sides is lost. That is about 10 ps more than before at SS on
every ingress path, and at FF each ingress bit needs hold buffers that
cost the same paths setup again. Partition 0's pin also comes 8 ps after
the others because the top's tap loads its leaf net.

``ring_clk``'s top registers do not match the partitions' ring registers.
On the lowest leaf they sit about 135 ps late at SS, which the flow repairs
with hold buffers on the ring paths out of the partitions, and flat timing,
which takes the ring's port budgets from a partition's ring register, read
hold -45 ps from ``ring_in_data`` (``top-trunk-4``). Hung on the trunk's
root with a chain of cells instead, they met the partitions at SS but came
116 ps early at FF, where the trunk's wire does not scale
(``top-trunk-8``: sign-off hold -31 ps at FF on 601 ring endpoints).

At FF the top's registers come about 12 ps before the partitions' (their tree
is cells, the trunk below the tap is mostly wire), and partition 0's pin
comes 9 ps after the others because the tap loads its leaf net. Both land on
the ingress hold paths into partition 0.

Sign-off's slack check on ``top-trunk-9`` (``--only slack,clocks``) is
worse than ``signoff-top-2``::

    fail setup/func/SS: -0.013395 ns (at least 0), ingress1_data[4] to u_partition1/ingress_data[4]; 172 of 8957 endpoints miss
    fail hold/func/FF: -0.053205 ns (at least 0), ingress2_data[390] to u_partition2/ingress_data[390]; 524 of 8993 endpoints miss

Flat timing in shift mode at FF misses hold by 45 ps from ``ring_in_data``
(the ring's late top registers above). The ring-to-core synchronizer in
partition 2 is no longer among the five worst ``clk`` hold paths (the fifth
is -5.2 ps); its own slack was not reported. Its ``ring_clk`` pin now comes
19 ps after its ``clk`` pin at SS, where it came 32 ps before at FF in
``top-final-10``.

Not run: the other flat timing sessions and the memory test on this layout,
and the top's GDS and views.
