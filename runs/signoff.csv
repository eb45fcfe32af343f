name,figure,value
vxu_tile,bench_cycles,3211
vxu_tile,bench_latency_cycles,17
vxu_tile,bench_results_per_cycle,16
vxu_tile,bench_window_end_ns,2895.62
vxu_tile,bench_window_start_ns,148.33
vxu_tile,cell_area_um2,3822.5
vxu_tile,core_area_um2,6218.78
vxu_tile,die_area_um2,6220.8
vxu_tile,excepted_endpoints,0
vxu_tile,exceptions,2
vxu_tile,hold_slack_ns,0.006609
vxu_tile,period_ns,0.909
vxu_tile,power_mw,13.4261
vxu_tile,setup_slack_ns,0.031407
vxu_tile,synth_cells,24618
vxu_tile,timed_endpoints,18844
vxu_tile,wire_length_um,160068
