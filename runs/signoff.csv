name,figure,value
ulc_lane,bench_eb_high_water_lane0,1
ulc_lane,bench_eb_high_water_lane1,1
ulc_lane,bench_eb_high_water_lane2,1
ulc_lane,bench_eb_high_water_lane3,1
ulc_lane,bench_mre_per_s,1221.1
ulc_lane,bench_pool_high_water,666
ulc_lane,cell_area_um2,4972.8
ulc_lane,core_area_um2,7706.17
ulc_lane,die_area_um2,7791.55
ulc_lane,excepted_endpoints,17497
ulc_lane,exceptions,18
ulc_lane,hold_slack_ns,0.00881
ulc_lane,max_delays_ns,1.08
ulc_lane,period_ns,0.904224
ulc_lane,power_mw,7.72012
ulc_lane,setup_slack_ns,0.032783
ulc_lane,synth_cells,24381
ulc_lane,timed_endpoints,32316
ulc_lane,wire_length_um,128785
ulc_top,bench_eb_high_water_lane0,1
ulc_top,bench_eb_high_water_lane1,1
ulc_top,bench_eb_high_water_lane2,1
ulc_top,bench_eb_high_water_lane3,1
ulc_top,bench_mre_per_s,1221.1
ulc_top,bench_pool_high_water,666
ulc_top,cell_area_um2,13130.6
ulc_top,core_area_um2,96793.5
ulc_top,die_area_um2,97120.3
ulc_top,excepted_endpoints,28900
ulc_top,exceptions,16
ulc_top,hold_slack_ns,0.011426
ulc_top,max_delays_ns,0.7
ulc_top,period_ns,0.904224
ulc_top,power_mw,147.616
ulc_top,setup_slack_ns,0.006138
ulc_top,synth_cells,67398
ulc_top,timed_endpoints,70377
ulc_top,wire_length_um,1.41849e+06
