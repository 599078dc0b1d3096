Release 1.1: make signoff from a fresh clone
============================================

Run ``release_1_1``. A fresh clone of commit ``2430cd0`` with an empty build folder, on a
15-core, 48 GB machine with the installed tools (signoff 1.6d), ran one command::

   make signoff SIGNOFF_RELEASE=1

It started at 01:30:38 and ended at 03:18:06 (1 h 47 min of wall time), with exit code 0 and the
last line ``signoff steps passed: layouts, patches, signoff-port, signoff-top, checks, checks-bad
and both release runs``. Logs of the steps were read from ``build/logs/`` and the
sign-off reports from ``build/signoff/*/report.json`` of the clone; none of them is committed.
The two ``--record`` runs wrote the clone's ``runs/signoff.csv``, which is committed with this
record.

Release 1.1 is a functional ECO on the release 1.0 databases (runs/eco_1_1.rst). The run built
release 1.0's databases from commit ``c762062``'s RTL, taken from the clone's history, and they
came out identical to those of run ``release_1_0b``: the DEF of the partition's ``eco`` variant
and of the top's ``eco3`` variant have the same checksums as that run's. It then patched them.
Beside the run, from 01:43 to 02:09, a rehearsal of the CI step list ran with 2 threads (below),
and from 01:43 to about 02:30 a re-read of the integration notes' figures with up to 4 threads.
The flow's thread counts are pinned, so this changed the run's wall time and not its results.

A first attempt at ``c90000c`` was stopped at 01:04, before the top was patched, because the
first form of the ECO stage left seven fanout violations and one load violation in the top and
its new register on no scan chain (runs/eco_1_1.rst, section First attempts).

Phases
------

The times are read from the log and from the dates of the reports and views that each phase
wrote, to the minute.

=============================  ===============  =========================================
Phase                          Wall time         Threads
=============================  ===============  =========================================
layouts-port (release 1.0)     01:30 to 02:01    10 (flow), slack-only sign-off for its ECO
patches-port and views         02:01 to 02:12    4, beside layouts-top
signoff-port (--record)        02:12 to 02:33    5, beside layouts-top
layouts-top (release 1.0)      02:01 to 02:30    10 (flow): base, ECO rounds eco, eco2, eco3
patches-top and views          02:30 to 02:44    10: patch (patch11), closing round (eco11)
signoff-top (--record)         02:44 to 02:56    12
checks                         02:56 to 03:18    4 (strict antenna deck most of it)
checks-bad                     02:56 to 02:58    4, beside the checks
release runs, both levels      02:56 to 03:08    5 each, beside the checks
=============================  ===============  =========================================

Verdicts
--------

===========================================  ==================================================
Run                                          Last line
===========================================  ==================================================
``signoff run signoff/deq_port.toml``        SIGNOFF PASS deq_port: 29 passed; not applicable:
--record                                     lock, rebuilt, levels, faults, record
``signoff run signoff/deq_top.toml``         SIGNOFF PASS deq_top: 30 passed; not applicable:
--record                                     lock, rebuilt, faults, record
``make checks`` (own checks)                 CHECKS PASS: 9 checks
``make checks-bad`` (bad inputs)             BAD INPUTS REFUSED: 8 checks
``signoff run signoff/deq_port.toml``        SIGNOFF PASS deq_port: 30 passed; not applicable:
--release                                    lock, rebuilt, levels, faults
``signoff run signoff/deq_top.toml``         SIGNOFF PASS deq_top: 31 passed; not applicable:
--release                                    lock, rebuilt, faults
===========================================  ==================================================

``frozen`` and ``equiv`` pass on both levels, where release 1.0 had no ``frozen`` section. Both
``die_area_um2`` goals are met. ``lock`` is not applicable in the clone because nothing beside it
holds a lock to compare with; the configuration's limits files are the locked ones, unchanged.

The ECO
-------

From the patch reports and the ``frozen`` checks of the sign-off runs; every figure equals the
scratch ECO on ``release_1_0b``'s databases, and the patched databases' DEF have the same
checksums as the scratch ones.

=====================================  ===============================  ================================
Figure                                 ``deq_port``                     ``deq_top``
=====================================  ===============================  ================================
registers with a changed next state    4                                31, and 1 new
cells added                            0                                337 (336 by the patch, 1 by the
                                                                        closing round)
cells removed, resized, moved          0, 0, 0                          254, 0, 0
nets rerouted (``frozen``)             34                               882
other nets the router changed          33                               167
placement, pins, pin order, outline,   unchanged                        unchanged but for the 254
clock tree                                                              removed cells and the new
                                                                        register, listed in
                                                                        ``signoff/deq_top.eco.toml``
=====================================  ===============================  ================================

Against release 1.0
-------------------

From the sign-off runs of this run and of ``release_1_0b``:

=====================================  ===============================  ================================
Figure                                 ``deq_port``, 1.0 -> 1.1         ``deq_top``, 1.0 -> 1.1
=====================================  ===============================  ================================
Setup slack, worst mode and corner     +0.158 -> +0.158 ns              +0.096 -> +0.096 ns
Hold slack, worst mode and corner      +0.006 -> +0.006 ns              +0.041 -> +0.042 ns
Router violations, DRC markers         0, 0 -> 0, 0                     0, 0 -> 0, 0
LVS, antenna (sign-off)                clean, 0 -> clean, 0             clean, 0 -> clean, 0
Electrical (slew, load, fanout)        19 of 19 -> 19 of 19             19 of 19 -> 19 of 19
Placed cells, cell area                34,826, 508,090 um2 -> same      15,335, 247,410 um2 -> 15,418,
                                                                        248,110 um2
Synthesized cells                      28,797 -> 28,434                 10,998 -> 10,787
Utilization                            53.00% -> 53.00%                 (partitions are macros)
Static IR drop                         0.354% -> 0.354%                 0.265% -> 0.265%
Power (workload)                       49.78 -> 49.78 mW                227.73 -> 227.75 mW
Clock skew, port skew                  0.509, 0.238 -> 0.510, 0.239 ns  0.347, 0.184 -> 0.349, 0.186 ns
Lines and branches covered             99.86%, 99.64% -> same           100%, 100% -> same
Mutants (sign-off run)                 27 of 30, 18 of 20 -> 26 of 30,  28 of 30, 19 of 20 -> same
                                       18 of 20
Mutants (own bench, release)           26 of 30, 16 of 20 -> same       28 of 30, 19 of 20 -> same
Gate-level simulation                  22 of 22 -> 24 of 24             24 of 24 -> 24 of 24
Bench (sign-off items)                 15 of 15 -> 16 of 16             19 of 19 -> 19 of 19
Least port throughput                  8,936 -> 8,936                   8,936 -> 8,936
=====================================  ===============================  ================================

The synthesized cell counts are those of the release 1.1 RTL's synthesis, which ``equiv``
compares the patched databases with; a small RTL change moved the whole ABC mapping of the
changed modules (``iq_unpack`` too, through elaboration order), which is why the ECO compares
next-state functions by proof rather than gate names. The partition's bench and gate-level items
grew by ``odd_phase`` and the access bench, added after release 1.0.

The partition's sign-off run leaves mutant 24 (``record_q`` of hop 0 never reset), which the case
bench caught in release 1.0. An rx reset no longer captures the rx registers into the core-side
copies, so the copies no longer show that record's reset value after an rx reset. By reasoning on
the RTL, not a proof, no pin can show it now: the copies are loaded only at marker events, the
first a hyperframe after lock, and every record is written again in each hyperframe during
verification and lock, so hop 0's record is new before any copy takes it (README, Open items). The other survivors are those of release 1.0, with the arguments
of runs/bench_work.rst; the top's control survivor, numbered 103 then, is 104 in this draw.

Own checks (``make checks``):

* Flat timing, both levels' final netlists with their diodes and sign-off's parasitics, every
  mode at the slow, typical and fast corners: worst setup +0.096 ns
  (``u_chain_compare/chain_avg[47]``, func), worst hold +0.038 ns
  (``u_port2/u_port_regs/sticky_q[1]`` scan input, fast), worst recovery +1.057 ns, worst
  removal +0.235 ns.
* Scan shift: partition 2 chains of 3,289 flops; top, flat, 13 chains of 14,831 flops (the new
  register included); every bit back.
* Four-state simulation: 18 control output bits known in all 20,010 core cycles from reset.
* Floorplans: both outlines 1.5000; partition utilization 53.00% against 53%.
* Plain channels: 6, none over 60 um.
* Hold buffers: partition 650 (1.16% of cell area), top 400 (1.17%).
* Off-list instances: 0 of 259,273 in both levels' final netlists and databases.
* Strict antenna deck: 0 markers over 31 rules on both levels.

Their bad inputs (``make checks-bad``) were all refused: 8 checks.

CI rehearsal
------------

``.ci/run`` on another clean clone of ``2430cd0`` with an empty HOME, with its thread count
lowered from 12 to 2 because the release run held the other cores: 16 of 16 steps passed in 25
min 35 s. CI itself runs with 12 threads, which took 10 min 55 s at release 1.0.

Not run
-------

The pictures in ``runs/`` were drawn from this run's final databases and came out the same files
as release 1.0's, since the patch is too small to show at 900 pixels. Interpolator orders 3 and 4
were not built again.
