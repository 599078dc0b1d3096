Release 1.0, first run: make signoff from a fresh clone
=======================================================

This is the record of the first release run, ``release_1_0`` at commit ``23cdaa0``, whose top
missed the release bar on mutants. The release itself is run ``release_1_0b`` at commit
``c762062`` (runs/release_1_0.rst).

Run ``release_1_0``. A fresh clone of commit ``23cdaa0`` with an empty build folder, on a 15-core,
48 GB machine with the installed tools (signoff 1.6d), ran one command::

   make signoff SIGNOFF_RELEASE=1

It started at 09:54:46 and ended at 13:39:48 (3 h 45 min), with exit code 2: every step passed but
the release run of ``deq_top`` (``signoff steps not passed: release-deq_top``). Logs of the steps
were read from ``build/logs/`` and the sign-off reports from ``build/signoff/*/report.json`` of
the clone; none of them is committed. The figures that the two ``--record`` runs wrote to
``runs/signoff.csv`` are committed from that clone.

Phases
------

The times are read from the log and from the dates of the reports and views that each phase
wrote, to the minute.

=============================  ===============  =========================================
Phase                          Wall time         Threads
=============================  ===============  =========================================
layouts-port                   09:55 to 11:06    10 (flow), slack-only sign-off for its ECO
signoff-port (--record)        11:06 to 11:57    5, beside layouts-top
layouts-top                    11:06 to 12:25    10 (flow): base, ECO rounds eco, eco2, eco3
signoff-top (--record)         12:25 to 12:57    12
checks                         12:57 to 13:39    4 (strict antenna deck most of it)
checks-bad                     12:57 to 13:02    4, beside the checks
release runs, both levels      12:57 to 13:24    5 each, beside the checks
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
``signoff run signoff/deq_top.toml``         SIGNOFF FAIL deq_top (not signed off): 29 passed;
--release                                    failed: mutants; not applicable: lock, frozen,
                                             rebuilt, faults
===========================================  ==================================================

Both levels are signed off by their sign-off runs, and both ``die_area_um2`` goals are met
(``goals`` passes on both). The partition passes the release bars as well. The top does not: at
a release the mutants check counts only the design's own bench, ``deq_top_tb``, and leaves out
the extra benches (case, access and coverage benches). Its release run reads::

   FAIL  mutants      1 of 2 items passed, 1532 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 16 (all): rtl/ul_retime.sv:17: u_ul_retime.ul_i is never reset
         note: survivor 18 (all): rtl/deq_top.sv:128: sync_pin is never reset
         note: survivor 21 (all): rtl/booth_mul.sv:112: ... g_adder[1].y[0] stuck at 1 in 'x ^ y'
         note: survivor 27 (all): rtl/booth_mul.sv:73: 'triplet[1] & triplet[0]' stuck at 0
         note: survivor 28 (all): rtl/iq_unpack.sv:229: 'write_set == (COUNT_W-2)'(s)' stuck at 1
         note: survivor 103 (control): rtl/iq_unpack.sv:187: '!step_down' stuck at 1

Survivors 16, 18 and 21 are caught in the sign-off run, whose survivors are only 27, 28 and
103, so the extra benches catch them, which the release does not count; 27, 28 and 103 survive
both runs, with their arguments in runs/bench_work.rst. The control draw passes at 95% (19 of 20). The partition
at release: 86.7% of 30 (26) and 80% of 20 (16), both over their bars (survivors 16, 24, 26, 27 and, in
control, 90, 96, 100), against 90% and 90% in its sign-off run (survivors 16, 26, 27, 96, 100). The mend is in the bench, not the design: the runs that catch mutants 16, 18 and 21
belong in ``deq_top_tb`` itself (the release then needs 26 of 30). That was not done in this
checkout, so release 1.0 is not tagged.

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
Gate-level simulation                  22 of 22                         22 of 22
Bench (sign-off items)                 15 of 15                         18 of 18
Least port throughput                  8,936 in 10,000 cycles           8,936 in 10,000 cycles
=====================================  ===============================  ================================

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

The top's ECO rounds in this run: the first two ECO rounds each ended with the router at 0
violations and 0 nets over an antenna ratio (``FLW-0991``); the hold round (``eco3``) found 5
endpoints under its threshold of 0.04 ns and routed them to 0 violations.

Observed in the clone
---------------------

After the run the clone held one untracked file in its root, named ``P`` followed by a
non-ASCII byte and ``-5.rpt`` (10:27, during the partition's layout): a congestion report of a
global route (``capacity:0 usage:1`` on SRAM pin nets). Its name suggests a garbled file name in
an incremental global route's report option; its source was not traced. The partition's
routing passes sign-off with 0 violations.
