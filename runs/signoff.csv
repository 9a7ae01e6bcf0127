name,figure,value
tme,bench_idle_end_ns,6410
tme,bench_idle_start_ns,5910
tme,bench_ops_per_cycle,0.994
tme,bench_uncontended_latency_cycles,7
tme,cell_area_um2,6812.85
tme,core_area_um2,28598.3
tme,die_area_um2,30108.5
tme,excepted_endpoints,8
tme,exceptions,9
tme,hold_slack_ns,0.009201
tme,max_delays_ns,1.25
tme,period_ns,1.25
tme,power_mw,60.7278
tme,setup_slack_ns,0.099405
tme,synth_cells,38577
tme,timed_endpoints,65927
tme,wire_length_um,370043
