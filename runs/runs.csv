run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record,note
partition-synth-1,rpb_partition,synthesis,-0.054,,,,,22343,78278,partition_first_synthesis.rst,"BANK_GROUPS=2; first RTL to elaborate; WNS is the synthesis estimate"
partition-synth-1-bg4,rpb_partition,synthesis,-0.047,,,,,22330,77523,partition_first_synthesis.rst,"BANK_GROUPS=4; same RTL"
partition-place-1,rpb_partition,placement,0.036,0.000,-0.017,0,,23590,88290,partition_first_placement.rst,"first floorplan; ideal clocks; no port buffers"
partition-place-2,rpb_partition,placement,0.036,0.000,0.003,0,,23655,88863,partition_first_placement.rst,"port buffers added"
partition-equivalence-1,rpb_partition,equivalence,,,,,,,,partition_equivalence.rst,"failed: INCONCLUSIVE at the 15 minute budget"
top-synth-1,rpb_top,synthesis,-0.057,,,,,5234,18224,top_first_placement.rst,"partition as a black box"
top-place-1,rpb_top,placement,0.060,0.000,0.024,,,182831,25813,top_first_placement.rst,"on the abstract of partition-place-2; area includes the partitions"
partition-synth-2,rpb_partition,synthesis,-0.045,,,,,21043,69609,partition_first_synthesis.rst,"BANK_GROUPS=2; RTL with every unit wired"
partition-synth-2-bg4,rpb_partition,synthesis,-0.045,,,,,21084,69972,partition_first_synthesis.rst,"BANK_GROUPS=4; same RTL"
partition-place-3,rpb_partition,placement,0.039,0.000,0.004,0,,22207,78834,partition_first_placement.rst,"make place-partition; ideal clocks; 54% utilization"
partition-equivalence-2,rpb_partition,equivalence,,,,,,,,partition_equivalence.rst,"EQUIVALENT: RTL to netlist 39 s, netlist to placed 9 s"
top-synth-2,rpb_top,synthesis,-0.004,,,,,5225,18073,top_first_placement.rst,"partition as a black box"
top-place-2,rpb_top,placement,0.057,0.000,0.023,,,172484,24985,top_first_placement.rst,"make place-top on the abstract of partition-place-3; area includes the partitions"
partition-synth-3,rpb_partition,synthesis,,,,,,,64247,partition_later_placements.rst,"BANK_GROUPS=2; later RTL with 8,670 registers; make ci"
partition-place-4,rpb_partition,placement,-0.038,-6.505,0.007,,,21953,79748,partition_later_placements.rst,"make ci; SLVT 23.2%"
partition-equivalence-3,rpb_partition,equivalence,,,,,,,,partition_equivalence.rst,"EQUIVALENT on partition-place-4 (make ci)"
partition-synth-4,rpb_partition,synthesis,-0.066,,,,,20443,65929,partition_later_placements.rst,"BANK_GROUPS=2; RTL of the next edits, 8,602 registers"
partition-place-5,rpb_partition,placement,-0.240,-515.383,0.004,1,,21904,80026,partition_later_placements.rst,"writer group path of 38 gates; 1 gcell edge over in global route"
partition-equivalence-4,rpb_partition,equivalence,,,,,,,,partition_equivalence.rst,"EQUIVALENT on partition-place-5: RTL to netlist 30 s, netlist to placed 12 s"
top-place-3,rpb_top,placement,-0.190,-66.217,0.019,,,167551,25015,partition_later_placements.rst,"top-synth-2 on the abstract of partition-place-5; worst paths are the partition's ingress inputs"
partition-place-6,rpb_partition,placement,-0.233,-490.998,0.004,0,,21907,79832,partition_later_placements.rst,"RTL rewritten with the same counts; final scripts; make place-partition"
partition-equivalence-5,rpb_partition,equivalence,,,,,,,,partition_equivalence.rst,"EQUIVALENT on partition-place-6"
top-place-4,rpb_top,placement,-0.165,-56.574,0.023,,,172507,25143,partition_later_placements.rst,"top-synth-2 on the abstract of partition-place-6; make place-top"
partition-synth-6,rpb_partition,synthesis,-0.911,,,,,21849,76381,trial_netlist.rst,"commit 813a140; 9,374 registers; SLVT 12.4%; estimate before repair"
partition-place-7,rpb_partition,placement,-0.015,-0.396,0.004,1,,23594,93591,trial_netlist.rst,"commit 813a140; ideal clocks; 56% utilization; SLVT 17.3%; global route 1 gcell edge over"
top-synth-3,rpb_top,synthesis,,,,,,,18073,trial_netlist.rst,"commit 813a140; 3,871 registers; SLVT 2.1%"
top-place-5,rpb_top,placement,0.029,0.000,0.023,,,177705,25210,trial_netlist.rst,"commit 813a140; on the abstract of partition-place-7; area includes the partitions; SLVT 7.3%"
bench-1,rpb_top,testbench,,,,,,,,trial_netlist.rst,"commit 813a140; 3 of 10 runs pass (link_down, malformed, replay_order)"
partition-scan-1,rpb_partition,placement,-0.101,-14.985,0.014,,,23884,91287,scan_chains.rst,"16 chains of 554 to 555 flops; worst path a chain end at 1 ns in the flow constraints, worst functional path -0.068; shift simulation passes"
top-scan-1,rpb_top,placement,-0.068,-0.536,0.031,,,177642,23745,scan_chains.rst,"on the abstract of partition-scan-1; 64 chains of 600 to 602 flops; area includes the partitions; shift simulation passes"
bench-2,rpb_top,testbench,,,,,,,,first_full_pass.rst,"commit d7a0c2d; 11 of 11 runs pass; 993.5 in, 997.5 out, 993.7 purges, latency 3, mbist_cycles 2680"
function-top-1,rpb_top,sign-off function,,,,,,,,first_full_pass.rst,"commit d7a0c2d; bench passes; coverage 99.2% lines, 97.8% branches; mutants 93.3% (control 90.0%)"
partition-synth-7,rpb_partition,synthesis,-0.199,,,,,20890,69822,first_full_pass.rst,"commit d7a0c2d; 8,482 registers; SLVT 12.8%; estimate before repair"
partition-trial-route-1,rpb_partition,detailed route,-0.246,-143,-0.017,320,9831,23492,,first_full_pass.rst,"working tree between 8746e5f and 821832f (69,673 cells); limits raised by hand; router stopped after 5 rounds; SPEF not readable by sign-off's timer"
top-trial-route-1,rpb_top,detailed route,-0.183,,0.004,296,17923,,,first_full_pass.rst,"on partition-trial-route-1's views; 5,716 hold buffers; tree skew 314 ps"
top-synth-4,rpb_top,synthesis,,,,,,,16329,first_full_pass.rst,"commit d7a0c2d; 2,995 registers; SLVT 3.5%"
partition-stitch-1,rpb_partition,global route,,,,225,,,,first_full_pass.rst,"compact regions and serpentine order on its own build: 281 -> 225 edges over, 19% more chain wire; not kept"
partition-place-8,rpb_partition,placement,-0.014,-0.074,0.011,,,23016,83348,first_full_pass.rst,"commit 2e1fb30 (RTL d7a0c2d); scan stitched; 55% utilization; SLVT 19.2%"
partition-cts-1,rpb_partition,clock tree,-0.050,-3.145,0.002,,,23200,,first_full_pass.rst,"commit 2e1fb30; SRAM clock pins on the register tree; 1,302 hold buffers"
partition-route-1,rpb_partition,detailed route,-0.117,-74.433,0.001,180,36836,23286,,first_full_pass.rst,"commit 2e1fb30; limits raised on the make line; 5 router rounds"
partition-final-1,rpb_partition,final,-0.078,-33.390,-0.007,180,36836,23286,86260,first_full_pass.rst,"commit 2e1fb30; slow WNS, fast hold; parasitics kept despite router violations; SLVT 17.9%"
bench-four-state-1,rpb_top,testbench,,,,,,,,first_full_pass.rst,"commit a09c24c (RTL d7a0c2d); 11 of 11 runs pass in the four-state simulator"
xcheck-1,rpb_top,four-state check,,,,,,,,first_full_pass.rst,"commit a09c24c; no control output unknown after each reset with tck held; passes"
scan-sim-1,both,scan shift simulation,,,,,,,,first_full_pass.rst,"final netlists of partition-final-1 and top-final-1; partition 16 chains 530 to 531 deep, top 64 chains 575 to 578 deep; passes"
top-place-6,rpb_top,placement,-0.038,-0.138,0.030,,,177457,,first_full_pass.rst,"commit 2e1fb30 (RTL d7a0c2d); on the routed partition's views; 87% of the rows with the partitions"
top-cts-1,rpb_top,clock tree,-0.197,-30.054,0.001,,,177730,,first_full_pass.rst,"commit 2e1fb30; register latency 280 to 608 ps, not balanced against the partitions; 2,358 hold buffers"
top-route-1,rpb_top,detailed route,-0.243,-36.207,0.001,70,6973,178172,,first_full_pass.rst,"commit 2e1fb30; limits raised on the make line; 5 router rounds"
top-final-1,rpb_top,final,-0.187,-34.216,-0.003,70,6973,178172,31910,first_full_pass.rst,"commit 2e1fb30; slow WNS, fast hold; worst paths are scan paths from the partitions' chain ends in the flow constraints; SLVT 4.7%"
flat-timing-1,both,flat timing,-0.181,-144.245,0.001,,,,,first_full_pass.rst,"func mode; slow setup, fast hold; own extraction with router faults kept"
mbist-gate-1,rpb_top,memory test simulation,,,,,,,,first_full_pass.rst,"final netlists of partition-final-1 and top-final-1 through the TAP; all 48 macros pass, done 2,660 core cycles after the start"
checks-1,both,own checks,,,,,,,,first_full_pass.rst,"partition start 51.9%, final 55.2%; top start 86.5%, final 87.2% with the partitions; SLVT 17.9% and 4.7%; flat timing in capture and memory-test modes not finished (the machine ran out of memory)"
signoff-partition-1,rpb_partition,sign-off,-0.069,-17.870,-0.002,,,,,first_full_pass.rst,"whole run on partition-final-1, stopped at landing after 100 minutes in DRC and gate-level runs; IR 0.634% against 0.6%; 1,041 shorts in LVS"
partition-column-1,rpb_partition,global route,-0.021,-0.443,0.012,175,,,,closure_pass.rst,"commit 4988bde (RTL d7a0c2d); ingress column 25.27 um with its registers held in all of it; placed, before the tree"
partition-column-2,rpb_partition,global route,0.003,0.000,0.011,8,,,,closure_pass.rst,"commit 4988bde; ingress column 25.27 um with its registers held in the west 13.9 um"
partition-column-3,rpb_partition,global route,0.017,0.000,0.010,3,,,,closure_pass.rst,"commit 4988bde; ingress column 25.27 um with its registers free; kept"
partition-route-2,rpb_partition,global route,,,,0,,,,closure_pass.rst,"commit 2f6aa69; global route clean, but an old congestion report was counted again and stopped the run (fixed in adc2ed7)"
partition-cts-2,rpb_partition,clock tree,-0.017,-0.329,0.002,,,23309,,closure_pass.rst,"commit 552b8ec; crossings keep hold in the flow; 1,728 hold buffers"
partition-route-3,rpb_partition,detailed route,-0.030,-1.337,0.008,0,0,23378,,closure_pass.rst,"commit 552b8ec; slack after repair on the global routes"
partition-final-2,rpb_partition,final,-0.012,-0.164,0.008,0,0,23378,87686,closure_pass.rst,"commit 552b8ec; worst path ingress_data to ingress_ready; 16 pins over the slew limit, up to 460 ps"
partition-final-3,rpb_partition,final,-0.028,-1.521,0.001,0,0,23384,,closure_pass.rst,"commit 9ff87e2 without the ECO stage; ready registers clocked 16 ps later, slew margin 20%; a write word of 76 fF with a 560 ps slew; output ports padded for hold with two buffers"
partition-eco-1,rpb_partition,eco,-0.025,,,,0,,,closure_pass.rst,"first ECO script on partition-final-3's route: 1,176 nets routed again, no violation; estimated slack only; 573 hold buffers on ends that met hold"
partition-final-4,rpb_partition,final,-0.093,-0.723,0.006,0,0,23422,,closure_pass.rst,"commit 9ff87e2; the ECO cut routed wires at 100 um and its buffers were legalized far off; not kept"
partition-place-9,rpb_partition,placement,0.018,0.000,0.010,,,23127,85436,closure_pass.rst,"commit b8fe41f; wires cut at 100 um; 55% utilization"
partition-cts-3,rpb_partition,clock tree,0.000,0.000,0.008,,,23285,,closure_pass.rst,"commit b8fe41f; ready registers 24 ps after the mean arrival; about 800 hold buffers"
partition-route-4,rpb_partition,detailed route,-0.013,-0.038,0.002,0,0,23421,,closure_pass.rst,"commit b8fe41f; slack after repair on the global routes"
partition-eco-2,rpb_partition,eco,0.004,0.000,0.001,,0,,,closure_pass.rst,"commit b8fe41f; slack on the extracted route before the ECO; 22 nets routed again, no violation"
partition-final-5,rpb_partition,final,0.002,0.000,0.006,0,0,23422,88595,closure_pass.rst,"commit b8fe41f; slow setup, fast hold; no slew or load violation; SLVT 22.2%"
top-synth-5,rpb_top,synthesis,,,,,,,16262,closure_pass.rst,"commit cc7b68c (RTL d7a0c2d); constraints with hold kept on the crossings in the flow"
top-place-7,rpb_top,placement,,,,,,,,closure_pass.rst,"commit 82c71be; rows in the channels at half density: legalization stopped on taps under the blockage"
top-route-2,rpb_top,global route,,,,15242,,,,closure_pass.rst,"commit 82c71be with the blockage made soft, on partition-final-3's views; rows in the channels at half density: logic and buffers in the west strip"
top-place-8,rpb_top,placement,-3.827,-4577.881,0.031,,,184141,98669,closure_pass.rst,"soft blockages over the port strips: repair grew the top to 98,669 cells; not kept"
top-cts-2,rpb_top,clock tree,-0.241,-6.578,0.001,,,177691,,closure_pass.rst,"commit d1fd7e2; worst path partition 3's scan_out to a top flop's scan input at 1 GHz; 1,937 hold buffers; global route 3 edges over"
top-cts-3,rpb_top,clock tree,-0.132,-1.366,0.008,,,177668,,closure_pass.rst,"commit 2b6ad90; worst path scan_in to partition 3's scan_in at 1 GHz"
top-route-3,rpb_top,detailed route,-0.004,-0.027,0.009,10,1339,178016,,closure_pass.rst,"commit c64b4b8 with 4.32 um strips; 1,153 violations where the west strip meets the first channel"
top-route-4,rpb_top,detailed route,-0.007,-0.012,0.010,3,0,178023,,closure_pass.rst,"8.64 um strips, THREADS=4 on its own build; routed clean"
top-place-9,rpb_top,placement,0.073,0.000,0.031,,,177444,23657,closure_pass.rst,"commit 83d541e on partition-final-5's views; 8.64 um strips"
top-cts-4,rpb_top,clock tree,0.004,0.000,0.008,,,177591,,closure_pass.rst,"commit 83d541e"
top-route-5,rpb_top,detailed route,-0.007,-0.012,0.010,3,0,178023,,closure_pass.rst,"commit 83d541e; ROUTE_OVERFLOW_LIMIT=10 ROUTE_SETUP_LIMIT=100000 on the make line"
top-final-2,rpb_top,final,-0.005,-0.013,0.008,3,0,178024,29893,closure_pass.rst,"commit 83d541e; after the ECO stage (33 nets routed again); 5,799 hold buffers; SLVT 9.7%"
partition-final-6,rpb_partition,final,0.002,0.000,0.006,0,0,23425,88613,closure_pass.rst,"commit 3fdda8a; the same layout as partition-final-5 up to the route, then the ECO stage buffers 18 input ports again and aims at 15 ps (361 nets routed again, no violation); no whole sign-off run"
top-final-3,rpb_top,final,-0.018,-0.030,-0.006,1,0,177899,28293,closure_pass.rst,"commit 3fdda8a on partition-final-6's views; global route 1 gcell edge over, no router violation; fast hold -6 ps; not kept"
signoff-partition-2,rpb_partition,sign-off,-0.0055,-0.098,0.0077,,130,,88595,closure_pass.rst,"commit d64feef (layout partition-final-5); whole run, 3 h 15 min; FAIL: open slack, electrical (30 ports unbuffered), drc (M4.S.2), gatesim (bench before reset), mutants (control 65%), and nine checks that pass under old pending rows; IR 0.56%; 92.0 mW"
top-signoff-only-1,rpb_top,sign-off,-0.0091,-0.038,-0.0016,,,,29893,closure_pass.rst,"top-final-2 with --only slack, clocks, electrical, lvs, routing, placement, macros, grid, levels, structure; all but slack, electrical and levels pass; 13 slew pins up to 0.419 ns; shift mode TDO -3.23 ns"
flat-timing-2,both,flat timing,0.003,0.000,0.008,,,,,closure_pass.rst,"partition-final-5 and top-final-2 in every mode at slow and fast; func, capture and mbist pass; shift fails setup by 3.2 ns on the TDO path through the gate that test_mode steers, its hold passes"
mbist-gate-2,rpb_top,memory test simulation,,,,,,,,closure_pass.rst,"final netlists of partition-final-5 and top-final-2 through the TAP; all 48 macros pass, done 2,660 core cycles after the start"
scan-sim-2,both,scan shift simulation,,,,,,,,closure_pass.rst,"final netlists of partition-final-5 and top-final-2; partition 16 chains 530 to 531 deep, top 64 chains 575 to 578 deep; passes"
checks-2,both,own checks,,,,,,,,closure_pass.rst,"final netlists of partition-final-5 and top-final-2; skew in a partition 74.2 ps slow, 43.5 fast; through the hierarchy 141.1 ps slow (over 100), 79.2 fast; partition start 51.9%, final 55.5%; SLVT 22.2% and 9.7%; scan select passes; the top's IR has no sign-off figures"
partition-final-7,rpb_partition,final,0.002,0.000,0.006,0,0,,88613,top_signoff.rst,"commit bb17538; port nets held through the ECO stage, BUFx6f on ports with three loads or more, hold buffers spared on failing port paths; no input port meets logic; SLVT 22.2%; utilization 51.9% at the start, 55.5% final"
partition-only-7,rpb_partition,sign-off,-0.0056,,,,,,88613,top_signoff.rst,"partition-final-7 with --only placement, structure, grid, macros, lvs, slack, electrical; slack -5.6 ps from replay_valid to replay_request[0] (35 endpoints); electrical: the 16 scan_out ports are driven by lockup latches with no buffer; the rest pass"
top-final-4,rpb_top,final,-0.068,,-0.007,,0,,,top_signoff.rst,"commit 8c17b73 on partition-final-7's views; partition clock pins as the tree left them: 586 endpoints into the partitions miss"
top-final-5,rpb_top,final,-0.016,,-0.007,,0,,,top_signoff.rst,"partition clock pins given the nearest whole number of 25 ps buffers (0/3/3/3)"
top-final-6,rpb_top,final,-0.003,,-0.011,,0,,,top_signoff.rst,"buffer counts rounded up (1/3/3/4), 10 ps hold margin; hold into partition 3 misses by 11 ps; not kept"
top-final-7,rpb_top,final,-0.015,,-0.001,,0,,30066,top_signoff.rst,"commit a5fa25f; nearest count (0/3/3/3), 10 ps hold margin; 6,014 hold buffers; SLVT 9.7%; 30 slew violations on the partitions' scan_out nets"
top-crossings-1,rpb_top,sign-off,,,,,,,30066,top_signoff.rst,"top-final-7 with --only crossings after commit bcb6124 named the memory test results and the scan chain ends; passes (154 s)"
signoff-top-1,rpb_top,sign-off,-0.0128,,-0.0016,,,,30066,top_signoff.rst,"commit a5fa25f (layout top-final-7), whole run with --record -j 11; cut off when its machine shut down, with drc, mutants, bench, clocks, power, sdc, constrained, exceptions, levels and record unseen; seen: 12 checks pass; crossings fail (chain ends, mended since); electrical 26 slew pins up to 0.449 ns; slack -12.8 ps into partition 0 and shift-mode output hold -32 ps at FF on scan_out[62]; gatesim fails in all 22 runs at the bench's ring check before the ring reset; ir 9.64% VDD and 7.59% VSS"
checks-3,both,own checks,,,,,,,,top_signoff.rst,"final netlists of partition-final-7 and top-final-7; scan select and TDO select pass; skew in a partition 74.2 ps slow, 43.6 fast; through the hierarchy 126.5 ps slow (over 100: partition 0 early), 62.3 fast; partition 51.9% at the start and 55.5% final; SLVT 22.2% and 9.7%"
flat-timing-3,both,flat timing,-0.032,,,,,,,top_signoff.rst,"partition-final-7 and top-final-7 in every mode at slow and fast with the router's timer; func, capture and mbist miss setup by 32 ps into partition 0 at slow and pass at fast; shift misses hold by 121 ps slow and 83 ps fast at scan_out[62] from the ring chain's end"
mbist-gate-3,rpb_top,memory test simulation,,,,,,,,top_signoff.rst,"final netlists of partition-final-7 and top-final-7 through the TAP; all 48 macros pass, done 2,660 core cycles after the start"
scan-sim-3,both,scan shift simulation,,,,,,,,top_signoff.rst,"final netlists of partition-final-7 and top-final-7; partition 16 chains, top 64 chains 575 to 578 deep; passes"
bench-3,rpb_top,testbench,,,,,,,,top_signoff.rst,"commit 6f08cf9; --only bench: 16 of 16 items pass; 993.5 in, 997.5 out, 993.7 purges, latency 3, mbist_cycles 2700"
partition-mutants-3,rpb_partition,sign-off function,,,,,,,,top_signoff.rst,"commit 6f08cf9; --only mutants on the partition: passes its limits, control mutants at least 70%; 8 survivors listed (8, 28, 96, 99, 101, 106, 108, 110)"
partition-final-8,rpb_partition,final,0.005,0.000,0.006,0,0,23423,88588,top_signoff.rst,"commit d9dac5c; 16 scan_out ports buffered, 38 hold buffers spared on port paths under 12 ps of setup; SLVT 22.2%"
top-final-8,rpb_top,final,-0.003,-0.003,-0.005,0,0,,,top_signoff.rst,"commit 468696c on partition-final-8's views; M8 across the partitions; partition 2's pin given two BUFx2 came out late; hold -5.4 ps at FF from tms into the TAP's state"
top-only-8,rpb_top,sign-off,-0.0069,,-0.0029,,,,,top_signoff.rst,"top-final-8 with --only slack, electrical, ir, clocks; electrical passes; setup -6.9 ps into partition 0 at SS, hold -2.9 ps into partition 2 at FF (61 endpoints); ir stopped: no partition report at the path the top names"
top-final-9,rpb_top,final,-0.004,-0.004,0.010,0,0,,,top_signoff.rst,"commit 557292f; partition 2's pin given one BUFx4 (308 of 312 ps); JTAG inputs padded (6 buffers); slow setup -3.9 ps into partition 3"
top-only-9,rpb_top,sign-off,-0.0136,,0.0055,,,,,top_signoff.rst,"top-final-9 with --only slack; hold passes in every mode; setup -13.6 ps at SS into partition 0 behind a 31 ps hold buffer, 41 endpoints: sign-off's reference register sits 35 ps later and its clock wires 14 ps slower than the flow's"
flat-timing-4,both,flat timing,-0.018,-0.212,0.025,,,,,top_signoff.rst,"partition-final-8 and top-final-9, func mode at slow only, once with the router's timer and once with sta: router's timer -18 ps WNS and -212 ps TNS, sta -13 ps and -173 ps, hold +25 ps in both; sta took 25 minutes and 8 GB, the router's timer under a minute"
partition-only-8,rpb_partition,sign-off,-0.0024,-0.0097,0.0077,,,,88588,top_signoff.rst,"partition-final-8 with --only slack, electrical, clocks, lvs, gatesim; electrical, clocks, lvs and gatesim pass (the mended bench at gate level, from all ones and three random starts); setup -2.4 ps at SS from replay_port[1] into replay_request[1], 6 endpoints; hold +7.7 ps; electrical and gatesim print FAIL only for pending rows that no longer apply, removed since"
top-final-10,rpb_top,final,-0.003,-0.003,0.010,0,0,,,top_signoff.rst,"commit 1777931; 182 hold buffers spared on paths under 25 ps of setup; slow setup -3.1 ps into partition 3 in the flow"
top-only-10,rpb_top,sign-off,-0.0127,-0.0625,0.0049,,,,,top_signoff.rst,"top-final-10 with --only slack; hold passes in every mode (+4.9 ps); setup -12.7 ps at SS into partition 0, 12 endpoints, -62.5 ps in all"
top-crossings-2,rpb_top,sign-off,,,,,,,27308,top_signoff.rst,"top-final-10 with --only crossings after the chain-end entry named the ring's and the TAP's registers as a whole; passes (110 s)"
partition-ir-3,rpb_partition,sign-off,,,,,,,88588,top_signoff.rst,"partition-final-8 with --only ir into the folder that the top's sign-off reads: 0.56% (3.9 mV), passes its 0.6%; 50 minutes, most of it the activity simulation's build"
checks-4,both,own checks,-0.019,-0.174,-0.008,,,,,top_signoff.rst,"final netlists of partition-final-8 and top-final-10; flat timing misses setup by 19 ps at slow into partition 3's ingress registers in func, capture and mbist, and hold by 7.9 ps at fast in shift mode on partition 2's ring-to-core request synchronizer; skew in a partition 74.2 ps slow, 43.6 fast; through the hierarchy 135.7 ps slow (over 100: the top's own registers spread 127 ps), 84.8 fast; partition 51.9% at the start, 55.5% final; SLVT 22.2% and 6.9%; memory test passes (2,660 cycles); scan select and TDO select pass; IR waits for the sign-off figures"
scan-sim-4,both,scan shift simulation,,,,,,,,top_signoff.rst,"final netlists of partition-final-8 and top-final-10; partition 16 chains 530 to 531 deep with 17 lockup latches, top 64 chains 575 to 578 deep; passes"
checks-fault-3,both,own checks,,,,,,,,top_signoff.rst,"commit 4b626ce: every own check, flat timing and skew now with the router's timer, fails on its planted bad input"
signoff-top-2,rpb_top,sign-off,-0.0127,-0.0625,0.0049,,6817,3304,27308,top_signoff.rst,"commit 1777931 (layout top-final-10 on partition-final-8), whole run with --record -j 11, 90 minutes; SIGNOFF FAIL with 21 checks passing; failed: crossings (three chain ends moved by placement), electrical (a stale pending row only), power and ir (the partition's report came after the start), constrained (chain crossings out of the partitions dropped, not bound), drc (6,817 markers in 442 of 2,208 windows: the grid's via stacks and the SRAM abstracts' M4); open: slack (-12.7 ps into partition 0), levels; coverage 99.2% lines, 97.8% branches; mutants 90.0%"
top-ir-1,rpb_top,sign-off,,,,,,,27308,top_signoff.rst,"top-final-10 with --only power, ir while the partition's report held no power: 33.2 mW and 1.37% with the partitions counted at nothing, so it does not stand for the top"
partition-power-3,rpb_partition,sign-off,,,,,,,88588,top_signoff.rst,"partition-final-8 with --only power, ir: 92.0 mW, IR 0.56% (3.9 mV); both pass"
top-ir-2,rpb_top,sign-off,,,,,,,27308,top_signoff.rst,"top-final-10 with --only power, ir on a partition report that holds 92.0 mW: the same 33.2 mW and 1.37% as top-ir-1, the partitions again counted at nothing"
top-ir-3,rpb_top,sign-off,,,,,,,27308,top_signoff.rst,"top-final-10 with --only power, ir after the configuration gave each partition 92.0 mW: 401 mW; IR 6.24% on VDD at partition 3's middle and 3.32% on VSS at partition 0's, against 1.8%"
ir-check-2,both,own checks,,,,,,,,top_signoff.rst,"the own IR check on partition-power-3 and top-ir-3: partition 0.562% at 92.0 mW, 0.702% at 1.25 times (share 0.750%), passes; top 6.236% at 401.2 mW, 7.795% at 1.25 times (share 2.250%), fails"
top-sdc-1,rpb_top,sign-off,-0.0127,-0.0625,0.0049,,,,27308,top_signoff.rst,"top-final-10 with --only constrained, exceptions, sdc, slack after commit 21043e4 bound the paths through the partitions' scan_out pins at the shift period in the sign-off modes; constrained (33 of 33), exceptions and sdc pass; slack as in signoff-top-2"
sram-stream-1,rpb_partition,sign-off,,,,,,,88588,closure_signoff.rst,"partition-final-8's GDS streamed again with the SRAMs as outlines, --only drc,lvs: lvs passes with the SRAMs as black boxes; drc has no M4.S.2 marker (90 of 450 windows) and fails only on the pending row that no longer applies"
port-reference-1,rpb_partition,timing probe,-0.0034,,,,,,88588,closure_signoff.rst,"partition-final-8 in the router's timer at the slow corner: constraints read before the SPEF take u_core_reset.reset_n (276.4 ps) as the port budgets' reference and read +5.32 ps, as the flow's final report did; read again after the SPEF they take u_centre.centre_data[78] (285.1 ps) and read -3.39 ps, against sign-off's -2.4 ps"
top-grid-ir-1,rpb_top,sign-off,,,,,,,27308,top_grid.rst,"copy of top-final-10 with the new grid and the old bumps, --only power,ir: VDD 1.72%, VSS 0.92%"
top-grid-ir-2,rpb_top,sign-off,,,,,,,27308,top_grid.rst,"copy of top-final-10 with the new grid and both rails' bump columns over the partitions' centre line, --only power,ir: VDD 1.00%, VSS 1.00% (limit 1.8%)"
top-grid-route-1,rpb_top,route,,,,0,12,,,top_grid.rst,"place-top and route-top on the new grid: 12 M6 shorts at partition 0's south pins from an M6 pair 0.1 um below its edge"
top-grid-route-2,rpb_top,route,,,,2,0,,23760,top_grid.rst,"the M6 pairs centred 2.7 um below partition 0: 2 M6 gcell edges over at global route (limit 10), no router violation; the via-stack rules give no marker in four DRC windows"
partition-final-9,rpb_partition,final,0.0026,0.000,0.0038,0,0,,88588,closure_signoff.rst,"RTL of d7a0c2d from the route stage on with the constraints read again on the extracted wires; the flow now reads the south port paths as sign-off does, and the ECO stage repairs them"
partition-only-9,rpb_partition,sign-off,0.0055,,0.0018,,,,88588,closure_signoff.rst,"partition-final-9 with --only slack,clocks,electrical: every slack item passes (setup +5.5 ps at SS, hold +1.8 ps at FF), electrical passes; the pending setup row no longer applies"
partition-final-10,rpb_partition,final,0.0083,0.000,0.0046,0,0,,89490,closure_signoff.rst,"RTL of 3064099 (the ready fix), whole flow at 8 threads in 35 minutes; 70,345 cells after synthesis, 8,619 flops, 52.1% at the floorplan, 16 chains of 538 to 539 flops"
top-trunk-9,rpb_top,final,-0.0062,,-0.0222,,0,,,top_clock.rst,"matched trunks for clk and ring_clk in the east strip, the top's tree on a tap, a buffer on each SRAM clock pin; skew 83.6 ps SS and 56.2 ps FF; sign-off (--only slack) setup -13.4 ps, hold -53 ps at FF on 524 ingress endpoints; 4,297 hold buffers"
top-final-11,rpb_top,final,-0.0148,-0.0407,0.0020,,0,,29983,top_clock.rst,"new grid, a buffer on each SRAM clock pin, pins padded at the tree and ECO stages, on partition-final-10's views; skew 120.2 ps SS (top's own 39.8) and 72.1 ps FF; 6,028 hold buffers; SLVT 8.9%"
top-final-12,rpb_top,final,-0.0125,-0.1229,-0.0096,,0,,,top_clock.rst,"as top-final-11 with the pins padded in the ECO stage alone; skew 123.8 ps SS and 91.0 ps FF; hold -9.6 ps at FF into partition 2; 8,000 hold buffers; not kept"
bench-4,rpb_top,testbench,,,,,,,,closure_signoff.rst,"RTL of the landing commit with the replay fixes, in Verilator at -O1: 12 of 12 runs pass; 993.3 in, 996.8 out, 993.3 purges, latency 3, mbist_cycles 2,700; the new mbist and link_down steps fail the RTL of 3064099 with 11,210 and 31 errors"
top-only-11,rpb_top,sign-off,-0.0118,-0.2127,-0.0067,,,,29983,closure_signoff.rst,"top-final-11 with --only slack,electrical: setup -11.8 ps at SS into partition 0's ingress pins (57 endpoints), hold -6.7 ps at FF into partition 3 (8 endpoints); slew 0.66 ns on one net of the west strip"
checks-5,both,own checks,-0.041,-1.785,-0.016,,,,,closure_signoff.rst,"final netlists of partition-final-10 and top-final-11: flat timing -41 ps setup at slow in func, capture and mbist, -15.7 ps hold at fast in shift on partition 2's ring-to-core synchronizer; skew in a partition 78.0 ps slow and 59.9 fast, through the hierarchy 120.2 ps slow (partitions 1 and 2 40 ps late) and 72.1 fast; utilization 52.1% at the start and 55.6% final; SLVT 20.4% and 8.9%"
scan-sim-5,both,scan shift simulation,,,,,,,,closure_signoff.rst,"final netlists of partition-final-10 and top-final-11: partition 16 chains of 538 to 539 cycles, top 64 chains of 584 to 586; every chain passes the alternating pairs and the walking one"
mbist-sim-5,both,memory test simulation,,,,,,,,closure_signoff.rst,"final netlists of partition-final-10 and top-final-11: the partition's 10 macros pass in 2,570 cycles from its own ports; at the top IDCODE and BYPASS, then all 48 macros pass in 2,660 cycles through the TAP; four-state check passes"
partition-final-11,rpb_partition,final,-0.0076,-0.0076,,0,0,,,closure_signoff.rst,"RTL of the replay fixes; one SRAM data wire of 230 um (bank 5 wd_in[32]) behind a single OR5x2 at 411 ps of slew after setup repair on global routes took its buffers out"
partition-ir-5,rpb_partition,sign-off,,,,,,,,closure_signoff.rst,"partition-final-11 with --only power,ir: 91.57 mW in the workload run; drop 0.46% on VDD and 0.52% on VSS (limit 0.6%)"
partition-power-heavy-1,rpb_partition,sign-off,,,,,,,,closure_signoff.rst,"partition-final-11 with --only power and the workload run's replay load (+heavy): 80.68 mW, combinational 9.3 mW against 19.0 mW"
partition-route-12,rpb_partition,route,-0.0705,,0.0080,0,,,,closure_signoff.rst,"the wire limit applied again after setup repair on global routes: 373 buffers on 261 nets, -70.5 ps on global routes, not routed"
partition-final-13,rpb_partition,final,-0.0048,-0.0069,0.0030,0,0,,,closure_signoff.rst,"setup repair on global routes keeps the long wires' buffers: -4.8 ps from ingress_data[74] into ingress ready 3, whose clock sat 17 ps after the mean"
partition-final-14,rpb_partition,final,0.0003,0.000,0.0030,0,0,,88207,closure_signoff.rst,"the ECO stage fits the ready registers' clock buffers (BUFx4 SLVT or LVT) to 5 ps inside the port skew bound: +0.34 ps at SS, +3.0 ps hold at FF; sign-off --only slack,electrical,clocks,routing passes (partition-only-14)"
top-wire-1,rpb_top,route,-0.0975,,,,,,,closure_signoff.rst,"a 120 um wire limit at the top: -97.5 ps on global routes after repair, not routed"
top-wire-2,rpb_top,route,-0.1263,,,,,,,closure_signoff.rst,"a 200 um wire limit at the top: -126.3 ps on global routes after repair, not routed"
top-route-14,rpb_top,route,-0.0029,,0.0051,,,,,closure_signoff.rst,"no wire limit, on partition-final-11's views: -2.9 ps on global routes after repair"
top-final-13,rpb_top,eco,,,-0.0070,,5279,,,closure_signoff.rst,"top-route-14's ECO stage: partition 3's clock pin padded from 16 ps short to 10 ps late, 352 of its inputs 22 ps short of hold, 433 hold buffers in the west strip and 5,279 router violations"
top-route-15,rpb_top,route,-0.2168,,,,,,,closure_signoff.rst,"120 um wire limit still in and setup repair keeping long wires' buffers: -216.8 ps on global routes, not routed"
top-route-16,rpb_top,route,-0.1469,,,,,,,closure_signoff.rst,"120 um wire limit still in, on partition-final-14's views: -146.9 ps on global routes, not routed"
top-final-17,rpb_top,final,-0.0122,-0.0362,0.0010,1,0,,29844,closure_signoff.rst,"no wire limit, partition-final-14's views, no pin padded past its target: partition clock pins 313.3, 284.8, 277.5 and 303.0 ps against 283.0; 5,733 hold buffers"
top-only-17,rpb_top,sign-off,-0.0231,-0.5924,,,,,29844,closure_signoff.rst,"top-final-17 with --only slack,electrical,clocks,sdc,constrained,exceptions,crossings: setup -23.1 ps at SS from ingress3_data[1] into partition 3 (95 endpoints); slew 0.40 ns on load_slew7911/A"
checks-6,both,own checks,-0.035,-1.460,-0.017,,,,,closure_signoff.rst,"final netlists of partition-final-14 and top-final-17: skew through the hierarchy 99.3 ps slow and 73.8 fast (pass); flat setup -35 ps at slow into partition 3's ready registers; shift hold -16.9 ps at fast on partition 3's ring-to-core configuration crossing; SLVT 17.5% and 5.1%; 52.3% at the start"
partition-final-18,rpb_partition,final,0.0009,0.000,0.0025,0,0,,88235,closure_signoff.rst,"40 ps more hold in the flow on the ring-to-core crossings; placement as partition-final-14"
top-final-18,rpb_top,final,-0.0122,-0.0362,0.0010,1,0,,29844,closure_signoff.rst,"top-final-17's layout on partition-final-18's views"
top-only-18,rpb_top,sign-off,-0.0241,-0.5166,0.0043,,,,29844,closure_signoff.rst,"top-final-18 with --only slack,electrical: setup -24.1 ps at SS from ingress3_data[1] into partition 3 (85 endpoints), hold +4.3 ps; slew 0.40 ns on load_slew7911/A and 0.36 ns on one scan input"
checks-7,both,own checks,-0.038,-1.630,0.004,,,,,closure_signoff.rst,"final netlists of partition-final-18 and top-final-18: flat hold passes in every mode (+4 ps at fast), flat setup -38 ps at slow into partition 3's ready registers behind three top hold buffers; skew through the hierarchy 97.2 ps slow and 75.3 fast"
partition-power-18,rpb_partition,sign-off,,,,,,,,closure_signoff.rst,"partition-final-18 with --only power: 91.79 mW in the workload run, the figure the top's configuration states for each partition"
make-signoff-1,both,make signoff,-0.1155,,-0.0282,,,,,closure_signoff.rst,"clean checkout of commit 33e866e with make -j 2 signoff: partition-final-18 again, then the top stopped at -115.5 ps on global routes (the top's own registers up to 758 ps late on partition-final-18's views); no sign-off run started"
partition-power-14,rpb_partition,sign-off,,,,,,,,closure_signoff.rst,"partition-final-14 with --only power: 91.84 mW in the workload run, the figure the top's configuration states for each partition"
handoff-1,both,hand-off,,,,,,,,closure_signoff.rst,"make handoff and make check-handoff on the layouts of make-signoff-2 (commit 39151cb): 14 views of each level, LEF, netlist, GDS labels and the three Liberty views agree; the renamed-pin case fails as it must"
scan-sim-6,both,scan shift simulation,,,,,,,,scan_shift_results.rst,"final netlists of make-signoff-2 (partition-final-14, top-final-17): partition 16 chains of 539 to 540 flops, top 64 chains of 585 to 587; every chain passes the alternating pairs and the walking one"
mbist-sim-6,both,memory test simulation,,,,,,,,mbist_results.rst,"final netlists of make-signoff-2: the partition's 10 macros pass from its own ports; at the top IDCODE and BYPASS, then all 48 macros pass through the TAP; four-state check passes"
ci-2,both,ci,,,,,,,,closure_signoff.rst,"CI on a clean clone of commit 39151cb with an empty HOME, 1,163 s: function checks of both levels (top coverage 99.5% lines and 98.6% branches, mutants 93.3% and 90.0% in control), placement and equivalence of the partition, early sign-off and floorplan checks pass"
signoff-partition-4,rpb_partition,sign-off,0.0022,,0.0024,,0,,88207,closure_signoff.rst,"make-signoff-2 (commit 39151cb, layout partition-final-14), whole run, 2 h 28 min, most of it in the exceptions audit of each mode: SIGNOFF FAIL on record alone (wire length 1.235e6 um against 1.264e6 recorded, 2.3%); 28 checks pass: slack, drc, lvs, ir 0.47% and 0.50% at 91.84 mW, coverage 99.4% lines and 98.6% branches, mutants 28 of 30 and 14 of 20 in control"
top-only-19,rpb_top,sign-off,,,,,,,29844,closure_signoff.rst,"top-final-17 from make-signoff-2 with --only power,ir,drc,lvs,routing,clocks: lvs, routing and clocks (44 of 44) pass; power and ir stopped for want of the partition's report, and were run again as top-power-19"
partition-record-1,rpb_partition,sign-off,,,,,,,,closure_signoff.rst,"make-signoff-2's partition layout with --only routing --record: wire length 1.235e6 um written to runs/signoff.csv"
top-power-19,rpb_top,sign-off,,,,,,,29844,closure_signoff.rst,"top-final-17 from make-signoff-2 with --only power,ir and the partition's report of signoff-partition-4: 401.67 mW; drop 1.00% on VDD and 1.00% on VSS (limit 1.8%)"
top-cross-1,rpb_top,sign-off,,,,,,,29844,closure_signoff.rst,"top-final-17 with --only crossings after the entry for chain ends at scan_out took every register and moved ahead of the qualified entries: crossings pass (signoff-top-3 had failed on chains 4 and 49)"
sram-vias-1,both,final,,,,,,,,closure_signoff.rst,"the final stage removes grid vias within 50 nm of an SRAM's signal pin: 33 in partition-final-14 (bank 3) and 14 in top-final-17; the partition's views are unchanged"
top-eco-1,rpb_top,final,-0.0135,-0.0439,0.0013,,0,,,closure_signoff.rst,"ECO repeaters halfway on eight long nets within the slew margin, legalized in the east strip 114 um off the route, with new slew misses up to 0.45 ns in the west strip; partition 2 and 3's ring_clk pins delayed to their clk pins by slow-corner arrivals (one BUFx12f each, 11 ps at the fast corner): flat shift hold -8 ps at FF; taken back"
top-eco-2,rpb_top,final,-0.0137,-0.0524,0.0017,,0,,,closure_signoff.rst,"ECO delays partitions 2 and 3's ring_clk pins to their clk pins by fast-corner arrivals (one BUFx4 each), no repeaters: flat shift hold passes; slew 0.343 ns at load_slew7911/A in the flow's extraction"
top-only-20,rpb_top,sign-off,-0.0248,-0.7435,0.0067,,,,,closure_signoff.rst,"top-eco-2 with --only slack,electrical: setup -24.8 ps (110 endpoints), hold +6.7 ps, slew 0.398 ns at load_slew7911/A"
top-final-19,rpb_top,final,-0.0131,-0.0442,0.0011,,0,,29845,closure_signoff.rst,"top-final-17's placement and routes with the ECO's ring_clk delays (BUFx4 before partitions 2 and 3), seven nets from partition pins on wide wires and 14 grid vias removed"
top-only-21,rpb_top,sign-off,-0.0237,-0.6516,0.0058,,,,29845,closure_signoff.rst,"top-final-19 with --only slack,electrical: electrical passes in every mode and corner (0.398 ns before); setup -23.7 ps from ingress3_data[1] into partition 3 (102 endpoints), hold +5.8 ps"
checks-8,both,own checks,-0.037,-1.623,0.004,,,,,closure_signoff.rst,"flat timing on partition-final-14 and top-final-19: shift mode passes (+4 ps of hold at fast), setup -37 ps at slow in func, capture and mbist into partition 3's ready registers"
ingress-hold-1,both,sign-off,0.0106,,0.0098,1,0,,90749,closure_signoff.rst,"experiment on a copy: the partition's flow times its ingress inputs against data 40 ps early (runs/ingress_hold_1.diff), so its hold buffers go on the short paths inside; the top placed and routed again on its views meets setup at sign-off (+10.6 ps, hold +9.8 ps) with two new slew misses (0.47 ns, 0.35 ns); not in release 1.0"
make-signoff-3,both,make signoff,,,,,,,,release_1_0.rst,"clean clone of commit 385e09f (v1.0) with make -j 2 signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--release: partition-final-15 (partition-final-14 with trimmed grid vias) and top-final-19 rebuilt exactly"
signoff-partition-5,rpb_partition,sign-off,,,,,,,,release_1_0.rst,"the partition's release run in make-signoff-3, stopped after 34 minutes when the machine ran out of memory"
signoff-top-4,rpb_top,sign-off,-0.0237,-0.6516,0.0058,,0,,29845,release_1_0.rst,"the top's release run in make-signoff-3: SIGNOFF FAIL, 24 passed; slack fails on the open setup miss, record on the cell area; routing stopped by the memory shortage, power, ir and levels without the partition's report"
signoff-partition-6,rpb_partition,sign-off,0.0022,,0.0024,,0,,88206,release_1_0.rst,"the partition's release run again by hand on make-signoff-3: SIGNOFF PASS, 29 passed"
top-only-22,rpb_top,sign-off,,,,,,,29845,release_1_0.rst,"top-final-19 with --only routing, then power,ir,levels on signoff-partition-6's report: all pass, 401.7 mW, 1.00% on both rails"
checks-9,both,own checks,-0.037,-1.623,0.004,,,,,release_1_0.rst,"make checks in make-signoff-3: flat setup -37 ps, hold passes in every mode, skew 99.2 ps, SLVT 17.5% and 5.1%, memory test passes; IR drop at 1.25 times 1.88% run again on the release reports"
handoff-2,both,hand-off,,,,,,,,release_1_0.rst,"make handoff and make check-handoff on make-signoff-3's layouts: pass"
function-top-next,rpb_top,sign-off function,,,,,,,,rtl_freeze_2.rst,"RTL of e66e2be, bench of c869b52, --only bench,mutants,coverage: 17 of 17 runs pass; 99.49% lines, 98.55% branches; mutants 28 of 30 (control 18 of 20)"
function-partition-next,rpb_partition,sign-off function,,,,,,,,rtl_freeze_2.rst,"RTL of e66e2be, bench of c869b52, --only bench,mutants,coverage: 16 of 16 runs pass; 99.37% lines, 98.56% branches; mutants 28 of 30 (control 14 of 20)"
partition-next-1,rpb_partition,final,-0.0048,-0.0048,-0.0054,,,,,closure_second_pass.rst,"release 1.0 flow on the RTL of e66e2be, 4 threads; one-corner figures: setup into ingress_ready[0], hold into purge_descriptor_q[24]; figures read with the constraints before the wires (hold 7.4 ps worse, setup 3.0 ps better on port paths)"
partition-left-hold-1,rpb_partition,final,0.0045,0,-0.0044,,,,,closure_second_pass.rst,"flow holds 10 ps more on south inputs; ECO buffers pins with >=25 ps setup on paths left under 12 ps (178 buffers); one-corner: hold -4.42 ps replay_request[2]; figures read with the constraints before the wires (hold 7.4 ps worse, setup 3.0 ps better on port paths)"
partition-left-hold-2,rpb_partition,final,0.0037,0,-0.0040,,,,,closure_second_pass.rst,"left-hold buffers kept while 5 ps of setup stay, SLVT tried, margin 2 ps: 21 kept, 9 out; one-corner hold -3.99 ps replay_request[4]; figures read with the constraints before the wires (hold 7.4 ps worse, setup 3.0 ps better on port paths)"
partition-left-hold-3,rpb_partition,final,0.0049,0,-0.0040,,,,,closure_second_pass.rst,"as left-hold-2 with margin 6 ps: 21 kept, 59 out; one-corner hold -3.99 ps replay_request[4]; figures read with the constraints before the wires (hold 7.4 ps worse, setup 3.0 ps better on port paths)"
partition-left-hold-4,rpb_partition,final,0.0049,0,-0.0023,,,,,closure_second_pass.rst,"as left-hold-3 keeping 2 ps of setup: 24 kept, 57 out; one-corner hold -2.31 ps replay_request[4] from replay_port[1]; figures read with the constraints before the wires (hold 7.4 ps worse, setup 3.0 ps better on port paths)"
top-next-1,rpb_top,global route,-0.0474,,,,,,,closure_second_pass.rst,"PARTITION_LATENCY 246 on partition-left-hold-1: route stage stopped, -47.4 ps at global route into partition 2's ingress pins against the -40 ps bound"
partition-no-south-margin-1,rpb_partition,final,-0.0105,,0.0059,,,,,closure_second_pass.rst,"the flow without the 10 ps south hold margin, with the left-hold step, 4 threads; read after the wires on the flow's extraction: setup -10.5 ps into ingress_ready[0], hold +5.9 ps; 44 hold buffers spared on setup paths; the same layout again at 8 threads"
partition-left-hold-5,rpb_partition,final,0.0003,0,-0.0018,0,0,11444,90821,closure_second_pass.rst,"the clean rebuild's partition in make-signoff-4 (commit af32d4c): left-hold buffers kept while 1 ps of setup stays, 26 kept, 52 out; flow figures with 10 ps more hold asked on south inputs"
top-final-20,rpb_top,final,-0.0125,-0.3387,-0.0137,0,0,3652,31708,closure_second_pass.rst,"the clean rebuild's top in make-signoff-4 on partition-left-hold-5's views: 7,360 hold buffers; one BUFx12f before partition 1's clock pin"
signoff-partition-7,rpb_partition,sign-off,-0.0020,-0.0101,0.0077,,0,11444,90821,closure_second_pass.rst,"the partition's whole run in make-signoff-4: SIGNOFF FAIL, 27 passed; slack fails on 8 south purge paths, record on synth_cells and wire length recorded from the release 1.0 layout; 92.10 mW, IR 0.50%"
signoff-top-5,rpb_top,sign-off,-0.0158,-0.398,-0.0137,,0,3652,31708,closure_second_pass.rst,"the top's whole run in make-signoff-4: SIGNOFF FAIL, 26 passed; slack open (setup into partition 2, hold into partition 1), electrical fails on two slews of 0.331 ns, levels on the partition's verdict, record on figures of the release 1.0 layout; 403.5 mW, IR 1.00%"
checks-10,both,own checks,-0.0278,-0.473,-0.0047,,,,,closure_second_pass.rst,"make checks in make-signoff-4: flat setup -27.8 ps, hold -4.7 ps (shift -1.6 ps); skew 83.5 ps and 66.3 ps through the hierarchy; SLVT 18.4% and 8.3%; IR at 1.25 times 1.88%; memory test, scan and TDO select pass"
make-signoff-4,both,make signoff,,,,,,,,closure_second_pass.rst,"clean clone of af32d4c, make -j 2 signoff THREADS=8 SIGNOFF_JOBS=11, 21:14 to 23:12; brought to 7f78843 (the partition's power in the top's configuration) before the top's run; netlist simulations pass at both levels"
top-left-hold-1,rpb_top,eco,,,,,38,,,closure_second_pass.rst,"copy of top-final-20 with the ECO's left-hold step at the top (margin 10 ps, setup 10 ps, keep 1 ps): 8 buffers kept, 22 taken out for setup; the ECO's detailed route left 38 violations and extraction stopped on 40 shorts, so it was not judged further"
partition-record-2,rpb_partition,sign-off,,,,,,,,closure_second_pass.rst,"--record --only size,routing on partition-left-hold-5: synth_cells 71,690 and wire length 1.2772e6 um recorded"
handoff-3,both,hand-off,,,,,,,,closure_second_pass.rst,"make handoff and make check-handoff on make-signoff-4's layouts: every view of both levels present, LEF, netlist, GDS labels and Liberty agree; the partition's views rebuilt identical"
top-record-2,rpb_top,sign-off,,,,,,,,closure_second_pass.rst,"--record --only placement,routing,power on top-final-20: cell area 3,652 um2, wire length 4.746e5 um and 403.5 mW recorded"
verify-1,both,rebuild,,,,,,,,closure_second_pass.rst,"make gds-partition views-partition gds-top THREADS=8 on a clean clone of 59b8a2c: final netlists and DEFs of both levels identical to make-signoff-4's; the GDS files differ only in the date stamps of their library and structure headers"
partition-gates-1,rpb_partition,final,-0.0068,-0.0829,-0.0067,,,23710,,repairs_after_e66e2be.rst,"the flow's final timing of the partition with 36 clock gates, old south budget, RTL of e66e2be with the ring-side repairs"
partition-south-budget-1,rpb_partition,final,0.0112,0,0.0070,,,,,repairs_after_e66e2be.rst,"as partition-gates-1 with the south inputs at 760 ps outside and at least 20 ps after the mean; global route -23.3 ps"
partition-repair-trial-1,rpb_partition,final,0.0136,0,0.0063,,,23383,,repairs_after_e66e2be.rst,"trial of an unfinished ingress and staging repair, one constant of the staging hold before the kept one; global route -47.6 ps"
top-south-slack-1,rpb_top,timing,,,,,,,,repairs_after_e66e2be.rst,"one-corner sessions of the top of b626d08: south inputs into the partitions +124.2 ps setup at SS, +46.8 ps hold at FF"
top-ir-array-3,rpb_top,sign-off,,,,,,,,repairs_after_e66e2be.rst,"--only ir on the top of b626d08 with one shared 50 um bump array and the old straps: 2.17% VDD, 2.34% VSS"
top-ir-array-4,rpb_top,sign-off,,,,,,,,repairs_after_e66e2be.rst,"--only ir with 0.44 um M8 and M9 straps at 0.08 um spacing: 1.97% VDD, 2.01% VSS"
top-ir-array-5,rpb_top,sign-off,,,,,,,,repairs_after_e66e2be.rst,"feed points every 2 um along each pad's straps; stopped unfinished, no figure"
make-signoff-6,rpb_partition,sign-off,-0.0287,-4.741,,,,23701,69386,repairs_after_e66e2be.rst,"layout of b507ec1; groups bench, crossings, slack, electrical, power, IR only; bench 14 of 16, clock slew 0.337 ns, 91.36 mW, IR 0.56%"
make-signoff-6,rpb_top,sign-off,-0.0204,-0.615,-0.0419,,7941,178597,,repairs_after_e66e2be.rst,"layout of b507ec1 with EXTRACT_WITH_FAULTS=1; groups slack and electrical only; ECO stage left 7,941 router violations; flat timing func: -74.5 ps setup, -15.2 ps hold"
