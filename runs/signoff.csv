name,figure,value
khovsgol_sf,bench_lookups_per_kcycle,1000
khovsgol_sf,bench_result_latency_cycles,6
khovsgol_sf,cell_area_um2,827805
khovsgol_sf,core_area_um2,3.29449e+06
khovsgol_sf,die_area_um2,3.32559e+06
khovsgol_sf,excepted_endpoints,325
khovsgol_sf,exceptions,11
khovsgol_sf,hold_slack_ns,0.030323
khovsgol_sf,max_delays_ns,76.94
khovsgol_sf,period_ns,8.47
khovsgol_sf,power_mw,74.765
khovsgol_sf,setup_slack_ns,0.092071
khovsgol_sf,synth_cells,41516
khovsgol_sf,timed_endpoints,26166
khovsgol_sf,wire_length_um,4.40275e+06
khovsgol_sf_eco1,bench_lookups_per_kcycle,1000
khovsgol_sf_eco1,bench_result_latency_cycles,6
khovsgol_sf_eco1,cell_area_um2,805844
khovsgol_sf_eco1,core_area_um2,3.29306e+06
khovsgol_sf_eco1,die_area_um2,3.32416e+06
khovsgol_sf_eco1,excepted_endpoints,324
khovsgol_sf_eco1,exceptions,10
khovsgol_sf_eco1,hold_slack_ns,0.03225
khovsgol_sf_eco1,max_delays_ns,48.47
khovsgol_sf_eco1,period_ns,8.47
khovsgol_sf_eco1,power_mw,74.353
khovsgol_sf_eco1,setup_slack_ns,0.065605
khovsgol_sf_eco1,synth_cells,41394
khovsgol_sf_eco1,timed_endpoints,26144
khovsgol_sf_eco1,wire_length_um,4.257e+06
khovsgol_sf_eco2,bench_lookups_per_kcycle,1000
khovsgol_sf_eco2,bench_result_latency_cycles,6
khovsgol_sf_eco2,cell_area_um2,788809
khovsgol_sf_eco2,core_area_um2,3.29306e+06
khovsgol_sf_eco2,die_area_um2,3.32416e+06
khovsgol_sf_eco2,excepted_endpoints,328
khovsgol_sf_eco2,exceptions,10
khovsgol_sf_eco2,hold_slack_ns,0.031149
khovsgol_sf_eco2,max_delays_ns,48.47
khovsgol_sf_eco2,period_ns,8.47
khovsgol_sf_eco2,power_mw,74.1179
khovsgol_sf_eco2,setup_slack_ns,0.04474
khovsgol_sf_eco2,synth_cells,41394
khovsgol_sf_eco2,timed_endpoints,26146
khovsgol_sf_eco2,wire_length_um,4.25529e+06
