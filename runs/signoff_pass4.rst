Fourth pass: whole sign-off run of the top
==========================================

The top of the fourth pass (runs/pd_top.rst) was routed from the third pass's global-route
database at commit ``e4105c0``, on the views of the partition of ``signoff_pass3``: the repair of
slew and load, the diodes and the antenna repair before the router, and the router stopped after
its eleventh iteration with 224 violations (1 hour 48 minutes on fourteen threads). Fill, the
flow's final report and GDS followed. Then ``make signoff-top THREADS=8`` judged the routed base
variant, both modes and all three corners, in 35 minutes::

   SIGNOFF OPEN deq_top (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack,
   electrical; not applicable: frozen, rebuilt, faults, record

``make views-top ORFS_CORES=2`` wrote the top's hand-off views from the same database (LEF with 660
pins opened, Liberty for each corner in a session of its own, netlist, SPEF, SDC and GDS in
``build/deq_top/views``), and ``make picture-top PICTURE_STAGE=6_final`` the picture.

Every item that failed stands in ``signoff/pending`` with its figure and cause, so the verdict is
OPEN and not FAIL; the top is not signed off. The run recorded its figures in ``runs/signoff.csv``.

=====================================  ==========================================
Figure (report.json of this run)       Value
=====================================  ==========================================
Setup, worst, func, slow               -1.282 ns, 133 of 3,735 endpoints, -49.15 ns in all
                                       (u_chain_compare/avg_sel[4] to chain_avg[19])
Setup, func, typ and fast              +1.465 ns and +2.178 ns
Output setup, func, slow               -0.148 ns (ul3_carrier[0]), 1 of 311
Hold, worst, fast                      -0.059 ns (bus_in_data[6] to u_bus_pipe/first_data[6]),
                                       38 of 3,715 endpoints
Clock latency, skew, clock-pin slew    2.841 ns, 0.323 ns, 143.9 ps (every clock item passes)
IR drop, static                        0.299% (3.59 mV)
Power, workload                        226.8 mW (199.1 mW in the four partitions)
Standard cells                         14,352, 234,593 um2 (without fill)
Wire length, vias                      2,179,687 um, 120,175
Router violations, DRC, LVS            209, 25 spacing markers, 19 shorts
Antenna                                71 nets over the ratio
Slew and load, slow corner             162 slew and 69 load misses
Mutants                                86.7%, 95.0% in control
Coverage, lines and branches           99.65% and 98.98%
Gate-level simulation                  22 of 22
=====================================  ==========================================

Against the first pass's whole run (``signoff_final``): setup -1.943 to -1.282 ns, the recovery
misses of the core reset gone, hold -0.036 to -0.059 ns, router violations 572 to 209, LVS shorts
17 to 19, DRC markers 21 to 25, antenna nets 3 to 71, slew and load misses 176 and 109 to 162 and
69. The clock items, which failed once in a run on the ``fallback`` database of this pass (two
receive-clock pins at 164.85 ps against 150 ps at the typical corner), pass here.

The causes, read from the run's reports and the flow's final report:

* Setup. The flow's own final report reads -0.72 ns on the same path, sign-off -1.28 ns. The path
  runs through ``sg13g2_*_1`` cells on routed nets of 0.06 to 0.09 pF with slews of 0.5 to 1.3 ns;
  global route read -0.13 ns on the whole design. The detailed routes near the congested centre
  are longer than their global routes, and no repair follows the router at the top.
* Hold. Bus inputs to ``u_bus_pipe`` at -0.05 to -0.06 ns, and in the flat check the receive reset
  synchronizers' scan inputs; the top is repaired for hold after the clock tree only.
* Routing, DRC and LVS. Every router violation lies within 1,685 to 1,860 um by 1,098 to 1,270 um,
  where the bus channel meets the middle strip.
* Antenna. The diodes behind the top's input ports do not protect the long Metal4 wires from the
  die edge (ratios about 1,240); the other 55 nets outgrow the 50% margin of the repair before the
  router.
* Slew and load. The worst slew is on the net from ``u_port3``'s uplink output to its retiming
  register in the middle strip (3.824 ns against 2.507 ns); the worst load is on cells of
  ``u_reg_port`` (``_1366_`` at 483.8 fF against 300 fF). The repair before the router held them
  under the limits on the global routes only.

The next top pass: setup repair before the router with a margin for the detours, hold repair
before the router (legalized within the placement reach, as the repair of slew and load now is),
and the input buffers of the bus and register ports moved next to their pins or the ports' wires
protected on every layer.
