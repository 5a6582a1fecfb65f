name,figure,value
gyrfalcon_pucch,bench_result_latency_cycles,1361
gyrfalcon_pucch,bench_steady_end_ns,1.28841e+06
gyrfalcon_pucch,bench_steady_start_ns,176900
gyrfalcon_pucch,bench_subframe_cycles,18903
gyrfalcon_pucch,cell_area_um2,1.40709e+06
gyrfalcon_pucch,core_area_um2,5.7463e+06
gyrfalcon_pucch,die_area_um2,5.85279e+06
gyrfalcon_pucch,excepted_endpoints,22480
gyrfalcon_pucch,exceptions,20
gyrfalcon_pucch,hold_slack_ns,-0.365352
gyrfalcon_pucch,max_delays_ns,68.4005
gyrfalcon_pucch,period_ns,8.4005
gyrfalcon_pucch,power_mw,43.1567
gyrfalcon_pucch,setup_slack_ns,-0.739919
gyrfalcon_pucch,synth_cells,49335
gyrfalcon_pucch,timed_endpoints,68391
gyrfalcon_pucch,wire_length_um,6.8811e+06
