Sign-off excerpts
=================

Lines from the sign-off command's function and early runs, as ``make ci``
ran them on a clean clone of commit d5e4cd2 (the trial netlist's RTL is that
of 813a140). Long lines are cut. The whole runs follow below.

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

Whole run of the partition, signoff-partition-1 (stopped at landing)
--------------------------------------------------------------------

The run's lines up to the stop, shortened to the first failing item of each check::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  FAIL  antenna      0 of 1 items passed, 61 s
          fail pending/*: nothing fails under the pending row rpb_partition:antenna: remove the row
  PASS  size         2 of 2 items passed, 100 s
  FAIL  placement    4 of 5 items passed, 110 s
          fail pending/*: nothing fails under the pending row rpb_partition:placement: remove the row
  PASS  design       14 of 14 items passed, 111 s
  OPEN  structure    6 of 7 items passed, 122 s
          fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": purge_descriptor[0], purge_descriptor[1], test_mode [open: no final netlist yet: the flow stops after detai
  FAIL  grid         7 of 8 items passed, 140 s
          fail pending/*: nothing fails under the pending row rpb_partition:grid: remove the row
  FAIL  equiv        6 of 7 items passed, 1642 s
          fail pending/*: nothing fails under the pending row rpb_partition:equiv: remove the row
  OPEN  crossings    10 of 13 items passed, 1668 s
          fail unlisted/func: 2 crossings with no [[crossing]] entry: scan_lockup_9_end (ring_clk) to scan_out[9] (clk), u_control.waiting (clk) to u_registers.u_wanted_sync.capture (ring_clk). Mend the
  PASS  bench        15 of 15 items passed, 1684 s
          note: tested through a level above, as rpb_tb.dut.u_partition0, rpb_tb.dut.u_partition1, rpb_tb.dut.u_partition2, rpb_tb.dut.u_partition3
  OPEN  lvs          6 of 7 items passed, 1779 s
          fail shorts: 1041 shorts: _000001_ to _000003_ to _000005_ to _000006_, _003609_ to _003887_ to ingress_data[103], _003305_ to _003872_ to ingress_data[105], _014015_ to _069921_ to ingress_da
  FAIL  macros       11 of 12 items passed, 3961 s
          fail pending/*: nothing fails under the pending row rpb_partition:macros: remove the row
  PASS  coverage     3 of 3 items passed, 3964 s
          note: 7 points in constant functions, or in code that constants switch off, are not counted
  FAIL  power        4 of 5 items passed, 4632 s
          fail pending/*: nothing fails under the pending row rpb_partition:power: remove the row
  FAIL  rtl          7 of 8 items passed, 4965 s
          fail pending/*: nothing fails under the pending row rpb_partition:rtl: remove the row
  FAIL  parasitics   3 of 4 items passed, 4985 s
          fail pending/*: nothing fails under the pending row rpb_partition:parasitics: remove the row
  OPEN  electrical   12 of 25 items passed, 4985 s
          fail slew/func/SS: 19 pins over; worst _095451_/B1 0.4158 ns (at most 0.32), _086731_/B1 0.4158 ns (at most 0.32) [open: not routed yet]
  OPEN  slack        63 of 72 items passed, 4990 s
          fail setup/func/SS: -0.068945 ns (at least 0), ingress_data[257] to u_ingress.ingress_ready[0]$_DFF_P_/D; 1022 of 18129 endpoints miss, by 17.87 ns in all [open: not routed yet; no clock tree]
  FAIL  corners      17 of 18 items passed, 4991 s
          fail pending/*: nothing fails under the pending row rpb_partition:corners: remove the row
  OPEN  ir           0 of 2 items passed, 5509 s
          fail drop/VDD: 0.63371 % (at most 0.6), 4.44 mV at clkbuf_leaf_103_clk (16.254, 118.53) [open: not routed yet]

Whole run of the partition, signoff-partition-2
-----------------------------------------------

The run's lines on ``partition-final-5``, shortened to the first failing item
of each check. A failure under ``pending/*`` is an old row of the first pass
under which nothing fails any more::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 100 s
  PASS  size         2 of 2 items passed, 102 s
  PASS  placement    4 of 4 items passed, 111 s
  PASS  structure    7 of 7 items passed, 119 s
  PASS  grid         7 of 7 items passed, 136 s
  PASS  equiv        6 of 6 items passed, 567 s
  FAIL  lvs          7 of 8 items passed, 1150 s
          fail pending/*: nothing fails under the pending row rpb_partition:lvs: remove the row
  PASS  crossings    15 of 15 items passed, 2666 s
  PASS  bench        15 of 15 items passed, 3229 s
  PASS  macros       11 of 11 items passed, 3552 s
  PASS  coverage     3 of 3 items passed, 3812 s
  PASS  power        4 of 4 items passed, 3874 s
  PASS  parasitics   3 of 3 items passed, 4122 s
  OPEN  electrical   24 of 25 items passed, 4122 s
          fail port_buffers: 30 ports meet logic with no buffer or pad between: ingress_data[144], ingress_data[149], ingress_data[150], ingress_data[15
  OPEN  slack        69 of 72 items passed, 4132 s
          fail setup/func/SS: -0.005517 ns (at least 0), replay_valid to replay_request[0]$_SDFF_PP0_/D; 40 of 18129 endpoints miss, by 0.09774 ns in al
  PASS  corners      17 of 17 items passed, 4134 s
  PASS  rtl          7 of 7 items passed, 4425 s
  FAIL  routing      6 of 7 items passed, 4834 s
          fail pending/*: nothing fails under the pending row rpb_partition:routing: remove the row
  OPEN  gatesim      0 of 22 items passed, 4848 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 1: group 0 port 0: egress slice valid while the
  FAIL  ir           2 of 3 items passed, 4949 s
          fail pending/*: nothing fails under the pending row rpb_partition:ir: remove the row
  OPEN  drc          3 of 4 items passed, 5489 s
          fail rule/M4.S.2: 130 of 'Min. horizontal spacing between M4 : 40nm' at (114.96, 115.40) in rpb_partition, (114.94, 115.40) in rpb_partition, 
  FAIL  mutants      1 of 2 items passed, 6036 s
          fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent); see /var/cache/rpb/build/signoff/rpb_partition/mutants/mutants
  FAIL  exceptions   3 of 4 items passed, 11678 s
          fail pending/*: nothing fails under the pending row rpb_partition:exceptions: remove the row
  FAIL  clocks       32 of 33 items passed, 11678 s
          fail pending/*: nothing fails under the pending row rpb_partition:clocks: remove the row
  FAIL  constrained  33 of 34 items passed, 11678 s
          fail pending/*: nothing fails under the pending row rpb_partition:constrained: remove the row
  FAIL  sdc          39 of 40 items passed, 11683 s
          fail pending/*: nothing fails under the pending row rpb_partition:sdc: remove the row
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row rpb_partition:record: remove the row
  SIGNOFF FAIL rpb_partition (not signed off): 16 passed; failed: mutants, routing, ir, lvs, clocks, sdc, constrained, exceptions, record; open: gatesim

Whole run of the top, signoff-top-2
-----------------------------------

The run's lines on ``top-final-10`` and ``partition-final-8``, shortened to
the first failing item of each check (``runs/top_signoff.rst`` explains each)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 52 s
  PASS  size         2 of 2 items passed, 64 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  equiv        6 of 6 items passed, 184 s
  PASS  grid         7 of 7 items passed, 247 s
  FAIL  crossings    13 of 17 items passed, 259 s
          fail unlisted/func: 3 crossings with no [[crossing]] entry: ring_out_data[16] (ring_clk) to scan_out[46] (clk), u_registers.dropped_copy[29] (ring_clk ...
  PASS  parasitics   3 of 3 items passed, 285 s
  FAIL  electrical   25 of 26 items passed, 294 s
          fail pending/*: nothing fails under the pending row rpb_top:electrical: remove the row
  PASS  corners      17 of 17 items passed, 295 s
  OPEN  slack        75 of 78 items passed, 296 s
          fail setup/func/SS: -0.012679 ns (at least 0), ingress0_data[65] to u_partition0/ingress_data[65]; 12 of 8893 endpoints miss, by 0.06252 ns in all
  PASS  rtl          6 of 6 items passed, 947 s
  PASS  macros       11 of 11 items passed, 1180 s
  PASS  coverage     3 of 3 items passed, 1429 s
  PASS  lvs          7 of 7 items passed, 1488 s
  PASS  routing      6 of 6 items passed, 1534 s
  PASS  bench        16 of 16 items passed, 1633 s
  PASS  gatesim      22 of 22 items passed, 1844 s
  ERROR power        0 of 1 items passed, 2030 s
          error run: macro.report: there is no file build/signoff/rpb_partition/report.json
  ERROR ir           0 of 1 items passed, 2030 s
          error run: macro.report: there is no file build/signoff/rpb_partition/report.json
  PASS  exceptions   3 of 3 items passed, 3471 s
  PASS  clocks       44 of 44 items passed, 3472 s
  FAIL  constrained  30 of 33 items passed, 3474 s
          fail crossings/func: clk to ring_clk: no bound on the paths to ring_out_data[30]$_SDFF_PP0_/SI, u_registers.dropped_copy[2]$_SDFFE_PP0P_/SI and 2 more ...
  PASS  sdc          40 of 40 items passed, 3496 s
  PASS  mutants      2 of 2 items passed, 4461 s
  FAIL  drc          3 of 8 items passed, 5376 s
          fail rule/M4.S.2: 608 of 'Min. horizontal spacing between M4 : 40nm' at (112.37, 51.18) in rpb_top, (112.34, 51.18) in rpb_top, (99.92, 51.18) in rpb_ ...
  OPEN  levels       0 of 1 items passed, 0 s
          error run: macro.report: there is no file build/signoff/rpb_partition/report.json
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rpb_top (not signed off): 21 passed; failed: crossings, power, ir, drc, electrical, constrained; 
