name,figure,value
deq_port,bench_cycles,86492
deq_port,bench_ul_samples_per_10k,8936
deq_port,cell_area_um2,442216
deq_port,core_area_um2,1.4614e+06
deq_port,die_area_um2,1.5241e+06
deq_port,excepted_endpoints,4096
deq_port,exceptions,12
deq_port,hold_slack_ns,0.011389
deq_port,max_delays_ns,77.272
deq_port,period_ns,7.272
deq_port,power_mw,39.2051
deq_port,setup_slack_ns,0.250808
deq_port,synth_cells,16685
deq_port,timed_endpoints,17193
deq_port,wire_length_um,1.23365e+06
deq_top,bench_cycles,86492
deq_top,bench_ul_samples_per_10k,8936
deq_top,cell_area_um2,259290
deq_top,core_area_um2,7.65495e+06
deq_top,die_area_um2,7.71465e+06
deq_top,excepted_endpoints,3482
deq_top,exceptions,8
deq_top,hold_slack_ns,0.040687
deq_top,max_delays_ns,37.272
deq_top,period_ns,7.272
deq_top,power_mw,188.717
deq_top,setup_slack_ns,0.084449
deq_top,synth_cells,11187
deq_top,timed_endpoints,11513
deq_top,wire_length_um,2.20897e+06
