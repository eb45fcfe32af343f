name,figure,value
vxu,bench_cycles,3211
vxu,bench_latency_cycles,17
vxu,bench_results_per_cycle,16
vxu,bench_window_end_ns,2895.62
vxu,bench_window_start_ns,148.33
vxu,cell_area_um2,4046.3
vxu,core_area_um2,70193.7
vxu,die_area_um2,70213.8
vxu,excepted_endpoints,0
vxu,exceptions,1
vxu,hold_slack_ns,0.006051
vxu,period_ns,0.909
vxu,power_mw,120.504
vxu,setup_slack_ns,0.029839
vxu,synth_cells,15095
vxu,timed_endpoints,38939
vxu,wire_length_um,200861
vxu_tile,bench_cycles,3211
vxu_tile,bench_latency_cycles,17
vxu_tile,bench_results_per_cycle,16
vxu_tile,bench_window_end_ns,2895.62
vxu_tile,bench_window_start_ns,148.33
vxu_tile,cell_area_um2,3776.21
vxu_tile,core_area_um2,6218.78
vxu_tile,die_area_um2,6220.8
vxu_tile,excepted_endpoints,0
vxu_tile,exceptions,1
vxu_tile,hold_slack_ns,0.006226
vxu_tile,period_ns,0.909
vxu_tile,power_mw,13.0829
vxu_tile,setup_slack_ns,0.022081
vxu_tile,synth_cells,24771
vxu_tile,timed_endpoints,23383
vxu_tile,wire_length_um,158402
