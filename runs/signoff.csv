name,figure,value
hdrf_quad,bench_flood_drops,0
hdrf_quad,bench_flood_rate,2
hdrf_quad,cell_area_um2,18667.8
hdrf_quad,core_area_um2,34317.4
hdrf_quad,die_area_um2,35174.9
hdrf_quad,excepted_endpoints,8762
hdrf_quad,exceptions,16
hdrf_quad,hold_slack_ns,0.009237
hdrf_quad,max_delays_ns,18.2092
hdrf_quad,period_ns,0.7092
hdrf_quad,power_mw,126.96
hdrf_quad,setup_slack_ns,0.051096
hdrf_quad,synth_cells,106583
hdrf_quad,timed_endpoints,103251
hdrf_quad,wire_length_um,566125
hdrf_quad_1500,bench_flood_drops,0
hdrf_quad_1500,bench_flood_rate,2
hdrf_quad_1500,cell_area_um2,18667.8
hdrf_quad_1500,core_area_um2,34317.4
hdrf_quad_1500,die_area_um2,35174.9
hdrf_quad_1500,excepted_endpoints,8762
hdrf_quad_1500,exceptions,16
hdrf_quad_1500,hold_slack_ns,0.009237
hdrf_quad_1500,max_delays_ns,18.1667
hdrf_quad_1500,period_ns,0.6667
hdrf_quad_1500,power_mw,133.361
hdrf_quad_1500,setup_slack_ns,0.008596
hdrf_quad_1500,synth_cells,106583
hdrf_quad_1500,timed_endpoints,103251
hdrf_quad_1500,wire_length_um,566125
hdrf_top,bench_flood_drops,0
hdrf_top,bench_flood_rate,2
hdrf_top,cell_area_um2,8698.62
hdrf_top,core_area_um2,216890
hdrf_top,die_area_um2,221253
hdrf_top,excepted_endpoints,917
hdrf_top,exceptions,19
hdrf_top,hold_slack_ns,0.009817
hdrf_top,max_delays_ns,20.7184
hdrf_top,period_ns,0.7092
hdrf_top,power_mw,570.118
hdrf_top,setup_slack_ns,0.048456
hdrf_top,synth_cells,44592
hdrf_top,timed_endpoints,55048
hdrf_top,wire_length_um,459544
hdrf_top_1500,bench_flood_drops,0
hdrf_top_1500,bench_flood_rate,2
hdrf_top_1500,cell_area_um2,8698.62
hdrf_top_1500,core_area_um2,216890
hdrf_top_1500,die_area_um2,221253
hdrf_top_1500,excepted_endpoints,917
hdrf_top_1500,exceptions,19
hdrf_top_1500,hold_slack_ns,0.009817
hdrf_top_1500,max_delays_ns,20.6334
hdrf_top_1500,period_ns,0.6667
hdrf_top_1500,power_mw,598.791
hdrf_top_1500,setup_slack_ns,0.005956
hdrf_top_1500,synth_cells,44592
hdrf_top_1500,timed_endpoints,55048
hdrf_top_1500,wire_length_um,459544
hdrf_top_eco1,bench_flood_drops,0
hdrf_top_eco1,bench_flood_rate,2
hdrf_top_eco1,cell_area_um2,7854.3
hdrf_top_eco1,core_area_um2,216890
hdrf_top_eco1,die_area_um2,221253
hdrf_top_eco1,excepted_endpoints,917
hdrf_top_eco1,exceptions,19
hdrf_top_eco1,hold_slack_ns,0.008511
hdrf_top_eco1,max_delays_ns,20.7184
hdrf_top_eco1,period_ns,0.7092
hdrf_top_eco1,power_mw,564.389
hdrf_top_eco1,setup_slack_ns,0.014045
hdrf_top_eco1,synth_cells,38272
hdrf_top_eco1,timed_endpoints,48988
hdrf_top_eco1,wire_length_um,422264
