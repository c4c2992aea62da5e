name,figure,value
motion_estimator,bench_cycles_per_block,2128
motion_estimator,bench_cycles_per_block_interior,1278
motion_estimator,cell_area_um2,15781.9
motion_estimator,core_area_um2,58923.7
motion_estimator,die_area_um2,59998.6
motion_estimator,excepted_endpoints,912
motion_estimator,exceptions,10
motion_estimator,hold_slack_ns,0.000609
motion_estimator,max_delays_ns,1
motion_estimator,period_ns,1
motion_estimator,power_mw,114.973
motion_estimator,setup_slack_ns,0.010006
motion_estimator,synth_cells,100896
motion_estimator,timed_endpoints,72874
motion_estimator,wire_length_um,785264
motion_estimator_revb,bench_cycles_per_block,2139
motion_estimator_revb,bench_cycles_per_block_interior,1278
motion_estimator_revb,cell_area_um2,15781.9
motion_estimator_revb,core_area_um2,58923.7
motion_estimator_revb,die_area_um2,59998.6
motion_estimator_revb,excepted_endpoints,916
motion_estimator_revb,exceptions,10
motion_estimator_revb,hold_slack_ns,0.000609
motion_estimator_revb,max_delays_ns,1
motion_estimator_revb,period_ns,1
motion_estimator_revb,power_mw,114.892
motion_estimator_revb,setup_slack_ns,0.010006
motion_estimator_revb,synth_cells,100988
motion_estimator_revb,timed_endpoints,72878
motion_estimator_revb,wire_length_um,785474
