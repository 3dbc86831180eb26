name,figure,value
kpse,bench_ctu_cycles,5878
kpse,cell_area_um2,11592.9
kpse,core_area_um2,24147.4
kpse,die_area_um2,25600.1
kpse,excepted_endpoints,372
kpse,exceptions,16
kpse,hold_slack_ns,0.009119
kpse,max_delays_ns,16
kpse,period_ns,1
kpse,power_mw,60.0954
kpse,setup_slack_ns,0.065531
kpse,synth_cells,54888
kpse,timed_endpoints,64170
kpse,wire_length_um,512342
