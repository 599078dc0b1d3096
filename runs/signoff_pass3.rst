Third pass: whole sign-off run of the rebuilt partition
=======================================================

The partition was rebuilt from an empty build folder at commit ``c12f540`` (runs/pd_top.rst,
third pass): ``make cells synth``, ``make layout-port ORFS_CORES=10`` (57 minutes),
``make views-port ORFS_CORES=10``, which ran the slack-only sign-off run on the routed database,
the hold ECO and the views. The ECO read two hold misses at the fast corner::

   [INFO FLW-0943] before: u_rx_frontend/chain_q$_DFFE_PN0P_/SCD -0.0174
   [INFO FLW-0943] before: u_ebuf_write/wr_data[18]$_DFF_PN0_/SCD -0.0102
   [INFO FLW-0948] 3 sg13g2_buf_1 cells added (...), 0 hold misses left

Then ``make signoff-port THREADS=3`` judged the ``eco`` variant, both modes and all three corners,
in 69 minutes::

   SIGNOFF PASS deq_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================================  ==========================================
Figure (report.json of this run)       Value
=====================================  ==========================================
Setup, worst, func, slow               +0.158 ns
Hold, worst, fast                      +0.006 ns
Clock latency, clk_core, slow          1.780 ns mean, port skew 0.238 ns
Clock-pin slew                         60.2 ps
IR drop, static                        0.354% (4.25 mV)
Power, workload                        49.8 mW
Standard cells                         34,818, 508,032 um2
Utilization, macros counted            53.00%
Wire length                            1,638,158 um
Router violations, DRC, LVS            0, 0, clean
Mutants                                26 of 30, 17 of 20 in control
Coverage, lines and branches           99.86% and 99.64%
Gate-level simulation                  22 of 22
=====================================  ==========================================

The figures differ slightly from the second pass's (setup +0.071 ns there), because the rebuild
ran on ten threads, and the flow repeats itself exactly only at a fixed thread count.
