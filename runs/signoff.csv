name,figure,value
gudgeon,bench_intake_stall_cycles,0
gudgeon,bench_scan_ms,51858
gudgeon,bench_voxel_latency_cycles,2
gudgeon,cell_area_um2,1.02629e+06
gudgeon,core_area_um2,2.49823e+06
gudgeon,die_area_um2,2.567e+06
gudgeon,die_aspect,1.49931
gudgeon,excepted_endpoints,6480
gudgeon,exceptions,24
gudgeon,hold_slack_ns,0.072391
gudgeon,max_delays_ns,8.5
gudgeon,period_ns,8.5
gudgeon,power_mw,43.9382
gudgeon,setup_slack_ns,0.237755
gudgeon,synth_cells,55834
gudgeon,timed_endpoints,37204
gudgeon,wire_length_um,2.92711e+06
