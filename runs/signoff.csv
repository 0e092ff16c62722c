name,figure,value
ulc_lane,bench_eb_high_water_lane0,1
ulc_lane,bench_eb_high_water_lane1,1
ulc_lane,bench_eb_high_water_lane2,1
ulc_lane,bench_eb_high_water_lane3,1
ulc_lane,bench_mre_per_s,1221.1
ulc_lane,bench_pool_high_water,666
ulc_lane,cell_area_um2,4915.03
ulc_lane,core_area_um2,7706.17
ulc_lane,die_area_um2,7791.55
ulc_lane,excepted_endpoints,17502
ulc_lane,exceptions,18
ulc_lane,hold_slack_ns,0.007981
ulc_lane,max_delays_ns,1.08
ulc_lane,period_ns,0.904224
ulc_lane,power_mw,7.50078
ulc_lane,setup_slack_ns,0.023845
ulc_lane,synth_cells,24368
ulc_lane,timed_endpoints,32321
ulc_lane,wire_length_um,127329
ulc_top,bench_eb_high_water_lane0,1
ulc_top,bench_eb_high_water_lane1,1
ulc_top,bench_eb_high_water_lane2,1
ulc_top,bench_eb_high_water_lane3,1
ulc_top,bench_mre_per_s,1221.1
ulc_top,bench_pool_high_water,666
ulc_top,cell_area_um2,15932.5
ulc_top,core_area_um2,103522
ulc_top,die_area_um2,103860
ulc_top,excepted_endpoints,34742
ulc_top,exceptions,16
ulc_top,hold_slack_ns,0.010304
ulc_top,max_delays_ns,0.7
ulc_top,period_ns,0.904224
ulc_top,power_mw,147.243
ulc_top,setup_slack_ns,0.046513
ulc_top,synth_cells,90182
ulc_top,timed_endpoints,84980
ulc_top,wire_length_um,1.36473e+06
