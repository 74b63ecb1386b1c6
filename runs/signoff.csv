name,figure,value
santolina_corr,bench_dropped_samples,0
santolina_corr,cell_area_um2,1.84541e+06
santolina_corr,core_area_um2,3.98338e+06
santolina_corr,die_area_um2,7.31162e+06
santolina_corr,excepted_endpoints,32032
santolina_corr,exceptions,15
santolina_corr,hold_slack_ns,0.028347
santolina_corr,max_delays_ns,21.812
santolina_corr,period_ns,7.272
santolina_corr,power_mw,175.536
santolina_corr,setup_slack_ns,0.009576
santolina_corr,synth_cells,68452
santolina_corr,timed_endpoints,158912
santolina_corr,wire_length_um,8.16033e+06
