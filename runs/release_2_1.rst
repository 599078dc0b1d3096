Release 2.1: release attempts
=============================

The figures of release 2.1 in the README, the plan and the integration notes come from run
``release_2_1f`` (commit ``78d8e7d``), the last attempt. Logs were read from ``build/logs/`` and
the sign-off reports from ``build/signoff/*/report.json`` of each clone; none of them is
committed.

Attempts
--------

Each attempt was one ``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of its commit with an
empty build folder, placed beside the locked files. Each stopped on one cause, which the next
commit fixed in the flow.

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

The strict antenna markers of the partition lie at the same two gates inside SRAM banks 0 and 2
(x 512 um): a cumulative Metal1 to Metal3 ratio of 210 against 200, with no diffusion joined at or
below Metal3. The deck counts the SRAM's internal metal, which its LEF does not give the router.

Run ``release_2_1f`` (``78d8e7d``, every fix above) started at 23:19 and ended with exit 2: SIGNOFF
PASS for ``deq_port`` (29 checks) and ``deq_top`` (30 checks, ``lock`` passing), both release bars
passing (30 and 31), setup +0.341 and +0.119 ns, hold +0.029 and +0.048 ns, flat timing passing in
every mode and corner. ``make checks`` failed on ``antenna-strict`` (20 markers at the SRAM gates
behind ``A_DIN[20]``, the top's own 24 gone) and on ``spare-check`` at the top (an ECO repeater on
the chain net behind ``spare_g004_sdfrbpq_0/Q`` that the check does not follow). Three bad inputs
could not be made, since the spoiler stopped on dont_touch spares; ``f5e7bbf`` fixes the spoiler,
and on this run's databases the three were then refused. The Liberty check (at most 0.6 ps
optimistic), the abstract check, the partition's spare check and every other check passed.

CI rehearsal
------------

``.ci/run`` on a clean clone of ``f5e7bbf`` with an empty HOME passed 34 of 34 steps in 26 min 8 s
at its 12 threads, beside the end of ``release_2_1f``'s own checks. An earlier rehearsal on
``1023ded`` took 35 min beside two release attempts.
