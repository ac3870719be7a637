Release 6: write staging repaired, flop cuts and a new layout
=============================================================

The RTL of commit e788699 (``release-5``) still missed line rate in 8x2
with its ports out of step, and ready still fell inside TLPs in 8x2, so
``workload``, ``pool_limits`` and ``mbist`` were the bench's listed misses.
This record holds the staging repair, the flop cuts, the three attempts at
the new layout, ``release-6``, and its sign-off, ``make-signoff-9``.

The staging
-----------

Ports ``p`` and ``p+4`` of an 8x2 group shared a rotation, so two ports
that met at one bank went on to the next bank together and met again on
every word while they ran in step. Eight slots could not hold the words
that lost their banks (a cycle model of eight x2 ports found up to 12), and
the two start holds that tried to bound them (five slots in use, or every
next word losing its bank) held every TLP start a cycle in some phase
patterns, which gave 888.8 beats per 1,000 cycles at 16 DW.

Ports 4 to 7 now walk the lanes of a group in reverse, so two ports that
meet at a bank go on to different banks. A slot whose word wins its bank
takes a new word in the same cycle, and its data is filled one edge later
from the beat behind the centre stage. The same model, now committed as
``model/write_staging.py``, finds at most nine staged words for TLPs of 16
DW or more, in step or not, and ten where a port's words come one cycle
apart anywhere, which only TLPs under 16 DW do. The writer has nine slots.
The fill-limit hold is gone, and the start hold counts the banks that write
in the next cycle and applies only to ports whose latest TLP was under
16 DW.

.. code-block:: text

   steady cadence, old order: 12 staged words
   steady cadence, reversed order: 9 staged words
   TLPs of 16 to 80 DW, reversed order: 9 staged words
   one-cycle gaps anywhere, reversed order: 10 staged words

The bench on the RTL of ced5eff (``bench-8``, Verilator) passes all twelve
runs, and ``tb/misses`` lists none. The checks that found the faults stay
in their runs.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of e788699 (``bench-6``)
     - RTL of ced5eff (``bench-8``)
   * - 8x2, 16 DW, ports out of step by 5,0,6,7,1,6,0,4
     - 888.8 beats per 1,000 cycles
     - 1000.0 on every group and port
   * - 8x2, 17 and 18 DW with drawn shifts
     - 973.0 and 947.3
     - 1000.0
   * - 8x2 after a NAK to every port
     - 1000.0
     - 1000.0
   * - ``pool_limits``: falls of ready inside a TLP over 40,000 cycles
     - 19
     - 0
   * - ``mbist``
     - ready low 3 cycles inside TLP 35
     - passes

The partition's unit bench passes with two and with four bank groups.

Flops
-----

An inventory of the partition's registers found fewer exact cuts than it
had estimated. A shared descriptor store saves nothing: the ingress credit
lets 6 descriptors wait for port 0 and 4 for each other port, and in 8x2 a
run of the bench had 29 waiting at once, against the 34 entries of the
per-port rings. Port 0's ring had two entries that its credit never fills.
The flush's kept descriptors and the ring-side register copies cannot go
without a change at the pins.

.. list-table::
   :header-rows: 1

   * - change
     - flops, synthesis
   * - port 0's descriptor ring at six entries, its credit
     - -58
   * - sequence check on two flags in place of the start number
     - -80
   * - configuration tables of the ingress as wiring
     - -44
   * - egress owner bits, walk response port, configuration copy
     - -21
   * - ninth staging slot, short-TLP flags, one-hot write select, mode copies
     - +221
   * - partition, after synthesis
     - 10,278 (was 10,260)

The chains therefore still hold 642 to 643 flops in the partition and 690
to 692 at the top, against 600.

Layout
------

``release-6`` is the layout of commit ced5eff, ``make -j 2 gds-partition
views-partition gds-top views-top bumps-top THREADS=8 EXTRACT_WITH_FAULTS=1``.
Two attempts came first.

* With the partition's M6 pairs at 2.7 um, meant to lower the IR drop, the
  partition's global route after repair ended one gcell edge over (29 of 28
  tracks, at (119.7, 143.6) by the north edge). The grid went back to
  5.4 um.
* The next route stopped at global route with -129.3 ps, from the writer's
  mode register through the x2 word assembly and the write select into
  bank 3's data pins, and -64 ps from ``write_source``, whose nine slots
  had made the select a 17-way binary one. The select is now a slot flag, a
  one-hot slot and a binary source, and the four sources that take whole
  words keep their own copy of the mode. Global route then read -73.7 ps.
  That run's detailed route ended with no violation but could not write
  its database on a full disk, and was run again from the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-5``
     - ``release-6``
   * - partition flow setup, slow corner
     - +3.2 ps
     - -15.5 ps
   * - partition flow hold, fast corner
     - +7.3 ps
     - +8.1 ps
   * - partition router violations
     - 0
     - 0
   * - partition cells after synthesis
     - 74,904
     - 73,332
   * - partition utilization, final
     - 59%
     - 57.7%
   * - top flow setup, slow corner
     - -25.4 ps
     - +15.8 ps
   * - top flow hold, fast corner
     - +9.7 ps
     - +8.8 ps
   * - top global route, edges over
     - 2
     - 0
   * - top router violations after the ECO stage
     - 0
     - 0

The partition's south and scan outputs now carry a 60 fF load in the
constraints, for the 320 um hop from partition 2 to the top's south region,
so their drivers are sized for it.

Sign-off
--------

``make-signoff-9`` is the sign-off of ``release-6``: a whole run of the
partition (``signoff run signoff/rpb_partition.toml -D build=build -j 10``),
and three runs of the top's groups on the partition's views: every group
but power, IR drop, levels, goals and record (``-j 5``), power and IR drop
(``-j 3``), and levels, goals and record after the partition's report.
Every check of both levels ran to its end but the top's goals and record,
which read the figures of the other groups of the same run and had none in
that last run.

A first whole run of the partition and a first run of the top's groups
started while ``signoff/pending`` still held the rows of the misses that
the staging repair closed. Sign-off reads the list when a run starts and
fails a check whose row covers nothing that fails, so those runs' bench,
coverage, gate-level, clocks, SDC, constrained, exceptions, levels, goals
and faults groups failed on the stale rows alone, with every other item
passed. The list was corrected and both were run again. The top's first run
was stopped once its slack, electrical, bench, coverage and gate-level
groups had ended, and its second run ended every group. The partition's
second run (``-j 8 --record``) ended every group again up to its clocks
audit, whose last mode (mbist) was still running when a CI run was started
beside it; the kernel's out-of-memory handler stopped the run's driver
(8 GB), so that run wrote no report and recorded no figures. The figures
below are those of the second runs, and the partition's clocks, SDC,
constrained, exceptions, levels, goals and faults groups those of the
first, where their only failing item was the stale row. The partition's
record group of the first run failed on figures that the layout changed
(cells, area, power, timed endpoints, wire length) against
``runs/signoff.csv``, which the stopped run would have renewed.

.. code-block:: text

   rpb_partition  FAIL  slack    fail setup/func/SS: -0.010921 ns (at least 0), ingress_valid[7] to u_ingress.next_last[7]$_SDFFE_PP0P_/D; 7 of 21794 endpoints miss
   rpb_partition  OPEN  size     fail cells: 72791 cells (at most 72000), buffers and ties aside; 48000 planned
   rpb_partition  OPEN  ir       fail drop/VDD: 0.75157 % (at most 0.6), 5.26 mV at _088527_ (112.914, 113.13)
   rpb_partition  OPEN  ir       fail drop/VSS: 0.76357 % (at most 0.6), 5.34 mV at clkbuf_0__011393_ (112.806, 112.86)
   rpb_partition  OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   rpb_partition  OPEN  mutants  fail control: 45 % (at least 70), 9 of 20 caught (0 others proved equivalent)
   rpb_top        OPEN  ir       fail drop/VDD: 2.0849 % (at most 1.8), 14.6 mV at u_partition3 (155.592, 604.977)
   rpb_top        OPEN  ir       fail drop/VSS: 2.126 % (at most 1.8), 14.9 mV at u_partition3 (155.592, 604.593)
   rpb_top        PARTIAL  25 passed; not applicable: frozen, antenna, rebuilt, faults; not run: power, ir, levels, goals, record
   rpb_top        OPEN  levels  fail rpb_partition: build/signoff/rpb_partition/report.json says FAIL
   rpb_top        ERROR record  error run: the checks that ran gave no figure

.. list-table::
   :header-rows: 1

   * - figure
     - ``make-signoff-8``
     - ``make-signoff-9``
   * - partition setup, slow corner
     - +16.6 ps
     - -10.9 ps, 7 endpoints
   * - partition hold
     - +3.8 ps
     - +6.0 ps
   * - top setup
     - +35.7 ps
     - +13.2 ps
   * - top hold
     - +9.4 ps
     - +5.7 ps
   * - top slew
     - 0.344 ns, 3 pins
     - passes
   * - partition drop, VDD and VSS
     - 0.6026%, under 0.6%
     - 0.752%, 0.764%
   * - top drop, VDD and VSS
     - not run
     - 2.085%, 2.126%
   * - partition power
     - 97.3 mW
     - 95.0 mW
   * - top power
     - not run
     - 422.8 mW
   * - partition cells, as sign-off counts
     - 74,191
     - 72,791
   * - partition coverage, lines and branches
     - not run
     - 99.6%, 99.0%
   * - partition mutants, all and control
     - not run
     - 25 of 30, 9 of 20
   * - top coverage, lines and branches
     - not run
     - 99.6%, 98.9%
   * - top mutants, all and control
     - not run
     - 28 of 30, 19 of 20
   * - top DRC
     - stopped unfinished
     - passes, no violation

The partition's setup misses are input paths from the ingress pins, whose
budget leaves 500 ps inside, through the hold buffers that the flow puts
inside the partition for the ingress pins' hold (its constraints give these
inputs -50 ps of minimum delay in the flow). The layout's ECO stage read
them at -15.5 ps and could not take the buffers out. The partition's IR hot
spot moved from the top edge of bank 3 to the channel at its west corner,
where placement put the gated clock roots of the centre stage; the grid is
that of ``release-5``.

The project's own checks on this layout (``checks-11``): flat timing fails
setup by 15.2 ps in func, capture and mbist, from ``ingress2_data`` into
partition 2's ingress registers, and hold by 6.8 ps at the top's
``dllp0_ready`` output at the fast corner in every mode; clock skew (71.1 ps
through the hierarchy at the slow corner against 100 ps), Vt mix (15.5% and
8.1% SLVT) and utilization pass. Scan shift through every chain, the memory
test through the TAP and the four-state check pass on the final netlists of
both levels.

Not done
--------

No ECO was run on the partition's setup misses, the flat hold miss or the
IR hot spots, and no grid change of the top was tried. The surviving
mutants did not get better checks in this pass.
