name,figure,value
sundew_enc,bench_latency_cycles,9
sundew_enc,bench_throughput_pct,100
sundew_enc,cell_area_um2,17889.5
sundew_enc,core_area_um2,57582.8
sundew_enc,die_area_um2,59717.3
sundew_enc,excepted_endpoints,0
sundew_enc,exceptions,4
sundew_enc,hold_slack_ns,0.002894
sundew_enc,period_ns,1
sundew_enc,power_mw,49.9684
sundew_enc,setup_slack_ns,0.017789
sundew_enc,synth_cells,107221
sundew_enc,timed_endpoints,101642
sundew_enc,wire_length_um,1.16433e+06
