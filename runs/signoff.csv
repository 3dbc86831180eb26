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
kpse,cell_area_um2,10725.8
kpse,core_area_um2,24041.4
kpse,die_area_um2,25545.1
kpse,excepted_endpoints,808
kpse,exceptions,9
kpse,hold_slack_ns,0.004995
kpse,max_delays_ns,16
kpse,period_ns,1
kpse,power_mw,44.8044
kpse,setup_slack_ns,0.060138
kpse,synth_cells,54006
kpse,timed_endpoints,79430
kpse,wire_length_um,438576
kpse-eco-select_split,bench_ctu_blocks_0,1744
kpse-eco-select_split,bench_ctu_blocks_1,1736
kpse-eco-select_split,bench_ctu_blocks_2,1744
kpse-eco-select_split,bench_ctu_blocks_3,1744
kpse-eco-select_split,bench_ctu_blocks_4,1736
kpse-eco-select_split,bench_ctu_blocks_5,1744
kpse-eco-select_split,bench_ctu_blocks_6,1736
kpse-eco-select_split,bench_ctu_blocks_7,1736
kpse-eco-select_split,bench_ctu_cycles,6960
kpse-eco-select_split,bench_cut_late,0
kpse-eco-select_split,bench_cut_timed,1
kpse-eco-select_split,bench_min_steady_blocks,1736
kpse-eco-select_split,bench_sched_ctu_cycles,7030
kpse-eco-select_split,bench_sched_cycles,6638
kpse-eco-select_split,bench_sched_span,7858
kpse-eco-select_split,bench_steady_from_ns,23591
kpse-eco-select_split,bench_steady_to_ns,58391
kpse-eco-select_split,cell_area_um2,10629.3
kpse-eco-select_split,core_area_um2,24041.4
kpse-eco-select_split,die_area_um2,25545.1
kpse-eco-select_split,excepted_endpoints,808
kpse-eco-select_split,exceptions,9
kpse-eco-select_split,hold_slack_ns,0.005066
kpse-eco-select_split,max_delays_ns,16
kpse-eco-select_split,period_ns,1
kpse-eco-select_split,power_mw,56.879
kpse-eco-select_split,setup_slack_ns,0.063769
kpse-eco-select_split,synth_cells,54052
kpse-eco-select_split,timed_endpoints,79106
kpse-eco-select_split,wire_length_um,423182
kpse_1200,bench_ctu_blocks_0,1750
kpse_1200,bench_ctu_blocks_1,1736
kpse_1200,bench_ctu_blocks_2,1744
kpse_1200,bench_ctu_blocks_3,1744
kpse_1200,bench_ctu_blocks_4,1740
kpse_1200,bench_ctu_blocks_5,1744
kpse_1200,bench_ctu_blocks_6,1736
kpse_1200,bench_ctu_blocks_7,1744
kpse_1200,bench_ctu_cycles,6968
kpse_1200,bench_cut_late,0
kpse_1200,bench_cut_timed,2
kpse_1200,bench_min_steady_blocks,1736
kpse_1200,bench_sched_ctu_cycles,5682
kpse_1200,bench_sched_cycles,6638
kpse_1200,bench_sched_span,7204
kpse_1200,bench_steady_from_ns,19761
kpse_1200,bench_steady_to_ns,48818
kpse_1200,cell_area_um2,10795.7
kpse_1200,core_area_um2,24041.4
kpse_1200,die_area_um2,25545.1
kpse_1200,excepted_endpoints,808
kpse_1200,exceptions,9
kpse_1200,hold_slack_ns,0.005022
kpse_1200,max_delays_ns,16.833
kpse_1200,period_ns,0.833
kpse_1200,power_mw,53.4831
kpse_1200,setup_slack_ns,0.001772
kpse_1200,synth_cells,54428
kpse_1200,timed_endpoints,79430
kpse_1200,wire_length_um,443153
kpse_tall,bench_ctu_blocks_0,1744
kpse_tall,bench_ctu_blocks_1,1736
kpse_tall,bench_ctu_blocks_2,1744
kpse_tall,bench_ctu_blocks_3,1744
kpse_tall,bench_ctu_blocks_4,1736
kpse_tall,bench_ctu_blocks_5,1744
kpse_tall,bench_ctu_blocks_6,1736
kpse_tall,bench_ctu_blocks_7,1736
kpse_tall,bench_ctu_cycles,6960
kpse_tall,bench_cut_late,0
kpse_tall,bench_cut_timed,1
kpse_tall,bench_min_steady_blocks,1736
kpse_tall,bench_sched_ctu_cycles,7030
kpse_tall,bench_sched_cycles,6638
kpse_tall,bench_sched_span,7858
kpse_tall,bench_steady_from_ns,23591
kpse_tall,bench_steady_to_ns,58391
kpse_tall,cell_area_um2,10747.3
kpse_tall,core_area_um2,23931.6
kpse_tall,die_area_um2,25426.6
kpse_tall,excepted_endpoints,808
kpse_tall,exceptions,9
kpse_tall,hold_slack_ns,0.004381
kpse_tall,max_delays_ns,16
kpse_tall,period_ns,1
kpse_tall,power_mw,45.0774
kpse_tall,setup_slack_ns,0.061762
kpse_tall,synth_cells,54006
kpse_tall,timed_endpoints,79430
kpse_tall,wire_length_um,463374
