name,figure,value
ashtarak_ctx,bench_latency_max_cycles,6
ashtarak_ctx,bench_latency_min_cycles,6
ashtarak_ctx,bench_symbol_cycles,20750
ashtarak_ctx,bench_tile_cycles,256
ashtarak_ctx,cell_area_um2,506881
ashtarak_ctx,core_area_um2,5.88972e+06
ashtarak_ctx,die_area_um2,5.99957e+06
ashtarak_ctx,excepted_endpoints,52160
ashtarak_ctx,exceptions,27
ashtarak_ctx,hold_slack_ns,0.04812
ashtarak_ctx,latency_spread_cycles,0
ashtarak_ctx,max_delays_ns,11.322
ashtarak_ctx,period_ns,11.322
ashtarak_ctx,power_mw,168.124
ashtarak_ctx,setup_slack_ns,0.162499
ashtarak_ctx,synth_cells,36924
ashtarak_ctx,timed_endpoints,73914
ashtarak_ctx,wire_length_um,3.78584e+06
