Own checks on the final databases
=================================

``make checks`` and ``make checks-bad`` ran in the clean clone on the final databases of both
levels, right after the top's GDS. Every bad input was refused (7 of 7).

======================  ==========================================================  ======
Check                   Result                                                      Status
======================  ==========================================================  ======
Flat timing             func slow: setup -1.346 ns at ``u_chain_compare``,           FAIL
                        hold -0.184 ns at ``u_bus_pipe/first_data[106]``; shift
                        fast: hold -0.020 ns; partition paths meet in every mode
                        and corner
Scan shift              ``deq_port``: 2 chains, 3,289 flops; ``deq_top`` flat:      PASS
                        13 chains, 14,829 flops; every bit back
Four-state (Icarus)     18 control bits known in all 20,010 core cycles             PASS
Partition utilization   53.00% against 53%                                          PASS
Top floorplan           pins, orientation, keep-outs, chains (1,673 of 1,673)       PASS
Plain channels          3 of 9 over: the 120 um east and west side regions beside   FAIL
                        ``u_port1``, ``u_port2`` and ``u_port3`` hold no cells
Hold buffers            ``deq_port`` 0.82% (457), ``deq_top`` 0.09% (29)            PASS
Off-list instances      0 of 234,736 in both final netlists and databases           PASS
======================  ==========================================================  ======

The top's floorplan check first failed on ``tx_hf_sync``, which its table of pin edges did not
list yet. The table now puts it on the south edge and the check passes.

The flat check's misses are all in the top's own paths: the top skipped the flow's repair after
global routing and its routing did not converge (runs/pd_top.rst). The side regions were meant
for the receive retiming registers, which the placer put in the middle strip instead, so the
floorplan of the next pass must either fence them there or shrink the regions.

Static IR drop is judged by the sign-off command at each level against the locked share (0.8%
and 1.2%), so no own script repeats it: ``deq_port`` VSS 0.360% and VDD 0.198%, ``deq_top`` VDD
0.19% and VSS 0.17%.
