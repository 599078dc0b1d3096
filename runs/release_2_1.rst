Release 2.1: release attempts
=============================

The figures of release 2.1 in the README, the plan and the integration notes come from run
``release_2_1g`` (commit ``54bb8a4``), the release run. Logs were read from ``build/logs/`` and
the sign-off reports from ``build/signoff/*/report.json`` of each clone; none of them is
committed.

Attempts
--------

Each attempt was one ``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of its commit with an
empty build folder, placed beside the locked files. Each of the first six stopped on or failed
one cause, which the next commit fixed in the flow or in the check.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Commit
     - Outcome
   * - ``release_2_1``
     - ``7bd94e1``
     - The partition's global-route step stopped with GRT-0116. The flow's incremental route after
       its hold repair left 190 gcells of zero capacity over the lower SRAM strip with a usage of 1,
       although the full route before it had no overflow. Nothing after the partition's layout
       could run. Fix (``e2d020a``): incremental routes may end congested, and a full route, which
       stays strict, follows each of them.
   * - ``release_2_1b``
     - ``e2d020a``
     - Ran to the end (exit 2). The partition missed setup at sign-off by 0.090 ns at two
       clock-gate enables of ``u_iq_unpack`` (2 of 6,875 endpoints), its other 28 checks passing,
       equivalence, scan, mutants and coverage with the spares among them. The top passed 29 of 30
       checks and failed only ``levels``, which reads the partition's verdict (setup +0.074 ns, hold
       +0.053 ns, electrical 19 of 19 with the new views). The own checks failed on flat timing (the
       same path) and on the strict antenna deck, 20 markers in the partition and 24 more at the
       top; the spare check, the Liberty check and the abstract check passed. Fix (``fdd59f1``): a
       last setup repair after the full route.
   * - ``release_2_1c``
     - ``fdd59f1``
     - The partition missed setup by 0.075 ns at three enables of the same clock gates, behind a
       chain of 24 single-fanout rebuffer cells (2.9 ns at the slow corner) that the repair after
       the clock tree had strung along the word index branch. The strict deck read the same 20
       partition markers. Stopped after the top's sign-off. Fixes: ``84142b5`` takes the rebuffer
       chains out after the tree's repair, as the top does, and ``777078d`` repairs the
       partition's antennas at global route against the ratios less 50%.
   * - ``release_2_1d``
     - ``84142b5``
     - Stopped by hand after the partition's slack-only sign-off before its hold ECO, which read
       setup +0.338 ns at the slow corner, the chains gone.
   * - ``release_2_1e``
     - ``777078d``
     - Stopped by hand during the partition's placement, once the top's 24 markers of
       ``release_2_1b`` had been traced. OpenROAD counted the diffusion that the new abstract gives
       a partition output as protecting the net on every layer, so the top's antenna repair left a
       gate beside ``u_port0`` at a cumulative Metal4 ratio of 207 against 200. Fix (``78d8e7d``):
       the top's own flow reads the abstract without ``ANTENNADIFFAREA``, as in release 2.0.
   * - ``release_2_1f``
     - ``78d8e7d``
     - Ran to the end (exit 2 in 3 h 53 min). SIGNOFF PASS on both levels (29 and 30 checks) and
       both release bars (30 and 31). ``make checks`` failed on ``antenna-strict`` (20 markers at
       the SRAM gates behind ``A_DIN[20]``) and on ``spare-check`` at the top, where an ECO
       repeater (``u_chain_compare/wire2583``) on the chain net behind
       ``spare_g004_sdfrbpq_0/Q`` leads to the next flop's scan input, and the check's repeater
       following stopped at the repeater. Three bad inputs could not be made, since the spoiler stopped
       on dont_touch spares (fixed at ``f5e7bbf``). Fixes (``54bb8a4``): a diode beside each
       logic-driven SRAM input after the last repair at global route, and the spare check follows
       a spare flop's Q through repeaters of any fanout to a scan input, a partition's scan input
       or a scan output.
   * - ``release_2_1g``
     - ``54bb8a4``
     - The release run (exit 0), below.

The strict antenna markers of runs ``release_2_1b`` to ``release_2_1f`` lay at the same two gates
inside SRAM banks 0 and 2 (x 512 um): a cumulative Metal1 to Metal3 ratio of 210 against 200,
with no diffusion joined at or below Metal3. The deck counts the SRAM's internal metal, which its
LEF does not give the router, so no repair of the router's could see them. The diode stage
(``flow/deq_port/sram_diodes.tcl``) puts an ``sg13g2_antennanp`` beside each SRAM input that
logic drives::

    [INFO FLW-0963] SRAM diodes: 208 diodes beside the logic-driven inputs of 4 macros (1016 tie inputs left out)

Release run
-----------

Run ``release_2_1g`` (``54bb8a4``) started at 03:11 and ended with exit 0 after 7,468 s
(2 h 4 min)::

    SIGNOFF PASS deq_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS deq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    CHECKS PASS: 21 checks
    BAD INPUTS REFUSED: 19 checks
    SIGNOFF PASS deq_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS deq_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff steps passed: booth-proof, layouts, signoff-port, signoff-top, checks, checks-bad and both release runs

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``release_2_1f``
     - ``release_2_1g``
   * - Partition setup and hold, sign-off
     - +0.341 ns, +0.029 ns
     - +0.328 ns, +0.029 ns
   * - Top setup and hold, sign-off
     - +0.119 ns, +0.048 ns
     - +0.137 ns, +0.043 ns
   * - Flat timing, setup and hold
     - +0.119 ns, +0.040 ns
     - +0.137 ns, +0.043 ns
   * - Partition cells and area
     - 23,760, 438,834 um2
     - 23,967, 439,958 um2
   * - Partition utilization
     - 56.38%
     - 56.45%
   * - Top IR drop
     - 0.477%
     - 0.294%
   * - Strict antenna deck, partition and top
     - 20 and 20 markers
     - 0 and 0 markers
   * - Spare check, partition and top
     - pass, fail
     - pass, pass
   * - Liberty check, worst optimism and pessimism
     - 0.6 ps, 0.1 ps
     - 0.6 ps, 1.1 ps

The own checks read::

    FLAT TIMING PASS: every mode and corner
    SCAN SHIFT PASS: deq_port, 2 chains, 3338 scan flops
    SCAN SHIFT PASS: deq_top, 13 chains, 15052 scan flops
    HOLD BUFFERS PASS: deq_port, 665 hold buffers, 5971.2 um2 of 439957.5 um2 cell area, 1.36% against under 10%
    HOLD BUFFERS PASS: deq_top, 305 hold buffers, 2213.6 um2 of 253355.6 um2 cell area, 0.87% against under 10%
    ANTENNA PASS deq_port: 0 markers over 31 rules
    ANTENNA PASS deq_top: 0 markers over 31 rules
    LIBERTY CHECK PASS: 2 levels, 2 corners
    ANTENNA VIEW CHECK PASS: deq_port deq_top
    spares: 55 groups (55 complete), 743 cells, 10144.3 um2, 2.31% of 439957.5 um2 of standard cells; 55 flops in the chain; 22974 logic cells, the farthest 111.4 um from a group (radius 120 um)
    spares: 26 groups (26 complete), 351 cells, 4795.5 um2, 1.89% of 253355.6 um2 of standard cells; 26 flops in the chain; 13485 logic cells, the farthest 237.5 um from a group (radius 250 um)
    SPARE CHECK PASS: deq_port deq_top

The top changed more than the partition's diodes alone would suggest: its layout was rebuilt on
the new partition views, and its second ECO round left the bus inputs' hold at -0.017 ns at the
fast corner, which the hold round closed with 305 hold buffers in all, against 251 before.

In this run the spare flops' chain nets hold seven repeaters, three at the top (``wire2553``,
``wire2402`` and a hold buffer) and four hold buffers in the partition, each with the next flop's
scan input as its only load. The spare check followed them all. No chain net branches behind a
repeater, so the following of repeaters with several loads, the fix for ``release_2_1f``, is not
exercised by the release databases. The spare check's third
bad input, a logic buffer hung on a spare flop's chain net (``e681a48``, after this run), is
refused on this run's final partition: the check reports eight logic pins behind the buffer.
The release commit's ``make checks-bad`` holds the two bad inputs that the plan names.

CI rehearsal
------------

``.ci/run`` on a clean clone of ``4b04373`` with an empty HOME, alone on the machine, passed 34
of 34 steps in 24 min 44 s at its 12 threads. On a clean clone of ``e681a48`` it had passed in
27 min 42 s beside the reading of the integration figures on ``release_2_1g``'s databases. On a clean clone of ``f5e7bbf`` it had passed in 26 min 8 s beside the end of
``release_2_1f``'s own checks, and an earlier rehearsal on ``1023ded`` took 35 min beside two
release attempts. The project's CI itself passed ``1487d01`` in 1,336 s (22 min 16 s).
