name,figure,value
timer_slice,bench_ops_per_cycle,1
timer_slice,cell_area_um2,13232.4
timer_slice,core_area_um2,34803
timer_slice,die_area_um2,36447.3
timer_slice,excepted_endpoints,0
timer_slice,exceptions,1
timer_slice,hold_slack_ns,0.00957
timer_slice,period_ns,1.111
timer_slice,power_mw,44.7995
timer_slice,setup_slack_ns,0.002792
timer_slice,synth_cells,81272
timer_slice,timed_endpoints,66718
timer_slice,wire_length_um,668689
