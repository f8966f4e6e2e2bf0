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
gudgeon_eco1,bench_intake_stall_cycles,0
gudgeon_eco1,bench_scan_ms,51858
gudgeon_eco1,bench_voxel_latency_cycles,2
gudgeon_eco1,cell_area_um2,1.00991e+06
gudgeon_eco1,core_area_um2,2.40481e+06
gudgeon_eco1,die_area_um2,2.47229e+06
gudgeon_eco1,die_aspect,1.49734
gudgeon_eco1,excepted_endpoints,6682
gudgeon_eco1,exceptions,24
gudgeon_eco1,hold_slack_ns,0.100054
gudgeon_eco1,max_delays_ns,8.5
gudgeon_eco1,period_ns,8.5
gudgeon_eco1,power_mw,42.361
gudgeon_eco1,setup_slack_ns,0.471618
gudgeon_eco1,synth_cells,49801
gudgeon_eco1,timed_endpoints,38638
gudgeon_eco1,wire_length_um,2.91022e+06
