name,figure,value
timer_slice,bench_ops_per_cycle,1
timer_slice,cell_area_um2,11330
timer_slice,core_area_um2,34803
timer_slice,die_area_um2,36447.3
timer_slice,excepted_endpoints,0
timer_slice,exceptions,1
timer_slice,hold_slack_ns,0.009952
timer_slice,period_ns,1.111
timer_slice,power_mw,51.4443
timer_slice,setup_slack_ns,0.008115
timer_slice,synth_cells,72872
timer_slice,timed_endpoints,53270
timer_slice,wire_length_um,624136
