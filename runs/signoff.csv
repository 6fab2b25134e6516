name,figure,value
re_lane,bench_cycles_per_mb,375
re_lane,cell_area_um2,8219.2
re_lane,core_area_um2,16912.8
re_lane,die_area_um2,17489
re_lane,excepted_endpoints,0
re_lane,exceptions,2
re_lane,hold_slack_ns,0.009169
re_lane,period_ns,1.111
re_lane,power_mw,30.8932
re_lane,setup_slack_ns,0.022276
re_lane,synth_cells,59545
re_lane,timed_endpoints,32898
re_lane,wire_length_um,350400
re_top,bench_cycles_per_mb,375
re_top,cell_area_um2,5189.05
re_top,core_area_um2,138885
re_top,die_area_um2,140598
re_top,excepted_endpoints,868
re_top,exceptions,17
re_top,hold_slack_ns,0.005364
re_top,max_delays_ns,54.444
re_top,period_ns,1.111
re_top,power_mw,166.415
re_top,setup_slack_ns,0.025348
re_top,synth_cells,22425
re_top,timed_endpoints,33067
re_top,wire_length_um,379131
