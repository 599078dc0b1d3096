Fifth pass: whole sign-off run of the top
=========================================

The top of the fifth pass (runs/pd_top.rst, runs/crossing.rst) was built from the floorplan to
GDS at the configuration of commit ``875d4b3`` as variant ``x5`` (eight threads to global route,
ten for the router), on the views of the partition of ``signoff_pass3`` and the RTL of the hub
change (``6a2195f``). The router converged to zero violations after seven iterations. Two ECO
rounds followed on the routed database (``flow/deq_top/eco.tcl``, commit ``92c75e0``), each from a
sign-off slack run on its input: the first on ``x5`` (run ``deq_top_x5_slack``) wrote variant
``eco``, the second on ``eco`` (run ``deq_top_eco_quick``) wrote variant ``eco2``, the final top.
Then ``signoff run signoff/deq_top.toml -j 10 --record`` judged ``eco2``, both modes and all three
corners, in 37 minutes::

   SIGNOFF FAIL deq_top (not signed off): 27 passed; failed: levels; open: antenna, electrical;
   not applicable: frozen, rebuilt, faults, record

The ``levels`` check failed because the partition's own sign-off report (``signoff_pass3``) is
older than the hub change, which the partition's benches run as part of the whole design, and it
was not listed. The partition's whole run on the current RTL, made after this one, passes (below),
and the check run alone then passes too. Antenna and electrical were listed, so the top is open
on those two items and is not signed off.

``make views-top ORFS_CORES=2`` wrote the top's hand-off views from ``eco2``, and
``make picture-top PICTURE_STAGE=6_final`` the picture (``runs/deq_top_final.png``).

=====================================  ======================  ======================
Figure (report.json)                   Fourth pass             Fifth pass, eco2
                                       (signoff_pass4)         (this run)
=====================================  ======================  ======================
Setup, worst, func, slow               -1.282 ns (133 of       +0.103 ns
                                       3,735 endpoints)
Setup, func, typ and fast              +1.465, +2.178 ns       +1.577, +2.206 ns
Output setup, func, slow               -0.148 ns               met
Hold, worst (fast corner)              -0.059 ns (38)          +0.020 ns
Clock latency, skew, clock-pin slew    2.841 ns, 0.323 ns,     2.932 ns, 0.348 ns,
                                       143.9 ps                94.0 ps
IR drop, static                        0.299%                  0.265% (3.18 mV)
Power, workload                        226.8 mW                227.7 mW
Standard cells (without fill)          14,352, 234,593 um2     15,224, 246,791 um2
Die                                    3,545.76 x 2,363.84 um  3,623.52 x 2,415.68 um
                                                               (8,753,265 um2, goal
                                                               8,800,000 met)
Wire length, vias                      2,179,687 um, 120,175   2,248,741 um, 114,394
Router violations, DRC, LVS            209, 25, 19 shorts      0, 0, clean
Antenna                                71 nets                 2 nets
Slew and load misses, slow corner      162 and 69              0 and 1 (301.8 fF)
Mutants                                86.7%, 95.0% control    93.3%, 95.0% control
Coverage, lines and branches           99.65%, 98.98%          100%, 100%
Gate-level simulation                  22 of 22                22 of 22
=====================================  ======================  ======================

What is left:

* Antenna: ``cfg_rdata[62]`` on Metal5 at the input of a repeater of the second ECO round (ratio
  230 against 200) and ``net1589`` on Metal3 at ``output505/A`` (303). Each ECO round adds diodes
  for the nets over a ratio after the router, and its own new wires leave a few (48, 5, 2).
* Load: ``output649/X`` at 301.8 fF against 300 fF, in both modes at the slow corner. It is the
  ``sg13g2_buf_1`` that drives the output port ``ul3_valid``, 1.25 mm from its pin. It was on the
  list that the second ECO round read, but the round's repeater rule takes only nets with cell
  loads, and this net's only load is the port, so it passed over it.
* Levels: the partition's run is to be repeated on the current RTL (above).

The DRC check passed with the partitions as black boxes (checked in their own run) and noted that
density was not checked. Sign-off wrote this run's 15 figures to ``runs/signoff.csv``.

Partition on the current RTL
----------------------------

After this record was first written, ``signoff run signoff/deq_port.toml -j 14 --record`` judged
the unchanged partition database (the hold-ECO variant of ``signoff_pass3``) on the RTL of the hub
change and the benches of this pass, in 40 minutes::

   SIGNOFF PASS deq_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.158 ns, hold +0.006 ns, IR 0.354%, die 1,755,826 um2 (goal at most 1,756,000 met),
mutants 27 of 30 and 18 of 20 in control, coverage 99.86% of lines and 99.64% of branches. The top's
``levels`` check, run alone afterwards, passes, and its pending row is removed, so the top is open
on the antenna and electrical items only.
