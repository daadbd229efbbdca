name,figure,value
hdrf_quad,bench_flood_drops,0
hdrf_quad,bench_flood_rate,2
hdrf_quad,cell_area_um2,18089.6
hdrf_quad,core_area_um2,34317.4
hdrf_quad,die_area_um2,35174.9
hdrf_quad,excepted_endpoints,8762
hdrf_quad,exceptions,16
hdrf_quad,hold_slack_ns,0.00955
hdrf_quad,max_delays_ns,18.2092
hdrf_quad,period_ns,0.7092
hdrf_quad,power_mw,124.887
hdrf_quad,setup_slack_ns,0.012239
hdrf_quad,synth_cells,103089
hdrf_quad,timed_endpoints,102235
hdrf_quad,wire_length_um,560962
hdrf_top,bench_flood_drops,0
hdrf_top,bench_flood_rate,2
hdrf_top,cell_area_um2,7748.28
hdrf_top,core_area_um2,180243
hdrf_top,die_area_um2,221253
hdrf_top,excepted_endpoints,899
hdrf_top,exceptions,19
hdrf_top,hold_slack_ns,0.008884
hdrf_top,max_delays_ns,20.7184
hdrf_top,period_ns,0.7092
hdrf_top,power_mw,58.0257
hdrf_top,setup_slack_ns,0.011478
hdrf_top,synth_cells,39963
hdrf_top,timed_endpoints,48976
hdrf_top,wire_length_um,411743
