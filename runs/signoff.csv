name,figure,value
deq_port,bench_cycles,86492
deq_port,bench_ul_samples_per_10k,8936
deq_port,cell_area_um2,439958
deq_port,core_area_um2,1.4614e+06
deq_port,die_area_um2,1.5241e+06
deq_port,excepted_endpoints,4036
deq_port,exceptions,12
deq_port,hold_slack_ns,0.029188
deq_port,max_delays_ns,77.272
deq_port,period_ns,7.272
deq_port,power_mw,38.5995
deq_port,setup_slack_ns,0.327671
deq_port,synth_cells,16507
deq_port,timed_endpoints,17033
deq_port,wire_length_um,1.22543e+06
deq_top,bench_cycles,86492
deq_top,bench_ul_samples_per_10k,8936
deq_top,cell_area_um2,253356
deq_top,core_area_um2,7.65495e+06
deq_top,die_area_um2,7.71465e+06
deq_top,excepted_endpoints,3470
deq_top,exceptions,8
deq_top,hold_slack_ns,0.043475
deq_top,max_delays_ns,37.272
deq_top,period_ns,7.272
deq_top,power_mw,186.11
deq_top,setup_slack_ns,0.136962
deq_top,synth_cells,10541
deq_top,timed_endpoints,11507
deq_top,wire_length_um,2.17937e+06
