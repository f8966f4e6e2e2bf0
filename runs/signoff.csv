name,figure,value
gudgeon,bench_intake_stall_cycles,0
gudgeon,bench_scan_ms,51858
gudgeon,bench_voxel_latency_cycles,2
gudgeon,cell_area_um2,1.17115e+06
gudgeon,core_area_um2,2.40481e+06
gudgeon,die_area_um2,2.47229e+06
gudgeon,die_aspect,1.49734
gudgeon,excepted_endpoints,7784
gudgeon,exceptions,32
gudgeon,hold_slack_ns,0.11078
gudgeon,max_delays_ns,8.5
gudgeon,period_ns,8.5
gudgeon,power_mw,42.1084
gudgeon,setup_slack_ns,1.25455
gudgeon,synth_cells,57575
gudgeon,timed_endpoints,46426
gudgeon,wire_length_um,3.14313e+06
gudgeon_133,bench_intake_stall_cycles,0
gudgeon_133,bench_scan_ms,45757
gudgeon_133,bench_voxel_latency_cycles,2
gudgeon_133,cell_area_um2,1.17115e+06
gudgeon_133,core_area_um2,2.40481e+06
gudgeon_133,die_area_um2,2.47229e+06
gudgeon_133,die_aspect,1.49734
gudgeon_133,excepted_endpoints,7784
gudgeon_133,exceptions,32
gudgeon_133,hold_slack_ns,0.11078
gudgeon_133,max_delays_ns,7.5
gudgeon_133,period_ns,7.5
gudgeon_133,power_mw,46.9742
gudgeon_133,setup_slack_ns,0.254553
gudgeon_133,synth_cells,57575
gudgeon_133,timed_endpoints,46426
gudgeon_133,wire_length_um,3.14313e+06
gudgeon_133_eco2,bench_intake_stall_cycles,0
gudgeon_133_eco2,bench_scan_ms,45757
gudgeon_133_eco2,bench_voxel_latency_cycles,2
gudgeon_133_eco2,cell_area_um2,1.12619e+06
gudgeon_133_eco2,core_area_um2,2.40481e+06
gudgeon_133_eco2,die_area_um2,2.47229e+06
gudgeon_133_eco2,die_aspect,1.49734
gudgeon_133_eco2,excepted_endpoints,6720
gudgeon_133_eco2,exceptions,24
gudgeon_133_eco2,hold_slack_ns,0.104503
gudgeon_133_eco2,max_delays_ns,7.5
gudgeon_133_eco2,period_ns,7.5
gudgeon_133_eco2,power_mw,53.8949
gudgeon_133_eco2,setup_slack_ns,0.351373
gudgeon_133_eco2,synth_cells,55266
gudgeon_133_eco2,timed_endpoints,43136
gudgeon_133_eco2,wire_length_um,3.089e+06
gudgeon_eco2,bench_intake_stall_cycles,0
gudgeon_eco2,bench_scan_ms,51858
gudgeon_eco2,bench_voxel_latency_cycles,2
gudgeon_eco2,cell_area_um2,1.12619e+06
gudgeon_eco2,core_area_um2,2.40481e+06
gudgeon_eco2,die_area_um2,2.47229e+06
gudgeon_eco2,die_aspect,1.49734
gudgeon_eco2,excepted_endpoints,6720
gudgeon_eco2,exceptions,24
gudgeon_eco2,hold_slack_ns,0.104503
gudgeon_eco2,max_delays_ns,8.5
gudgeon_eco2,period_ns,8.5
gudgeon_eco2,power_mw,48.3829
gudgeon_eco2,setup_slack_ns,1.35137
gudgeon_eco2,synth_cells,55266
gudgeon_eco2,timed_endpoints,43136
gudgeon_eco2,wire_length_um,3.089e+06
