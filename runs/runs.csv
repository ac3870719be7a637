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
