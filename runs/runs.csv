run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note,record
synth_first,deq_port,synthesis,1.33,,-0.62,,,502700,38282,standard cells only; register paths at the slow corner without wires; reset nets not yet buffered,synth_first.rst
synth_first,deq_top,synthesis,,,,,,122164,7381,partitions as black boxes; not timed,synth_first.rst
place_port_order3,deq_port,detailed placement,-0.194,-2.29,,0,,580434,42959,INTERP_ORDER 3; func mode at the slow corner with ideal clocks after a trial setup repair that is not written back (-7.530 as placed); overflow from a trial global route,place_port.rst
place_port,deq_port,detailed placement,0.010,0.00,,0,,451129,32411,INTERP_ORDER 2; func mode at the slow corner with ideal clocks after a trial setup repair that is not written back (-5.558 as placed); overflow from a trial global route,place_port.rst
place_top,deq_top,detailed placement,-0.001,0.00,,0,,151314,8612,estimate on views of the placed partition; func mode at the slow corner after a trial setup repair (-2.707 as placed); own cells only; gate skipped on 8 unconstrained partition reset pins,place_top.rst
place_top_gate,deq_top,detailed placement,-0.001,0.00,,0,,,,estimate on views of the placed partition with recovery arcs on the reset pins; func mode at the slow corner after a trial setup repair (-2.707 as placed); gate passed,place_top_gate.rst
bench_first,deq_top,bench,,,,,,,,12 of 12 runs pass; 8936 samples in 10000 cycles; mutants 25 of 30 and 17 of 20,bench_first.rst
