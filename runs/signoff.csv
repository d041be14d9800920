name,figure,value
ashtarak_ctx,bench_latency_max_cycles,6
ashtarak_ctx,bench_latency_min_cycles,6
ashtarak_ctx,bench_symbol_cycles,20750
ashtarak_ctx,bench_tile_cycles,256
ashtarak_ctx,cell_area_um2,499664
ashtarak_ctx,core_area_um2,5.88736e+06
ashtarak_ctx,die_area_um2,5.99718e+06
ashtarak_ctx,excepted_endpoints,51842
ashtarak_ctx,exceptions,27
ashtarak_ctx,hold_slack_ns,0.057716
ashtarak_ctx,latency_spread_cycles,0
ashtarak_ctx,max_delays_ns,11.322
ashtarak_ctx,period_ns,11.322
ashtarak_ctx,power_mw,167.75
ashtarak_ctx,setup_slack_ns,0.20944
ashtarak_ctx,synth_cells,36816
ashtarak_ctx,timed_endpoints,73745
ashtarak_ctx,wire_length_um,3.71929e+06
