Sign-off excerpts of the trial netlist
======================================

Lines from the sign-off command's function and early runs, as ``make ci``
ran them on a clean clone of commit d5e4cd2 (the trial netlist's RTL is that
of 813a140). Long lines are cut. No whole sign-off run was made.

Function checks, ``rpb_partition`` (tested in place through the top's bench)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  OPEN  bench        7 of 14 items passed, 125 s
          fail run/test=workload: BENCH FAIL, after: ERROR cycle 741: group 3 port 7:
               pass-through beat left 4 cycles after it was taken, expected 3 (Egress)
          fail run/test=pool_limits: BENCH FAIL, after: ERROR cycle 727: group 0 port 0:
               pass-through beat left 4 cycles after it was taken, expected 3 (Egress)
          note: tested through a level above, as rpb_tb.dut.u_partition0 ... u_partition3
  SIGNOFF PARTIAL rpb_partition (not signed off): 2 passed; open: bench

Early run of the placed partition::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 27 s
          note: only taps were judged, by the rows and by the 93591 of 93591 cells that lie on one
  PASS  exceptions   3 of 3 items passed, 615 s
  PASS  constrained  33 of 33 items passed, 616 s
  PASS  sdc          39 of 39 items passed, 620 s
  figures: timed_endpoints=44648 exceptions=16 excepted_endpoints=410 max_delays_ns=11
  SIGNOFF PARTIAL rpb_partition (not signed off): 5 passed

Early run of the top's synthesized netlist::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  exceptions   3 of 3 items passed, 146 s
  PASS  constrained  20 of 20 items passed, 154 s
          note: 48 scan pins have no driver yet, which only an early run allows
          note: there is no Liberty yet for rpb_partition, so its paths were not judged
  PASS  sdc          40 of 40 items passed, 170 s
  SIGNOFF PARTIAL rpb_top (not signed off): 4 passed; not applicable: placement

The early run of the top judged no path into or out of the partitions,
because CI does not build the partition's timing views; the placement of the
top on those views (``top-place-5``) is the only timing of it so far.
