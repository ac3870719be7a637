name,figure,value
rpb_partition,bench_egress_beats_per_kcycle,997.1
rpb_partition,bench_ingress_beats_per_kcycle,993.1
rpb_partition,bench_mbist_cycles,2700
rpb_partition,bench_pass_through_latency_cycles,3
rpb_partition,bench_purges_per_kcycle,993
rpb_partition,bench_replay_beats_per_kcycle,2
rpb_partition,cell_area_um2,12089
rpb_partition,core_area_um2,41887.8
rpb_partition,die_area_um2,42830.2
rpb_partition,excepted_endpoints,494
rpb_partition,exceptions,17
rpb_partition,hold_slack_ns,0.005333
rpb_partition,max_delays_ns,11
rpb_partition,period_ns,1
rpb_partition,power_mw,95.0575
rpb_partition,setup_slack_ns,0.011485
rpb_partition,synth_cells,70768
rpb_partition,timed_endpoints,89800
rpb_partition,wire_length_um,1.25972e+06
rpb_top,bench_egress_beats_per_kcycle,997.5
rpb_top,bench_ingress_beats_per_kcycle,993.5
rpb_top,bench_mbist_cycles,2700
rpb_top,bench_pass_through_latency_cycles,3
rpb_top,bench_purges_per_kcycle,993.7
rpb_top,bench_replay_beats_per_kcycle,2
rpb_top,cell_area_um2,3652.3
rpb_top,core_area_um2,209735
rpb_top,die_area_um2,211873
rpb_top,excepted_endpoints,1658
rpb_top,exceptions,26
rpb_top,hold_slack_ns,0.004943
rpb_top,max_delays_ns,11
rpb_top,period_ns,1
rpb_top,power_mw,403.52
rpb_top,setup_slack_ns,-0.012679
rpb_top,synth_cells,16262
rpb_top,timed_endpoints,45160
rpb_top,wire_length_um,474585
