Release 1.0: make signoff from a fresh clone
============================================

Run ``release_1_0b``. A fresh clone of commit ``c762062`` with an empty build folder, on a
15-core, 48 GB machine with the installed tools (signoff 1.6d), ran one command::

   make signoff SIGNOFF_RELEASE=1

It started at 16:21:16 and ended at 18:00:11 (1 h 39 min of wall time, 570 min of user CPU
time), with exit code 0 and the last line ``signoff steps passed: layouts, signoff-port,
signoff-top, checks, checks-bad and both release runs``. Logs of the steps were read from
``build/logs/`` and the sign-off reports from ``build/signoff/*/report.json`` of the clone; none
of them is committed. The two ``--record`` runs wrote ``runs/signoff.csv`` of the clone, and it
came out identical to the committed file, since every recorded figure is the same as in the
first release run.

Commit ``c762062`` differs from the first release run's commit ``23cdaa0`` (run ``release_1_0``,
runs/release_1_0_first.rst) in the main testbench, which now catches the three mutants that
only the extra benches caught (runs/bench_work.rst, section The main bench at a release), in
one sentence of the interface on the reset state of the outputs, and in a report-file name in
the partition's global-route hook (below). The RTL, the constraints and the flow settings are
the same. The layouts came out with the same figures as in ``release_1_0``, to the last digit
that the reports print, and the final pictures drawn from this run's databases are the same
files as those committed from the first run.

The run was started from the clone's own folder, with ``TMPDIR=/tmp``. Beside it, from 16:24 to
17:07, two other jobs used 4 threads each: a rehearsal of the CI step list (``make ci THREADS=4``
with an empty HOME on another clean clone of ``c762062``; 16 of 16 steps passed in 17 min 40 s)
and the top's mutants check at interpolator orders 3 and 4 (runs/interp_orders.rst). The flow's
thread counts are pinned, so this changed the run's wall time and not its results.

Phases
------

The times are read from the log and from the dates of the reports and views that each phase
wrote, to the minute.

=============================  ===============  =========================================
Phase                          Wall time         Threads
=============================  ===============  =========================================
layouts-port                   16:21 to 16:54    10 (flow), slack-only sign-off for its ECO
signoff-port (--record)        16:54 to 17:17    5, beside layouts-top
layouts-top                    16:54 to 17:27    10 (flow): base, ECO rounds eco, eco2, eco3
signoff-top (--record)         17:27 to 17:39    12
checks                         17:39 to 18:00    4 (strict antenna deck most of it)
checks-bad                     17:39 to 17:41    4, beside the checks
release runs, both levels      17:39 to 17:51    5 each, beside the checks
=============================  ===============  =========================================

Verdicts
--------

===========================================  ==================================================
Run                                          Last line
===========================================  ==================================================
``signoff run signoff/deq_port.toml``        SIGNOFF PASS deq_port: 28 passed; not applicable:
--record                                     lock, frozen, rebuilt, levels, faults, record
``signoff run signoff/deq_top.toml``         SIGNOFF PASS deq_top: 29 passed; not applicable:
--record                                     lock, frozen, rebuilt, faults, record
``make checks`` (own checks)                 CHECKS PASS: 9 checks
``make checks-bad`` (bad inputs)             BAD INPUTS REFUSED: 8 checks
``signoff run signoff/deq_port.toml``        SIGNOFF PASS deq_port: 29 passed; not applicable:
--release                                    lock, frozen, rebuilt, levels, faults
``signoff run signoff/deq_top.toml``         SIGNOFF PASS deq_top: 30 passed; not applicable:
--release                                    lock, frozen, rebuilt, faults
===========================================  ==================================================

Both levels are signed off, both pass the release bars, and both ``die_area_um2`` goals are met
(``goals`` passes on both). ``lock`` is not applicable in the clone because nothing beside it
holds a lock to compare with; the configuration's limits files are the locked ones, unchanged.

At the release the mutants check counts the design's own bench alone:

=======================  ===========================================  ===========================================
Level                    Release run (own bench)                      Sign-off run (all benches)
=======================  ===========================================  ===========================================
``deq_top``, all         28 of 30 (93.3%), survivors 27 and 28        28 of 30 (93.3%), survivors 27 and 28
``deq_top``, control     19 of 20 (95%), survivor 103                 19 of 20 (95%), survivor 103
``deq_port``, all        26 of 30 (86.7%), survivors 16, 24, 26, 27   27 of 30 (90%), survivors 16, 26, 27
``deq_port``, control    16 of 20 (80%), survivors 90, 96, 100, 102   18 of 20 (90%), survivors 96, 100
=======================  ===========================================  ===========================================

Against the first release run, the top's own bench now catches mutants 16, 18 and 21, and both
columns of the top are the same. The survivors have the arguments of runs/bench_work.rst (top 27,
28 and 103; partition 16, 26, 27, 96 and 100); the partition's 24, 90 and 102 are caught by the
case bench in the sign-off run. The release's coverage by the own bench alone: top 97.7% of lines
and 94.9% of branches, partition 98.7% of lines and 97.8% of branches, each over the 90% bar.

Figures
-------

From the sign-off runs (``signoff_port``, ``signoff_top`` of this run) and the own checks:

=====================================  ===============================  ================================
Figure                                 ``deq_port``                     ``deq_top``
=====================================  ===============================  ================================
Setup slack, worst mode and corner     +0.158 ns (func, slow)           +0.096 ns (func, slow)
Hold slack, worst mode and corner      +0.006 ns (fast)                 +0.041 ns (fast)
Router violations, DRC markers         0, 0                             0, 0
LVS, antenna (sign-off)                clean, 0 nets                    clean, 0 nets
Electrical (slew, load, fanout)        19 of 19 items pass              19 of 19 items pass
Die                                    1,622.88 x 1,081.92 um           3,623.52 x 2,415.68 um
                                       (1,755,826 um2)                  (8,753,265 um2)
Placed cells, cell area                34,826, 508,090 um2              15,335, 247,410 um2
Synthesized cells                      28,797                           10,998
Utilization                            53.00%                           (partitions are macros)
Static IR drop                         0.354%                           0.265%
Power (workload)                       49.78 mW                         227.73 mW (199.14 in macros)
Clock skew, port skew                  0.509 ns, 0.238 ns               0.347 ns, 0.184 ns
Lines and branches covered             99.86%, 99.64%                   100%, 100%
Mutants (sign-off run)                 27 of 30, 18 of 20               28 of 30, 19 of 20
Gate-level simulation                  22 of 22                         24 of 24
Bench (sign-off items)                 15 of 15                         19 of 19
Least port throughput                  8,936 in 10,000 cycles           8,936 in 10,000 cycles
=====================================  ===============================  ================================

The top's bench and gate-level items grew by the new run ``odd_phase`` (12 runs, each on the
synthesized and the final netlist).

Own checks (``make checks``), every one passing:

* Flat timing, both levels' final netlists with their diodes and sign-off's parasitics, every
  mode at the slow, typical and fast corners: worst setup +0.096 ns
  (``u_chain_compare/chain_avg[47]``, func), worst hold +0.039 ns
  (``u_port2/u_port_regs/sticky_q[1]`` scan input, fast, both modes), worst recovery +0.910 ns,
  worst removal +0.235 ns.
* Scan shift: partition 2 chains of 3,289 flops; top, flat, 13 chains of 14,830 flops; every bit
  back.
* Four-state simulation: 18 control output bits known in all 20,010 core cycles from reset.
* Floorplans: both outlines 1.5000; partition utilization 53.00% against 53%; 0 rows and 0
  cells in the centre crossing.
* Plain channels: 6, none over 60 um.
* Hold buffers: partition 650 (1.16% of cell area), top 400 (1.17%).
* Off-list instances: 0 of 259,209 in both levels' final netlists and databases.
* Strict antenna deck: 0 markers over 31 rules on both levels.

Their bad inputs (``make checks-bad``) were all refused: 8 checks.

The top's ECO rounds in this run: the first two ended with the router at 0 violations and 0
nets over an antenna ratio (``FLW-0991``); the hold round (``eco3``) found 12 endpoints under its
threshold of 0.04 ns, added 18 ``sg13g2_buf_1`` cells in ``u_bus_pipe`` with 0 hold misses left,
and routed them to 0 violations.

Views
-----

The run's ``layouts-port`` and ``layouts-top`` steps wrote both levels' hand-off views into
``build/deq_port/views`` and ``build/deq_top/views`` of the clone (GDS, LEF abstract, Liberty of
each corner written in an openroad session of its own, netlist, SPEF, the flow's SDC), as the
README's table lists. They are not committed.

Report-file name
----------------

In the first release run a congestion report appeared in the clone's root under a garbled name
(``P``, a non-ASCII byte and ``-5.rpt``). The partition's hook after global routing
(``flow/deq_port/grt_repair.tcl``) ran a global route with the flow's
``-congestion_report_iter_step 5`` and no report file of its own; it now names one. In this run
the report is ``congestion_grt_repair-5.rpt`` in the partition's report folder, and after the run
the clone's root held no file that git does not ignore (``git status --short --ignored`` lists
``build/`` alone).

Release
-------

Nothing is open in ``signoff/pending``, and both levels pass ``signoff run --release``, so
commit ``c762062`` is tagged ``v1.0``. The release carries the items that the README lists as
open, none of them in ``signoff/pending``: two findings in the partition's RTL (the marker copies
cleared by an rx reset, which the access bench's ``copies`` run shows by failing, and the
false-marker synchronizer cleared by the receive reset), the hub's relearning limit of about
963 ppm, test work not done at interpolator orders 3 and 4, and the case bench's run time.
