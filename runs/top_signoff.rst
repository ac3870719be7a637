Port paths and the top's sign-off
=================================

This pass keeps the frozen RTL of commit d7a0c2d and the floorplans of the
routing closure, and works on what the partition's whole sign-off run and the
top's partial run left open: the partition's port paths, the top's inputs into
the partitions, and the TDO path in shift mode. It ends with the top's first
whole sign-off run. Every layout run is ``make THREADS=8``. The runs are in
``runs.csv``.

Partition
---------

The ECO stage of the routing closure buffered again the input ports that
repair had wired straight into logic, but its own setup repair took 18 of
those buffers out again (``partition-final-6``). It now holds each input
port's net and removes no buffer while it repairs, and gives a port with more
than two loads a BUFx6f: held at BUFx2, a buffer that drives seven loads missed
by 10 ps. No input port of ``partition-final-7`` meets logic directly.

Input ports whose capture register is early on the tree at the slow corner
and late at the fast one get hold buffers after the tree that cost more setup
than the path has. The ``purge_sequence`` registers sat 37 ps before the port
budgets' reference at the slow corner and 26 ps after it at the fast one, and
their four hold buffers left setup at -10 ps with 17 ps of hold to spare. The
ECO stage now takes hold buffers off the end of such a path, the fastest
first, while its hold slack keeps the margin with 10% of the buffer's delay in
hand.

Skewing the replay request registers 25 ps later, as the ingress ready
registers are, did not help. Their setup paths from ``replay_valid`` and
``replay_port`` came to -3 ps in the flow and their hold at the fast corner
to -1.5 ps, because the fast corner moves them later as well. They stay on the
tree as built.

.. list-table::
   :header-rows: 1

   * - run
     - ECO stage
     - slow setup
     - fast hold
   * - ``partition-final-6``
     - input ports buffered again, BUFx2
     - +2.2 ps, 18 ports meet logic
     - +5.9 ps
   * - ``partition-final-7`` trials
     - replay request registers skewed, port buffers held as cells
     - -10.3 ps
     - +2.0 ps
   * - ``partition-final-7``
     - port nets held, BUFx6f on ports with three loads or more, hold buffers
       spared
     - +2.2 ps, no port meets logic
     - +6.0 ps

The flow reads the south port paths about 9 ps better than sign-off does.
Both take the port budgets from the register at the mean clock arrival, but
the flow times both corners in one session and picks ``u_core_reset.reset_n``
(276 ps at the slow corner), while sign-off, one corner at a time, picks
``u_ingress.s1_data[432]`` (286 ps).

``partition-only-7`` ran the checks that the layout changes touch on
``partition-final-7`` with ``--only``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, structure, grid, macros, lvs
     - pass
   * - slack
     - setup -5.6 ps at SS in func, capture and mbist from ``replay_valid``
       into ``replay_request[0]``, 35 endpoints, as in ``signoff-partition-2``
   * - electrical
     - no slew or load violation; no input port meets logic, but the 16
       ``scan_out`` ports are driven by the chains' lockup latches with no
       buffer

Top
---

In shift and capture mode ``test_mode`` is 1, and ``tdo`` comes from the
rising-edge shift registers alone. The constraints now drop the paths from the
falling-edge TDO flop to ``tdo`` in those modes, and the TDO select check
proves on the routed top that ``tdo`` keeps its value whichever state that flop
holds, for every value of the rest of its cone (17 gates, 6 free inputs).

The partitions' port budgets count from their own mean register arrival, 286
ps after the clock pin at the slow corner, and the top's from the top's mean.
The tree builder balances a partition by its latest register, within
``CTS_MAX_SKEW``, and after routing the top's own registers had gained more
latency from their long clock wires than the partitions' pins. On the
partition views of ``partition-final-7`` the top's mean came to 668 ps and the
partitions' to between 582 and 652 ps, and the inputs into the partitions
missed by 68 ps (``top-final-4``). The tree stage and the ECO stage now delay
each partition's clock pin by the nearest whole number of 25 ps buffers. The
top's clock wires take the same time at every corner while the partitions'
trees are cells, so pins aligned at the slow corner come out late at the fast
one, and rounding up cost 11 ps of hold into partition 3. The ECO stage also
read some of the top's input hold paths 9 ps better than the final extraction
did, and keeps 10 ps of hold in hand at the top.

.. list-table::
   :header-rows: 1

   * - run
     - partition clock pins
     - slow setup
     - fast hold
   * - ``top-final-4``
     - as built
     - -68.2 ps, 586 endpoints into the partitions
     - -6.8 ps, top inputs into top registers
   * - ``top-final-5``
     - nearest count, 0/3/3/3 buffers
     - -16.1 ps into partition 0
     - -7.4 ps
   * - ``top-final-6``
     - rounded up, 1/3/3/4 buffers, 10 ps hold margin
     - -3.1 ps
     - -11.2 ps into partition 3
   * - ``top-final-7``
     - nearest count, 0/3/3/3 buffers, 10 ps hold margin
     - -15.1 ps into partition 0
     - -1.4 ps

``top-final-7`` has 30,066 cells (SLVT 9.7%), 6,014 of them hold buffers, and
no router violation. Partition 0's clock pin lay 7 ps short of the target and
got no buffer, and its inputs miss; the other three meet setup.

The top's first whole run
-------------------------

``signoff-top-1`` ran the whole command with ``--record -j 11`` on
``top-final-7`` and ``partition-final-7``. Its machine shut down before it
ended, so drc, mutants, bench, clocks, power, sdc, constrained, exceptions,
levels and the record were never seen, and its build folder was lost with
it. What it had reported by then:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, structure, design, equiv, grid, parasitics,
       corners, rtl, coverage, lvs
     - pass
   * - crossings
     - fail: scan chain ends and the memory test results read as
       unlisted crossings; listed since (``top-crossings-1`` passes)
   * - electrical
     - 26 pins over the 320 ps slew limit, worst 449 ps, all on the nets
       from the partitions' ``scan_out`` pins, which the chains' lockup
       latches drove without a buffer
   * - slack
     - setup -12.8 ps at SS into partition 0's ingress pins, 17 endpoints;
       hold -1.6 ps at FF from ``link_up[29]``; in shift mode output hold
       -32 ps at FF on ``scan_out[62]`` from the ring chain's last flop,
       whose hold the flow's constraints had left out
   * - gatesim
     - fail in all 22 runs, each at the start from all ones: the bench
       judged the ring's outputs while the ring was still in its first
       reset, which takes three ``ring_clk`` cycles to reach the logic
   * - ir
     - 9.64% on VDD and 7.59% on VSS, against 1.8%: the core grid's M8
       straps stopped at each partition, so the port strips' M9 straps were
       fed from the south end alone

Second pass
-----------

Every layout was built again from the committed scripts (``make
THREADS=8``), with these changes:

* The bench judges no ring frame before the ring's first reset release.
  The RTL bench passes all 16 items (``bench-3``).
* The ECO stage puts a BUFx4 on every output port that no buffer drives;
  the partition's 16 ``scan_out`` ports get one each.
* The partition's ECO stage takes hold buffers off port paths with less
  than 12 ps of setup, where the hold allows, since sign-off read those
  paths 8 ps worse than the flow; 38 came out, and the flow's slow setup went
  from +2.2 to +5.3 ps (``partition-final-8``).
* Each partition gets M8 straps of its own in line with the core's, and 210
  M8 bridges join them to the core's straps in the port strips, so that the
  port strips' M9 straps are fed across the partitions.
* The top's flow constraints keep the hold check from ``ring_clk`` to
  ``scan_out``.
* The ECO stage delays each partition's clock pin one buffer at a time and
  sizes each buffer to come nearest the target: one BUFx2 could add 50 ps
  before a partition's pin (``top-final-8``: partition 2 got two and came
  out far late, and sign-off read hold into it -2.9 ps at FF).
* The ECO stage pads the hold of the JTAG inputs ``tms`` and ``tdi`` to
  25 ps: the two-corner session read hold into the TAP's state 15 ps better
  than the fast corner alone (``top-final-8``: -5.4 ps).

The top's whole run
-------------------

``signoff-top-2`` ran the whole command with ``--record -j 11`` on
``top-final-10`` and ``partition-final-8`` in 90 minutes. Its verdict is
SIGNOFF FAIL, with 21 checks passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, structure, design, equiv, grid, parasitics,
       corners, rtl, macros, coverage, lvs, routing, bench, gatesim,
       exceptions, clocks, sdc, mutants, goals
     - pass; coverage 99.2% of lines and 97.8% of branches, mutants 90.0%
       (control 90.0%); gatesim passes all 22 runs with the mended bench
   * - crossings
     - fail: three new scan chain ends from the ring's registers, since the
       chains are stitched by placement; the entry names the ring's and the
       TAP's registers since, and ``top-crossings-2`` passes
   * - electrical
     - fail on a stale pending row alone: no slew, load or port-buffer miss,
       where ``signoff-top-1`` had 26 slew pins
   * - slack
     - open: setup -12.7 ps at SS into partition 0's ingress pins in func,
       capture and mbist, 12 endpoints, -62.5 ps in all; hold +4.9 ps at FF
       in every mode; the shift-mode TDO path and ``scan_out`` hold are gone
   * - power, ir
     - error: the partition's report, which the top reads for the
       partitions' power, was written 20 minutes after the run began, and
       the run looks for it at its start
   * - constrained
     - fail: where a chain leaves a partition into a top flop of another
       clock, the path to the flop's scan input was dropped by the false path
       through the partitions' ``scan_out`` pins, and a crossing must be
       bound; the sign-off modes bound those paths at the shift period since
   * - drc
     - fail on 442 of the die's 2,208 windows: 608 M4.S.2 markers at the
       SRAMs' pins, as in the partition; 4,878 V6.S.1-2-3, 716 M6.W.2, 457
       M7.W.2 and 158 V7.M7.EN.1 markers at the power grid's via stacks from
       M5 and M6 up to M8 and M9
   * - levels
     - open: the partition's report was not there when the run began
   * - rebuilt, frozen, antenna, faults, record
     - not applicable; 18 figures went to ``runs/signoff.csv``

After the whole run
-------------------

The fixes for what the whole run found went into the configuration and the
sign-off modes' constraints, not the layout, and were judged with ``--only``
on the same layout:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - ``top-crossings-2``
     - crossings
     - pass, with the chain-end entry naming the ring's and the TAP's
       registers as a whole
   * - ``top-sdc-1``
     - constrained, exceptions, sdc, slack
     - constrained 33 of 33, exceptions and sdc pass; slack as in the whole
       run, -12.7 ps at SS and +4.9 ps of hold at FF
   * - ``partition-power-3``
     - the partition's power and ir
     - 92.0 mW, 0.56%; both pass
   * - ``top-ir-1``, ``top-ir-2``
     - power, ir
     - 33.2 mW and 1.37% both times: the partitions counted at nothing,
       whether or not their report held their power
   * - ``top-ir-3``
     - power, ir, with ``power.macro_mw`` giving each partition 92.0 mW
     - 401 mW; 6.24% on VDD at partition 3's middle and 3.32% on VSS at
       partition 0's, against 1.8%

The configuration's help says that a hardened block's power defaults to its
own run's, but with the partition's report in place the top counted the
partitions at nothing (``top-ir-2``); the configuration now states their
power. On the old grid the top read 9.64% (``signoff-top-1``); the M8
straps across the partitions took the drop without the partitions' power
to 1.37%, and with it the M8 and M9 straps over the partitions are too thin:
each partition's 131 mA comes down 1.6 um straps at a 10.8 um pitch, where
M9 has 0.4 ohm a square.

The DRC markers of the top's grid come from its via stacks. Where a 0.12 um
M5 strap meets a 1.6 um M8 strap, the stack's M6 landing is as tall as the
M8 strap is wide, over the 640 nm that M6 allows; the partitions' M6 pins
meet the 1.6 um M9 straps the same way on M7, and their V6 arrays stand
closer than 45 nm. A grid with M7 straps of at most 640 nm between M5 and
M8, and between the partitions' pins and M9, avoids both; it has not been
built.

The own checks on the final netlists (``checks-4``, ``scan-sim-4``) and
the bad inputs (``checks-fault-3``) are in ``runs.csv``. The own IR check on
``partition-power-3`` and ``top-ir-3`` passes the partition at 0.70% of its
0.75% share at 1.25 times its power, and fails the top at 7.80% of 2.25%
(``ir-check-2``).
