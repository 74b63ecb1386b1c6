name,figure,value
santolina_corr,bench_dropped_samples,0
santolina_corr,cell_area_um2,1.82413e+06
santolina_corr,core_area_um2,3.98338e+06
santolina_corr,die_area_um2,7.31162e+06
santolina_corr,excepted_endpoints,31462
santolina_corr,exceptions,15
santolina_corr,hold_slack_ns,0.050763
santolina_corr,max_delays_ns,21.812
santolina_corr,period_ns,7.272
santolina_corr,power_mw,175.9
santolina_corr,setup_slack_ns,0.075991
santolina_corr,synth_cells,68330
santolina_corr,timed_endpoints,158639
santolina_corr,wire_length_um,8.1774e+06
