Fifth pass: own checks on the final databases
=============================================

``make checks CHECK_THREADS=2`` ran on the final partition (the hold-ECO variant of
``signoff_pass3``) and the final top (variant ``eco2`` of the fifth pass, runs/signoff_pass5.rst),
with the configuration of commit ``92c75e0``. ``make checks-bad`` was not run again in this
session; its eight bad inputs were refused in ``checks_pass4``. The two checks changed since then
were each run on a bad input here, as below.

=============================  ======================================================  ========
Check                          Result                                                  Verdict
=============================  ======================================================  ========
Flat timing                    hold misses in both modes: bus inputs to                FAIL
                               ``u_bus_pipe/first_data`` at every corner (worst
                               -0.190 ns slow, -0.110 ns fast), and the scan inputs
                               of two partitions' ``u_rx_frontend/hop_sum[15]``
                               at the fast corner (-0.014, -0.015 ns); setup and
                               recovery met everywhere
Scan shift                     partition 2 chains, 3,289 flops; top, flat, 13          PASS
                               chains, 14,830 flops; every bit back
Four-state simulation          18 control output bits known in all 20,010 cycles       PASS
Floorplan and utilization      both levels; top: channel 60 um, strip 231.84 um,       PASS
                               side regions 158.88 um, no row and no cell in the
                               crossing
Plain channels                 6, none over 60 um                                      PASS
Hold buffers                   partition 642 (1.15%), top 382 (1.12%)                  PASS
Off-list instances             0 of 259,118 in four netlists and databases             PASS
Strict antenna deck            partition 0 markers over 31 rules; top 28 markers       FAIL
                               (rule Ant.b, 4 on Metal3 and 6 on each layer from
                               Metal4 to TopMetal2; fourth pass 828)
=============================  ======================================================  ========

The hold-buffer check now counts the top's buffers from its repair before the router
(``hold_pre_<N>``) and the ECO's (``eco_hold_<N>``), and buffers under a module as well, so the
partition's figure moved from 457 buffers (0.82%) to 642 (1.15%) on the same database.

The floorplan check's new item ``crossing/free`` was run on the fourth pass's placed top, which
has rows and cells in the crossing, and refused it::

   FAIL crossing/free: 49 rows and 322 cells in the centre crossing
   FLOORPLAN CHECK FAIL: 3 failed on deq_top

The flat timing's hold misses are in the top's bus input paths, which the top's own sign-off run
meets at +0.020 ns, and in two partition scan inputs; the cause of the difference was not read
in this run (``signoff/pending``, ``checks:flat-timing``).

The strict antenna deck's 28 markers on the top are all of its rule ``Ant.b``, 4 on Metal3 and 6
on each layer from Metal4 to TopMetal2, against 828 on the fourth pass's top; the sign-off
command's own antenna check finds 2 nets over a ratio on the same database. Which gates the
markers lie at was not read in this run.
