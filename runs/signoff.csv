name,figure,value
deq_port,bench_cycles,86492
deq_port,bench_ul_samples_per_10k,8936
deq_port,cell_area_um2,438834
deq_port,core_area_um2,1.4614e+06
deq_port,die_area_um2,1.5241e+06
deq_port,excepted_endpoints,4036
deq_port,exceptions,12
deq_port,hold_slack_ns,0.029106
deq_port,max_delays_ns,77.272
deq_port,period_ns,7.272
deq_port,power_mw,38.5953
deq_port,setup_slack_ns,0.341001
deq_port,synth_cells,16507
deq_port,timed_endpoints,17033
deq_port,wire_length_um,1.22509e+06
deq_top,bench_cycles,86492
deq_top,bench_ul_samples_per_10k,8936
deq_top,cell_area_um2,254000
deq_top,core_area_um2,7.65495e+06
deq_top,die_area_um2,7.71465e+06
deq_top,excepted_endpoints,3462
deq_top,exceptions,8
deq_top,hold_slack_ns,0.048412
deq_top,max_delays_ns,37.272
deq_top,period_ns,7.272
deq_top,power_mw,186.224
deq_top,setup_slack_ns,0.118578
deq_top,synth_cells,10541
deq_top,timed_endpoints,11503
deq_top,wire_length_um,2.18093e+06
