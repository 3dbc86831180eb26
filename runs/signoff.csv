name,figure,value
kpse,bench_ctu_blocks_0,1744
kpse,bench_ctu_blocks_1,1736
kpse,bench_ctu_blocks_2,1744
kpse,bench_ctu_blocks_3,1744
kpse,bench_ctu_blocks_4,1736
kpse,bench_ctu_blocks_5,1744
kpse,bench_ctu_blocks_6,1736
kpse,bench_ctu_blocks_7,1736
kpse,bench_ctu_cycles,6960
kpse,bench_cut_late,0
kpse,bench_cut_timed,1
kpse,bench_min_steady_blocks,1736
kpse,bench_sched_ctu_cycles,7030
kpse,bench_sched_cycles,6638
kpse,bench_sched_span,7858
kpse,bench_steady_from_ns,23591
kpse,bench_steady_to_ns,58391
kpse,cell_area_um2,10629.2
kpse,core_area_um2,24041.4
kpse,die_area_um2,25545.1
kpse,excepted_endpoints,808
kpse,exceptions,9
kpse,hold_slack_ns,0.004963
kpse,max_delays_ns,16
kpse,period_ns,1
kpse,power_mw,56.8791
kpse,setup_slack_ns,0.063769
kpse,synth_cells,54052
kpse,timed_endpoints,79106
kpse,wire_length_um,423157
