Release 2.0: make signoff from a fresh clone
============================================

Run ``release_2_0d``. A fresh clone of commit ``0c5a02f``, placed beside the locked files so that
``lock`` compares them, with an empty build folder, on a 15-core, 48 GB machine with the installed
tools (signoff 1.6d), ran one command::

   make signoff SIGNOFF_RELEASE=1

It started at 12:43:17 and ended at 14:19:14 (1 h 36 min of wall time), with exit code 0 and the
last line ``signoff steps passed: booth-proof, layouts, signoff-port, signoff-top, checks,
checks-bad and both release runs``. Logs of the steps were read from ``build/logs/`` and the
sign-off reports from ``build/signoff/*/report.json`` of the clone; none of them is committed.
The two ``--record`` runs wrote the clone's ``runs/signoff.csv``, which is committed with this
record.

Release 2.0 is laid out from scratch from the derivative's RTL (frozen at ``3e837dd``). The run
before it, ``release_2_0`` at ``932b75a``, passed every sign-off and own check but exited 2,
because four bad inputs of ``make checks-bad`` could not run (runs/pd_2_0.rst, section Release
run). Commit ``0c5a02f`` changes only those two check scripts: ``lockstep-bad`` makes its folder
before it writes its log, and ``spoil_final.tcl`` keeps flops with scan data, which the database
refuses to destroy (ODB-0505). The layouts of the two runs are the same. Every DEF and final
netlist of both levels (partition ``base`` and ``eco``, top ``base``, ``eco``, ``eco2`` and
``eco3``) has the same checksum in both runs, and every figure of the four sign-off reports is the
same but the bench's simulation time. Only the GDS files differ, by their time stamps.

Phases
------

The times are read from the log and from the dates of the reports and views that each phase
wrote, to the minute.

=============================  ===============  =========================================
Phase                          Wall time         Threads
=============================  ===============  =========================================
booth-proof                    12:43 to 13:12    2, beside the layouts
layouts-port                   12:43 to 13:07    10 (flow): synthesis, layout, slack-only
                                                 sign-off of ``base``, hold and load ECO
                                                 (``eco``), views
signoff-port (--record)        13:07 to 13:27    5, beside layouts-top
layouts-top                    13:07 to 13:46    10 (flow): base, ECO rounds ``eco`` and
                                                 ``eco2``, hold round ``eco3``, views
signoff-top (--record)         13:46 to 13:57    12
checks                         13:57 to 14:19    4 (strict antenna deck most of it)
checks-bad                     13:57 to 14:03    4, beside the checks
release runs, both levels      13:57 to 14:12    5 each, beside the checks
=============================  ===============  =========================================

Verdicts
--------

===========================================  ==================================================
Run                                          Last line
===========================================  ==================================================
``signoff run signoff/deq_port.toml``        SIGNOFF PASS deq_port: 29 passed; not applicable:
--record                                     frozen, rebuilt, levels, faults, record
``signoff run signoff/deq_top.toml``         SIGNOFF PASS deq_top: 30 passed; not applicable:
--record                                     frozen, rebuilt, faults, record
``make checks`` (own checks)                 CHECKS PASS: 13 checks
``make checks-bad`` (bad inputs)             BAD INPUTS REFUSED: 13 checks
``make booth-proof``                         9 of 9 configurations BOOTH PROOF PASS
``signoff run signoff/deq_port.toml``        SIGNOFF PASS deq_port: 30 passed; not applicable:
--release                                    frozen, rebuilt, levels, faults
``signoff run signoff/deq_top.toml``         SIGNOFF PASS deq_top: 31 passed; not applicable:
--release                                    frozen, rebuilt, faults
===========================================  ==================================================

``lock`` passes on both levels, so the locked testbench and limits were those compared. Both
``die_area_um2`` goals are met: 1,524,096 um2 against at most 1,560,000, and 7,714,647 um2
against at most 7,950,000.

Against release 1.1
-------------------

From the sign-off runs of this run and of ``release_1_1``:

=====================================  ===============================  ================================
Figure                                 ``deq_port``, 1.1 -> 2.0         ``deq_top``, 1.1 -> 2.0
=====================================  ===============================  ================================
Die                                    1,622.88 x 1,081.92 ->           3,623.52 x 2,415.68 ->
                                       1,512.00 x 1,008.00 um           3,401.76 x 2,267.84 um
Setup slack, worst mode and corner     +0.158 -> +0.209 ns              +0.096 -> +0.102 ns
Hold slack, worst mode and corner      +0.006 -> +0.029 ns              +0.042 -> +0.043 ns
Router violations, DRC markers         0, 0 -> 0, 0                     0, 0 -> 0, 0
LVS, antenna (sign-off)                clean, 0 -> clean, 0             clean, 0 -> clean, 0
Electrical (slew, load, fanout)        19 of 19 -> 19 of 19             19 of 19 -> 19 of 19
Placed cells, cell area                34,826, 508,090 um2 ->           15,418, 248,110 um2 ->
                                       22,950, 427,066 um2              14,580, 238,356 um2
Synthesized cells                      28,434 -> 16,507                 10,787 -> 10,541
Utilization                            53.00% -> 55.57%                 (partitions are macros)
Wire length                            1,638,200 -> 1,211,021 um        2,263,790 -> 2,132,651 um
Static IR drop                         0.354% -> 0.165%                 0.265% -> 0.324%
Power (workload)                       49.78 -> 37.98 mW                227.76 -> 178.35 mW
Clock skew, port skew                  0.510, 0.239 -> 0.405, 0.098 ns  0.349, 0.186 -> 0.325, 0.189 ns
Lines and branches covered             99.86%, 99.64% -> 99.87%,        100%, 100% -> same
                                       99.64%
Mutants (sign-off run)                 26 of 30, 18 of 20 -> 29 of 30,  28 of 30, 19 of 20 -> 29 of 30,
                                       19 of 20                         19 of 20
Mutants (release draw)                 26 of 30, 16 of 20 -> 29 of 30,  28 of 30, 19 of 20 -> 29 of 30,
                                       17 of 20                         19 of 20
Gate-level simulation                  24 of 24 -> 24 of 24             24 of 24 -> 24 of 24
Bench (sign-off items)                 16 of 16 -> 16 of 16             19 of 19 -> 19 of 19
Least port throughput                  8,936 -> 8,936                   8,936 -> 8,936
=====================================  ===============================  ================================

The top's power falls with the partitions (151.9 of its 178.4 mW). Its IR drop rises because the
same partitions' current now enters a smaller grid, and it stays within the top's share of 0.8%.

Mutants
-------

The draws that survive in this run are the same as in ``release_2_0``:

=====================  ================================================  ================================
Draw                   Survivor                                          Own test, outcome
=====================  ================================================  ================================
partition, both        31: a full adder input stuck at 0 in              ``make hop-test``: caught (one
                       ``hop_delay``'s divider                           LSB of ``phase_delta``)
partition, both,       95: ``verify_q`` stuck at 1 in ``rx_frontend``'s  ``make rx-test``: caught at
control                position logic                                    ``word_index``;
                                                                         ``make rx-mutant-proof``: no
                                                                         ``deq_port`` output changes
partition, release,    90: ``restart`` stuck at 0 in ``pi_servo``        ``make servo-test``: caught
control
partition, release,    99: the offset update condition stuck at 1        ``make servo-test``: caught
control
top, both              8: a Booth negate term stuck at 0                 ``make booth-mutant-proof``:
                                                                         equivalent
top, both, control     105: the unpacker's phase load stuck at 1         ``make unpack-test``: caught
=====================  ================================================  ================================

The tests of mutants 31, 95, 90 and 99 and the proof of mutant 8 were written after this run
started and landed at commits ``34c28e0`` to ``e24fa7d``. They ran there, outside the run, each
passing and each bad input (the mutant on a scratch copy) refused; the release run's own checks
do not include them. The sign-off command's mutant check runs the locked benches only, so its
counts above stand as reported.

Own checks
----------

From ``make checks`` of the run:

* Flat timing, both levels' final netlists with their diodes and the sign-off parasitics, both
  modes at the slow, typical and fast corners: worst setup +0.102 ns
  (``u_chain_compare/move[20]``, func, slow), worst hold +0.043 ns
  (``u_bus_pipe/first_data[24]``, func, fast), worst recovery +1.356 ns
  (``u_reg_port/reg_ack``, slow), worst removal +0.338 ns (``u_port1/u_port_regs/u_false_sync/q``,
  fast).
* Scan shift: partition 2 chains of 3,283 flops; top, flat, 13 chains of 14,806 flops; every bit
  back.
* Lockstep against release 1.1: 12 of 12 main-bench runs from random starts, every pin of
  ``deq_top`` and of the four ``deq_port`` equal at every clock edge.
* Unit locksteps: the unpacker at orders 2, 3 and 4 (12 runs), the Farrow at orders 2, 3 and 4
  (about 2,000,000 cycles each).
* Unit equivalence with release 1.1: ``hop_delay`` 821 cells proven, ``chain_compare`` 736, none
  unproven.
* Four-state simulation: 18 control output bits known in all 20,010 core cycles from reset.
* Floorplans: both outlines 1.5000; partition utilization 55.57% against 53%; 3,283 of 3,283
  scan flops on chains.
* Plain channels: 6, none over 60 um.
* Hold buffers: partition 694 (1.47% of cell area), top 266 (0.81%).
* Off-list instances: 0 of 212,413 in both levels' final netlists and databases.
* Strict antenna deck: 0 markers over 31 rules on both levels.

Their bad inputs (``make checks-bad``) were all refused: 13 checks.

Pictures
--------

``runs/deq_top_final.png`` (``eco3``), ``runs/deq_top_place.png`` and
``runs/deq_top_congestion.png`` were drawn from this run's databases after it ended. The
congestion map of the top's last global route reads::

   congestion_map: 13380 nets, 473 x 315 gcells of 7.2 um, peak 0.88 of the tracks,
   329 gcells over 75%, 0 over 100%

The partition's pictures are those of ``release_2_0c``, whose DEF files have the same checksums.

CI rehearsal
------------

``.ci/run`` on a clean clone of ``5fc7bac`` (the run's commit with the unit tests, the mutant
proofs and the records after it) with an empty HOME, after the release run had ended: 34 of 34
steps passed in 21 min 41 s at its 12 threads. The steps added after ``0c5a02f`` (the three unit
locksteps with their bad inputs, ``rx-mutant-proof`` and ``booth-mutant-proof``) had run before
that on another clean clone at three threads, 8 of 8 passing in 2 min 49 s.

Not run
-------

Interpolator orders 3 and 4 were not laid out. The mutant draws were not run with the new unit
tests, since the sign-off command runs the locked benches only.
