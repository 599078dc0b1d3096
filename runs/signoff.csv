name,figure,value
deq_port,bench_cycles,86492
deq_port,bench_ul_samples_per_10k,8936
deq_port,cell_area_um2,427066
deq_port,core_area_um2,1.4614e+06
deq_port,die_area_um2,1.5241e+06
deq_port,excepted_endpoints,4038
deq_port,exceptions,12
deq_port,hold_slack_ns,0.029381
deq_port,max_delays_ns,77.272
deq_port,period_ns,7.272
deq_port,power_mw,37.9773
deq_port,setup_slack_ns,0.209085
deq_port,synth_cells,16507
deq_port,timed_endpoints,16924
deq_port,wire_length_um,1.21102e+06
deq_top,bench_cycles,86492
deq_top,bench_ul_samples_per_10k,8936
deq_top,cell_area_um2,238356
deq_top,core_area_um2,7.65495e+06
deq_top,die_area_um2,7.71465e+06
deq_top,excepted_endpoints,3486
deq_top,exceptions,8
deq_top,hold_slack_ns,0.04287
deq_top,max_delays_ns,37.272
deq_top,period_ns,7.272
deq_top,power_mw,178.353
deq_top,setup_slack_ns,0.10242
deq_top,synth_cells,10541
deq_top,timed_endpoints,11463
deq_top,wire_length_um,2.13265e+06
