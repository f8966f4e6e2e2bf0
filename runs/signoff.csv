name,figure,value
gudgeon,bench_intake_stall_cycles,0
gudgeon,bench_scan_ms,51858
gudgeon,bench_voxel_latency_cycles,2
gudgeon,cell_area_um2,1.00023e+06
gudgeon,core_area_um2,2.40481e+06
gudgeon,die_area_um2,2.47229e+06
gudgeon,die_aspect,1.49734
gudgeon,excepted_endpoints,6484
gudgeon,exceptions,24
gudgeon,hold_slack_ns,0.094773
gudgeon,max_delays_ns,8.5
gudgeon,period_ns,8.5
gudgeon,power_mw,41.9707
gudgeon,setup_slack_ns,0.624534
gudgeon,synth_cells,49317
gudgeon,timed_endpoints,38408
gudgeon,wire_length_um,2.83777e+06
