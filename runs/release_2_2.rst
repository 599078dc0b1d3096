Release 2.2: release run
========================

The figures of release 2.2 in the README, the plan, the design review and the integration notes
come from run ``release_2_2b``. Logs were read from the run's own log, ``build/logs/`` and the
sign-off reports ``build/signoff/*/report.json`` of its clone; none of them is committed.

The run
-------

Run ``release_2_2b`` is one ``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of commit
``350917f`` with an empty build folder, placed beside the locked files, at ``SIGNOFF_CORES`` = 10
and the other thread counts that the Makefile pins. It ran the Booth proof beside the layouts,
laid out the partition (``eco`` variant) and the top (``eco3`` variant), signed off both levels
with ``--record``, and ran the own checks, their bad inputs and both levels' release bars. It
ended after 11,333 s (3 h 9 min) with ``signoff steps passed: booth-proof, layouts, signoff-port,
signoff-top, checks, checks-bad and both release runs``. The ``SIGNOFF FAIL deq_top ... failed:
slack`` lines in its log are the top's ECO rounds' own slack runs on ``eco`` and ``eco2``, ahead of
the rounds that mend them.

The top's hold round buffered one clock wire, as its clock slew step is written to::

    [INFO FLW-0958] clknet_3_0_0_clk_rx0_regs: 2 clock pins behind eco_clock_0 at (2510.0, 1220.8) um

These are the two flops of port 0's rx reset synchronizer, 950 um from their leaf buffer
``clkbuf_3_0_0_clk_rx0_regs``, which also drives three ``u_rx_retime`` flops 267 um the other way
(distances read on the ``eco2`` variant of run ``release_2_2a``, whose DEF is byte for byte this
run's).
The top's sign-off then passed ``clocks`` with 34 of 34 items.

Results
-------

The verdicts::

    SIGNOFF PASS deq_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS deq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS deq_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS deq_top: 31 passed; not applicable: frozen, rebuilt, faults
    CHECKS PASS: 22 checks
    BAD INPUTS REFUSED: 21 checks

The last two lines of the list are the release bars. The own checks read::

    FLAT TIMING PASS: every mode and corner
    SCAN SHIFT PASS: deq_port, 2 chains, 3364 scan flops
    SCAN SHIFT PASS: deq_top, 13 chains, 15156 scan flops
    LOCKSTEP PASS deq_top_tb: 12 runs
    DIRECTED PASS: 6 runs
    HOLD BUFFERS PASS: deq_port, 640 hold buffers, 5806.1 um2 of 442216.5 um2 cell area, 1.31% against under 10%
    HOLD BUFFERS PASS: deq_top, 245 hold buffers, 1778.1 um2 of 259290.5 um2 cell area, 0.69% against under 10%
    ANTENNA PASS deq_port: 0 markers over 31 rules
    ANTENNA PASS deq_top: 0 markers over 31 rules
    LIBERTY CHECK PASS: 2 levels, 2 corners
    ANTENNA VIEW CHECK PASS: deq_port deq_top
    spares: 55 groups (55 complete), 743 cells, 10144.3 um2, 2.29% of 442216.5 um2 of standard cells; 55 flops in the chain (13 behind a clock gate); 23080 logic cells, the farthest 112.1 um from a group (radius 120 um)
    spares: 26 groups (26 complete), 351 cells, 4793.6 um2, 1.85% of 259290.5 um2 of standard cells; 26 flops in the chain (0 behind a clock gate); 14079 logic cells, the farthest 234.2 um from a group (radius 250 um)
    SPARE CHECK PASS: deq_port deq_top

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``release_2_1g``
     - ``release_2_2b``
   * - Partition setup and hold, sign-off
     - +0.328 ns, +0.029 ns
     - +0.251 ns, +0.011 ns
   * - Top setup and hold, sign-off
     - +0.137 ns, +0.043 ns
     - +0.084 ns, +0.041 ns
   * - Flat timing, setup and hold
     - +0.137 ns, +0.043 ns
     - +0.084 ns, +0.044 ns
   * - Partition cells and area
     - 23,967, 439,958 um2
     - 24,099, 442,216 um2
   * - Top cells and area
     - 15,249, 253,356 um2
     - 15,906, 259,290 um2
   * - Hold buffers, partition and top
     - 665, 305
     - 640, 245
   * - IR drop, partition and top
     - 0.146%, 0.294%
     - 0.212%, 0.313%
   * - Liberty check, worst optimism and pessimism
     - 0.6 ps, 1.1 ps
     - 0.8 ps, 0.1 ps

The top's worst setup path runs from ``u_hub_ref/hub_stage[2]`` into
``u_chain_compare/chn_target``. Before the top's first ECO round it missed by 0.634 ns behind a
sg13g2_nand3_1 that drove 159 fF at 2.15 ns of slew, and the round's buffer beside that driver
brought it to +0.036 ns and the second round to +0.073 ns. The hub reference synthesizes to 3,992
cells against 3,468 in release 2.1, for the capture less the rest still owed.

The mutant draws keep release 2.1's counts: 29 of 30 and 19 of 20 on both levels in the sign-off
runs, and 29 of 30 with 17 of 20 (partition) and 19 of 20 (top) in the release draws. The
partition's release draw leaves mutants 31, 90, 95 and 100 (the offset update condition of
``pi_servo`` stuck at 1, number 99 in release 2.1's draw), the top's 8 and 107; each has its own
test in ``make checks`` (README, Open items).

The earlier run ``release_2_2a``
-------------------------------

Run ``release_2_2a`` started as one ``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of
commit ``de80694`` (the RTL mends) with an empty build folder. The partition read SIGNOFF PASS
with 29 checks; the top's sign-off read 29 of 30 checks passed and failed ``clocks``::

    FAIL  clocks       32 of 34 items passed, 234 s
            fail slew/func/typ_1p20V_25C: 178.4 ps (at most 150), g_rx_reset_sync[0].u_rx_reset_sync/release_q[0]$_DFF_PN0_/CLK; 2 of 1700 pins over

The slow corner's 234 ps at those pins is not judged, since sign-off holds clock pins to 150 ps at
the typical corner only. Commit ``cb7e1d8`` gave the top's hold round the clock slew step above
(every register clock pin over 0.14 ns at the typical corner in the round's own slack run gets a
sg13g2_buf_16 halfway between its tree buffer and the pins over the limit), and moved the hold
ECO's fill removal and incremental route ahead of its list of hold misses. The same clone was
brought to ``cb7e1d8`` and ran the top's hold round and every step after it, which passed in
5,077 s. That run was in two parts, so it is not the release run.

Run ``release_2_2b`` laid out both levels again in one run. Its final databases' DEFs and
netlists (partition ``eco``, top ``eco3``) and the partition's views (Liberty at three corners,
LEF, SDC, netlist and spare list) are byte for byte those of ``release_2_2a``, and so are the seven
layout pictures and congestion maps in ``runs/`` drawn again from its databases. Every figure of
its four sign-off reports (two ``--record``, two ``--release``) equals ``release_2_2a``'s except the
RTL simulation seconds, and its mutant draws, verdicts and survivors are the same.

CI rehearsal
------------

During run ``release_2_2a``'s own checks, ``.ci/run`` on a clean clone of ``cb7e1d8`` with an
empty HOME passed 37 of 37 steps in 2,140 s (35 min 40 s) at its 12 threads, beside that run's
checks and the reading of the integration figures, so it is no measure of CI alone. The three
steps added in release 2.2 (``directed-test``, ``directed-test-bad`` and ``lockstep-mend-bad``)
were not timed in it; alone at 4 threads the first two took 98 to 141 s and 50 to 70 s. The
project's CI run on ``350917f`` passed in 2,397 s.

What was not run
----------------

- The metal-only trial (runs/metal_trial.rst) ran at commit ``4b04373`` on release 2.1's partition
  and was not run on release 2.2's databases.
