name,figure,value
gyrfalcon_pucch,bench_result_latency_cycles,1369
gyrfalcon_pucch,bench_steady_end_ns,1.30454e+06
gyrfalcon_pucch,bench_steady_start_ns,178916
gyrfalcon_pucch,bench_subframe_cycles,19143
gyrfalcon_pucch,cell_area_um2,1.419e+06
gyrfalcon_pucch,core_area_um2,5.7463e+06
gyrfalcon_pucch,die_area_um2,5.85279e+06
gyrfalcon_pucch,excepted_endpoints,23124
gyrfalcon_pucch,exceptions,20
gyrfalcon_pucch,hold_slack_ns,0.042492
gyrfalcon_pucch,max_delays_ns,68.4005
gyrfalcon_pucch,period_ns,8.4005
gyrfalcon_pucch,power_mw,39.8389
gyrfalcon_pucch,setup_slack_ns,0.100639
gyrfalcon_pucch,synth_cells,50400
gyrfalcon_pucch,timed_endpoints,70327
gyrfalcon_pucch,wire_length_um,6.69425e+06
gyrfalcon_pucch_eco,bench_result_latency_cycles,1369
gyrfalcon_pucch_eco,bench_steady_end_ns,1.30454e+06
gyrfalcon_pucch_eco,bench_steady_start_ns,178916
gyrfalcon_pucch_eco,bench_subframe_cycles,19143
gyrfalcon_pucch_eco,cell_area_um2,1.41905e+06
gyrfalcon_pucch_eco,core_area_um2,5.7463e+06
gyrfalcon_pucch_eco,die_area_um2,5.85279e+06
gyrfalcon_pucch_eco,eco_touched_pct,0.0210452
gyrfalcon_pucch_eco,excepted_endpoints,23124
gyrfalcon_pucch_eco,exceptions,20
gyrfalcon_pucch_eco,hold_slack_ns,0.041714
gyrfalcon_pucch_eco,max_delays_ns,68.138
gyrfalcon_pucch_eco,period_ns,8.138
gyrfalcon_pucch_eco,power_mw,41.0952
gyrfalcon_pucch_eco,setup_slack_ns,0.028423
gyrfalcon_pucch_eco,synth_cells,50400
gyrfalcon_pucch_eco,timed_endpoints,70327
gyrfalcon_pucch_eco,wire_length_um,6.6943e+06
