Release 1.0
===========

Release 1.0 is commit 385e09f, tagged ``v1.0``. A clean clone of it ran

.. code-block:: sh

   make -j 2 signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--release

(``make-signoff-3``). It rebuilt the partition as ``partition-final-14`` with
33 grid vias removed at bank 3's pin edge (``partition-final-15``) and the
top as ``top-final-19``, the same databases as the runs on a copy before
(``sram-vias-1``, ``top-only-21``). Sign-off then ran with the release bars on
each level, followed by the project's checks and the netlist simulations.

The partition's first run (``signoff-partition-5``) was stopped after 34
minutes, when the machine ran out of memory with other jobs beside it. The
make went on to the top, whose run (``signoff-top-4``) then found no
partition report for its power, IR and levels checks, and whose routing
check was stopped by the same shortage. The partition's run was started
again by hand with the make's command line and nothing else large beside it
(``signoff-partition-6``), and the four top groups were judged again on the
same layout with the partition's report (``top-only-22``).

Verdicts
--------

::

   SIGNOFF PASS rpb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rpb_top (not signed off): 24 passed; failed: routing, power, ir, slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

   top-only-22:
   PASS  routing      6 of 6 items passed, 445 s
   PASS  power        5 of 5 items passed, 496 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  levels       1 of 1 items passed, 0 s

The top's slack fails on the open setup miss, which the release bars do not
allow as pending:

::

   fail setup/func/SS: -0.0237 ns (at least 0), ingress3_data[1] to u_partition3/ingress_data[1]; 102 of 8957 endpoints miss, by 0.6516 ns in all

Its record check failed on the cell area, which ``runs/signoff.csv`` held
from an older layout (3,304 um2 against 3,501 um2); it was recorded again
with ``--record --only placement`` after the release. DRC, LVS, electrical,
crossings, clocks, coverage and mutants of the top pass.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rpb_partition``
     - ``rpb_top``
   * - setup and hold at sign-off
     - +2.2 ps, +2.4 ps
     - -23.7 ps, +5.8 ps
   * - IR drop, power
     - 0.50% at 91.84 mW
     - 1.00% at 401.7 mW
   * - cells after synthesis and as routed
     - 70,845 and 88,206
     - 16,262 and 29,845
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.5%, 98.6%
   * - mutants, all and control
     - 28 of 30, 14 of 20
     - 28 of 30, 18 of 20

Project checks and netlist simulations
--------------------------------------

``make checks`` in the same make (``checks-9``): flat timing fails setup at
the slow corner in func, capture and mbist (-37 ps, TNS -1.62 ns) and passes
hold in every mode, +4 ps in shift mode at the fast corner. Skew through the
hierarchy is 99.2 ps at the slow corner and 73.8 ps at the fast one, each
partition 73.9 ps and 50.1 ps. Utilization at the floorplan is 52.3%, SLVT
17.5% and 5.1%, the memory test through the TAP passes, and the scan and TDO
select proofs pass. The IR check had no reports in the make and was run
again on ``signoff-partition-6`` and ``top-only-22``:

::

   PASS rpb_partition: signoff/rpb_top.toml states 91.84 mW, its own run measured 91.84 mW
   PASS levels together: 1.876% at 1.25 times the workload (limit 3.0%)

Scan shift (16 chains a partition, 64 at the top), the memory test on all 48
macros and the four-state check pass on the final netlists; their tables
name this make. ``make handoff`` and ``make check-handoff`` on the same
layouts pass (``handoff-2``).

What stays open
---------------

The top's setup into partition 3's ingress pins, at sign-off and in flat
timing (``signoff/pending``), and the functional misses found after the
release (``tb/misses``: C12, C13, C15 of the design review). The release is
not signed off. It goes out from these routed databases as the best that the
flow has built.
