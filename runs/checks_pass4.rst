Own checks on the fourth pass's databases
=========================================

``make checks CHECK_THREADS=2`` and ``make checks-bad CHECK_THREADS=2`` ran in this checkout on
the final partition of ``signoff_pass3`` (variant ``eco``) and the final top of the fourth pass
(runs/pd_top.rst, runs/signoff_pass4.rst), beside the top's sign-off run. Every bad input was
refused (``BAD INPUTS REFUSED: 8 checks``).

======================  ==========================================================  ======
Check                   Result                                                      Status
======================  ==========================================================  ======
Flat timing             top's own paths: func slow setup -0.718 ns at               FAIL
                        ``u_chain_compare/chain_avg[19]``, hold -0.203 ns at
                        ``u_bus_pipe/first_data[6]``; the receive reset
                        synchronizers' scan inputs -0.008 to -0.067 ns; the
                        partitions' paths meet in every mode and corner
Scan shift              ``deq_port``: 2 chains, 3,289 flops; ``deq_top`` flat:      PASS
                        13 chains, 14,829 flops; every bit back
Four-state (Icarus)     18 control bits known in all 20,010 core cycles             PASS
Partition floorplan     outline 1.5000, utilization 53.00% against 53%              PASS
Top floorplan           pins, keep-outs, chains (1,673 of 1,673), layers            PASS
Plain channels          6 plain channels, none over 60 um; side regions hold 84    PASS
                        to 242 cells each
Hold buffers            ``deq_port`` 0.82% (457), ``deq_top`` 0.06% (18)            PASS
Off-list instances      0 of 234,693 in both final netlists and databases           PASS
Strict antenna deck     ``deq_port`` 0 markers; ``deq_top`` 828 markers over 6      FAIL
                        rules (Ant.b on Metal2 24, Metal3 148, Metal4 to TopMetal2
                        164 each), all in the middle strip
======================  ==========================================================  ======

The strict deck counts a gate as protected at a layer only where a diffusion joins it at or below
that layer. The top's 164 gates over the ratio from Metal4 up lie in the middle strip, none inside
a partition. The sign-off command's own antenna check counts 71 nets on the same top
(runs/signoff_pass4.rst); the markers were not matched to those nets one by one. The deck gives no
credit to a diode that only a higher metal joins, and the router's antenna report shows the diodes
beside the input ports' buffers counted from Metal5 only. The flat check's misses have the causes of the top's
slack items in ``signoff/pending``.
