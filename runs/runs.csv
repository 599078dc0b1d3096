run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note,record
synth_first,deq_port,synthesis,1.33,,-0.62,,,502700,38282,standard cells only; register paths at the slow corner without wires; reset nets not yet buffered,synth_first.rst
synth_first,deq_top,synthesis,,,,,,122164,7381,partitions as black boxes; not timed,synth_first.rst
