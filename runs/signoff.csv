name,figure,value
tme,bench_idle_end_ns,5128
tme,bench_idle_start_ns,4728
tme,bench_ops_per_cycle,0.994
tme,bench_self_test_cycles,5255
tme,bench_uncontended_latency_cycles,7
tme,cell_area_um2,7184.16
tme,core_area_um2,28598.3
tme,die_area_um2,30108.5
tme,excepted_endpoints,14
tme,exceptions,8
tme,hold_slack_ns,0.012563
tme,max_delays_ns,1.25
tme,period_ns,1
tme,power_mw,68.389
tme,setup_slack_ns,0.012279
tme,synth_cells,41299
tme,timed_endpoints,78777
tme,wire_length_um,413555
