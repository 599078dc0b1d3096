name,figure,value
deq_port,bench_cycles,86492
deq_port,bench_ul_samples_per_10k,8936
deq_port,cell_area_um2,508090
deq_port,core_area_um2,1.68514e+06
deq_port,die_area_um2,1.75583e+06
deq_port,excepted_endpoints,4164
deq_port,exceptions,12
deq_port,hold_slack_ns,0.005989
deq_port,max_delays_ns,77.272
deq_port,period_ns,7.272
deq_port,power_mw,49.7838
deq_port,setup_slack_ns,0.158248
deq_port,synth_cells,28434
deq_port,timed_endpoints,16983
deq_port,wire_length_um,1.6382e+06
deq_top,bench_cycles,86492
deq_top,bench_ul_samples_per_10k,8936
deq_top,cell_area_um2,248110
deq_top,core_area_um2,8.70181e+06
deq_top,die_area_um2,8.75326e+06
deq_top,excepted_endpoints,3500
deq_top,exceptions,8
deq_top,hold_slack_ns,0.042404
deq_top,max_delays_ns,37.272
deq_top,period_ns,7.272
deq_top,power_mw,227.755
deq_top,setup_slack_ns,0.095817
deq_top,synth_cells,10787
deq_top,timed_endpoints,11475
deq_top,wire_length_um,2.26379e+06
