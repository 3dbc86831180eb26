name,figure,value
kpse,bench_ctu_cycles,5867
kpse,cell_area_um2,11286.8
kpse,core_area_um2,23935.6
kpse,die_area_um2,25490
kpse,excepted_endpoints,372
kpse,exceptions,16
kpse,hold_slack_ns,0.010121
kpse,max_delays_ns,16
kpse,period_ns,1
kpse,power_mw,57.222
kpse,setup_slack_ns,0.080849
kpse,synth_cells,54846
kpse,timed_endpoints,61652
kpse,wire_length_um,454987
