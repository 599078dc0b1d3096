Release 2.2: release run
========================

The figures of release 2.2 in the README, the plan and the integration notes come from run
``release_2_2a``. Logs were read from the run's own log, ``build/logs/`` and the sign-off reports
``build/signoff/*/report.json`` of its clone; none of them is committed.

The run
-------

Run ``release_2_2a`` started as one ``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of
commit ``de80694`` (the RTL mends) with an empty build folder, placed beside the locked files, at
``SIGNOFF_CORES`` = 10. It laid out both levels, and the partition's sign-off read SIGNOFF PASS
with 29 checks. The top's sign-off read 29 of 30 checks passed and failed ``clocks``::

    FAIL  clocks       32 of 34 items passed, 234 s
            fail slew/func/typ_1p20V_25C: 178.4 ps (at most 150), g_rx_reset_sync[0].u_rx_reset_sync/release_q[0]$_DFF_PN0_/CLK; 2 of 1700 pins over

The two flops of port 0's rx reset synchronizer sat 950 um from their leaf buffer
``clkbuf_3_0_0_clk_rx0_regs``, which also drives three ``u_rx_retime`` flops 267 um the other way
(313 fF on one sg13g2_buf_16). The slow corner's 234 ps is not judged, since sign-off holds clock
pins to 150 ps at the typical corner only. The run was stopped at the start of its own checks.

Commit ``cb7e1d8`` gives the top's hold round a step ahead of its hold repair: every register clock
pin over 0.14 ns at the typical corner in the round's own slack run (``sta.tsv``) gets a
sg13g2_buf_16 halfway between its tree buffer and the pins over the limit, which it alone drives.
On a scratch copy of the run's ``eco2`` it placed one buffer, ``eco_clock_0`` at (2510.0, 1220.8)
um, and the sign-off's ``clocks`` check passed 34 of 34 on the result. The run's clone was then
brought to ``cb7e1d8`` and ran the rest of ``make signoff SIGNOFF_RELEASE=1`` from the top's hold
round on: the hold round, the top's views, the top's sign-off with its record, the own checks and
their bad inputs, and both levels' release bars. The partition, its views and its sign-off, and the
top up to ``eco2``, are those of ``de80694``; the only file that they use and that changed is the
hold ECO script, whose new step runs at the top alone. The exhaustive booth proof ran beside the
first part's layouts.

Results
-------

The second part ended with every step passed in 5,077 s (``tail steps not passed: none``).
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
     - ``release_2_2a``
   * - Partition setup and hold, sign-off
     - +0.328 ns, +0.029 ns
     - +0.251 ns, +0.011 ns
   * - Top setup and hold, sign-off
     - +0.137 ns, +0.043 ns
     - +0.084 ns, +0.041 ns
   * - Top setup and hold before the hold round's clock buffer (first part)
     -
     - +0.072 ns, +0.041 ns, ``clocks`` failed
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

CI rehearsal
------------

``.ci/run`` on a clean clone of ``cb7e1d8`` with an empty HOME passed 37 of 37 steps in 2,140 s
(35 min 40 s) at its 12 threads. It ran beside the end of this run's own checks and the reading of
the integration figures, so it is no measure of CI alone. The three new steps
(``directed-test``, ``directed-test-bad`` and ``lockstep-mend-bad``) were not timed in it; alone at
4 threads the first two took 98 to 141 s and 50 to 70 s. The last CI run of the project took
1,347 s.

What was not run
----------------

- No single ``make signoff`` from a fresh clone of ``cb7e1d8`` or later was run. The partition's
  hold ECO at ``cb7e1d8`` starts its fill removal and incremental route before it lists the hold
  misses instead of after, which changes no timing, but that run was not repeated.
- The metal-only trial (runs/metal_trial.rst) was not repeated on these databases.
