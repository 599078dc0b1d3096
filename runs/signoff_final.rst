Whole sign-off runs of the first full pass
==========================================

Both runs judged the final databases of the clean clone (runs/pd_port.rst, runs/pd_top.rst) with
``signoff run signoff/NAME.toml --record``, both modes and all three corners.

deq_port
--------

::

   SIGNOFF FAIL deq_port (not signed off): 25 passed; failed: mutants, gatesim, slack;
   not applicable: frozen, rebuilt, levels, goals, faults, record

The run took 50 minutes on five threads. DRC (862 rules), LVS, routing (0 opens, 0 shorts,
0 violations), antenna, grid, macros, placement, structure, crossings, equivalence with the
RTL and the synthesized netlist, electrical, clocks, power, IR drop, bench and coverage passed.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup, worst, func, slow               +0.069 ns
Hold, worst, fast                      -0.020 ns (2 scan data pins)
Clock latency, clk_core, slow          1.778 ns mean, port skew 0.220 ns
Clock-pin slew, typ                    60.2 ps (limit 150)
Worst load                             56.1 fF on an SRAM B_DOUT (limit 64)
IR drop, static                        VSS 0.360%, VDD 0.198% (limit 1.2%)
Power, workload                        49.8 mW
Cell area                              507,992 um2
Wire length                            1,639,310 um
=====================================  ==========================================

What failed, and why:

- slack: 2 hold misses at the fast corner, both on the scan data pin of ``chain_q`` in the
  receive front end, -0.020 ns. The flow's repair read +0.045 ns there with its own
  extraction. ``make eco-port`` mends them (runs/eco_port.rst).
- gatesim: from two of four random starts ``bus_out_data`` was not zero at the first core edge.
  The pass-through data registers sit behind a clock gate that does not run during reset, and
  the bench's reset started low, so in simulation they never saw an asserting edge. The bench
  now drops every reset 1 ps after zero. This run predates the change.
- mutants: 24 of 30 at this level, where only the main bench counts. Three of the six survivors
  are lost resets of registers that no run reads before they load.

The clock-pin move of ``cts_repair.tcl`` was not in this database, and the clock-pin slew passed
without it.

deq_top
-------

The top's run started at 04:06 on eight threads, on the final top database and the partition's
final views, and took 36 minutes::

   SIGNOFF FAIL deq_top (not signed off): 20 passed; failed: gatesim, structure, crossings, routing,
   antenna, drc, lvs, slack, electrical, levels; not applicable: frozen, rebuilt, faults, record

========================================  ==========================================
Figure                                    Value
========================================  ==========================================
Setup, worst, func, slow                  -1.943 ns, 357 of 3,730 endpoints
Recovery, worst, func, slow               -0.680 ns, 125 of 1,681 endpoints
Hold, worst, func, slow and typ           -0.036 ns, on ``bus_in_data`` inputs
IR drop, static                           VDD 0.19%, VSS 0.17% (limit 0.8%)
Routing                                   168 rule markers (27 spacing), 93 shorts; LVS 17 shorts
========================================  ==========================================

Passed: lock, size, design, grid, bench, parasitics, corners, placement, macros, clocks, constrained,
exceptions, sdc, equivalence, power, IR drop, coverage, rtl and mutants (26 of 30 with the case and
coverage benches, 83.3% with the main bench alone). What failed, and why:

- slack and electrical: this pass skipped the flow's repair after global routing, because its
  legalization failed on a hold buffer that started over a partition (DPL-0036), and the routing
  did not converge, so long detours stand in place of the global routes. Setup misses in the chain
  compare (``slot`` to ``chain_avg``), recovery on the pass-through bus resets, 176 slew and 109
  load misses at the slow corner, worst 481.7 fF in ``reg_port``.
- routing and lvs: the router's violations left in the middle strip, where the vertical channel
  crosses it (x 1,690 to 1,820 um, y 1,245 to 1,270 um), give 168 rule markers, 93 shorts in the routing
  check and 17 shorts in LVS.
- antenna: three ``bus_in_data`` nets at their input buffers (ratio about 1,250 against 200), since
  the router's antenna round was limited to one in this pass.
- structure: ``reg_wdata[21]`` to ``reg_wdata[31]`` are unread, which needs an [[allow]] entry.
- crossings: ``rst_core_n`` reaches the partitions' reset pins, which are no flip-flops; the
  partitions release their resets through their own synchronizers.
- gatesim: from two of four random starts, PORT_STATUS, HOP_COUNT and HOP_SUM read random values
  after reset. The held marker registers sit behind a clock gate and are reset from the reset
  synchronizer's output, which in a simulation from random values can start low and never fall.
- drc: 21 spacing markers on Metal2 to Metal5 (rules M2.b to M5.b), all at the router's leftover
  violations in the middle strip. The partitions were taken as black boxes, since their own run
  passed DRC.
- levels: the partition's own run says FAIL.
