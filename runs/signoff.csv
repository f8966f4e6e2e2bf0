name,figure,value
gudgeon,cell_area_um2,1.02768e+06
gudgeon,core_area_um2,2.49544e+06
gudgeon,die_area_um2,2.56418e+06
gudgeon,excepted_endpoints,6470
gudgeon,exceptions,24
gudgeon,hold_slack_ns,0.091885
gudgeon,max_delays_ns,8.5
gudgeon,period_ns,8.5
gudgeon,setup_slack_ns,0.637689
gudgeon,synth_cells,55547
gudgeon,timed_endpoints,37200
gudgeon,wire_length_um,2.89526e+06
