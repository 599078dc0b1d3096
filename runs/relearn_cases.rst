Relearning and marker copy runs
===============================

The specification now restarts the hub's frequency word I at 0 at a hard alignment that follows
another with no tracked sync between them (Vacaville-DEQ plan, section Hub frame reference,
Lock and alignment and Relearning). One alignment alone still leaves the word. An rx reset also
clears the marker toggle's synchronizer, edge detect and capture enable, so the core copies of
the lane, HOP_COUNT, HOP_SUM and HOP[h] hold through it (sections Crossings and Arrival phase
detector and chain delay). Three runs cover the change:

* ``relearn``, a new run of the coverage bench ``deq_cover_tb``
* ``rate`` of the same bench, whose case with the framers at 1,140 ppm had expected HUB_FREQ to hold
* ``copies`` of the access bench ``deq_access_tb``, unchanged and back in the sign-off list

The benches are those of commit ``d6aa5a9``. The sign-off lists in ``signoff/deq_top.toml`` are
those of commit ``3431398``, which adds ``relearn`` and ``copies``.

The relearn run
---------------

Framers 700 ppm fast drive HUB_FREQ to its upper clamp (0x0003FFFF). Right after a sync that
leaves HUB_FREQ at the clamp, about 50 core cycles after its action, the framers move to
-350 ppm, 1,001 ppm (403,070 units) from the clamp. The run then reads HUB_FREQ without a break
up to every sync, and HUB_STICKY, HUB_FREQ, HUB_ERROR and HUB_STATUS 24 cycles after it, clearing
HUB_STICKY[1] each time. The same is done from the lower clamp (0xFFFC0000, framers at -700 ppm)
with a return to +350 ppm.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Source of the figure
   * - HUB_FREQ never changes between two syncs
     - I changes only at a sync's action
   * - each sync after the return aligns until the restart
     - a drift of about 55,950 units over the rest of the hyperframe, less 6,263 units of
       alignment residual, lies beyond the 48,125-unit first window
   * - HUB_FREQ reads 0 after an alignment whose sync before it also aligned, and is unchanged
       after any other alignment
     - Lock and alignment, Relearning
   * - HUB_STATUS locked, stage 0 and not valid at each of these syncs
     - Lock and alignment
   * - a tracked sync by the fourth sync after the return
     - Relearning
   * - HUB_FREQ reads 0 up to that sync's action
     - Relearning
   * - HUB_FREQ after it within -78,848 +- 25,052 units (+78,848 for the mirror)
     - stage 0 moves I >>> 12 by exactly -4 x e1, with e1 = 0.1399 x 140,930 +- (6,152 + 111)
       units
   * - at most 2 realignments after the first tracked sync, never two in a row, HUB_FREQ
       unchanged at each
     - Rate loop, the model's figures within +-600 ppm
   * - HUB_STATUS 0x43 after 30 tracked syncs since the last alignment
     - 2 + 4 + 8 + 16 syncs to stage 4, valid from stage 2
   * - HUB_FREQ then within 8.75 ppm of the framers
     - worst case of the loop equations, below

The return must fall within about 300 core cycles of a sync's action for the first sync after an
alignment to lie beyond the window at 1,001 ppm. The 111 units beside the plan's 6,152 are the 18
cycles from the sync edge to the new rate, in which the hub still runs 1,001 ppm off the framers.

The tolerance at the end comes from the plan's update equations and gains table (section Rate
loop), taken as a linear loop from a restart 350 ppm from the framers. Each sync is measured up to
half a core cycle (3,072 units) from its true phase, since the sync edge lags t_hf by 1 to 2 cycles
about the mean of 1.5 that the hub assumes, and the alignment leaves up to 6,263 units. The sum of
the worst cases gives 215 ppm after the first tracked sync, which is the plan's own bound of
24,608 + 0.56 x abs(F0 - F_f) units, and 8.75 ppm after 30 tracked syncs (3.2 ppm without the sync
spread). A realignment restarts the count with the word nearer the framers, so the bound still
holds 30 tracked syncs after it.

The plan promises no realignment after the first alignment only within +-200 ppm. A return that
forces a restart from a clamp lies more than 312 ppm from the nominal rate, where the plan's
figure is at most 2, so the run allows two.

The rate run at 1,140 ppm
-------------------------

The case follows the alignment of a framer jump of -9.9 words, with HUB_FREQ at 58.3 ppm. Three
syncs are watched as above.

=========================  ==============================  ==========================================
Quantity                   Before                          Now
=========================  ==============================  ==========================================
alignments                 one at every sync               one at every sync
HUB_FREQ                   held at 0x5BA3                  0 from the first sync, which follows the
                                                           jump's alignment, and 0 after (1,140 ppm is
                                                           more than 963 ppm from 0 as well)
HUB_ERROR                  within 1 word of -8.86 words    within 1 word of -8.86 words, then of -9.34
HUB_STATUS                 locked, not valid, stage 0      locked, not valid, stage 0
=========================  ==============================  ==========================================

The rest of the run is unchanged. The framers at 700 ppm are now tracked from HUB_FREQ 0.

Results
-------

The benches were built with Verilator 5.046 as sign-off builds them (RTL, SRAM and clock gate
models, bench files) and run one plusarg at a time from the project's root. The RTL change of
release 1.1 was applied to the tree for its runs and taken out again, and is not in the
repository. It exists in two versions. The first restarts the word at the second alignment in a
row, as specified. The second restarts it only at the third, when the first window has failed
twice.

On the release 1.0 RTL::

   BENCH FAIL relearn restart at 866894.546 ns: HUB_FREQ reads 0003ffff after the alignment at sync 2 after the return from the upper clamp, which follows another alignment, expected 00000000
   BENCH FAIL relearn tracking at 1000269.092 ns: no tracked sync in the 4 syncs after the return from the upper clamp, HUB_FREQ 0003ffff
   BENCH FAIL hub rate at 2333629.092 ns: HUB_FREQ reads 0003ffff (651.0 ppm) after 20.0 hyperframes with the framers at -700 ppm, expected fffc0000
   BENCH FAIL 5 errors in run relearn
   BENCH FAIL hub rate at 2333869.092 ns: HUB_FREQ reads 00005ba3 before and 00005ba3 after sync 1 with the framers at 1,140 ppm, expected 00005ba3 and 0
   BENCH FAIL 3 errors in run rate
   BENCH FAIL marker copies through an rx reset at 160232.728 ns: port 0 PORT_STATUS lane in its rx reset reads 00000000, expected 00000004 under mask 0000000c
   BENCH FAIL 16 errors

With the first version every run passes. ``relearn`` shows the two alignments and the restart
from each clamp::

   NOTE relearn from the upper clamp, sync 2 after the return: aligned, HUB_ERROR 8.312 words, HUB_FREQ 0003ffff before and 00000000 after
   NOTE relearn from the upper clamp, sync 3 after the return: tracked, HUB_ERROR 2.988 words, HUB_FREQ 00000000 before and fffebef0 after
   NOTE relearn from the upper clamp: 0 realignments in 29 syncs after the first tracked one, HUB_FREQ fffdde3d (-346.99 ppm) with the framers at -350 ppm
   NOTE relearn from the lower clamp: 0 realignments in 29 syncs after the first tracked one, HUB_FREQ 00022234 (347.27 ppm) with the framers at 350 ppm

With the second version ``relearn`` and ``rate`` fail, because the restart comes one alignment
later than the plan states::

   BENCH FAIL relearn restart at 866894.546 ns: HUB_FREQ reads 0003ffff after the alignment at sync 2 after the return from the upper clamp, which follows another alignment, expected 00000000
   BENCH FAIL relearn restart at 3401149.092 ns: HUB_FREQ reads fffc0000 after the alignment at sync 2 after the return from the lower clamp, which follows another alignment, expected 00000000
   BENCH FAIL hub rate at 2333869.092 ns: HUB_FREQ reads 00005ba3 before and 00005ba3 after sync 1 with the framers at 1,140 ppm, expected 00005ba3 and 0

================  ==========  =============  ==============  =======  ===============
Run               1.0 RTL     First change   Second change   CPU s    CPU s, sign-off
                  (errors)                                            coverage build
================  ==========  =============  ==============  =======  ===============
cover regs        pass        pass           pass            0.03     0.07
cover rx          pass        pass           pass            0.5      0.5
cover compare     pass        pass           pass            1.5      1.7
cover servo       pass        pass           pass            0.8      1.0
cover rate        fail (3)    pass           fail (2)        6.4      9.3
cover relearn     fail (5)    pass           fail (2)        3.8      5.1
access release    pass        pass           pass            < 0.01   0.03
access hub        pass        pass           pass            1.0      1.1
access rx         pass        pass           pass            1.0      1.0
access copies     fail (16)   pass           pass            0.3      0.4
================  ==========  =============  ==============  =======  ===============

CPU seconds are user time with the first change, in the plain build and in the coverage build of
sign-off. The coverage bench takes 13.1 s in all, and 17.6 s in the coverage build.

``signoff run signoff/deq_top.toml --only design,bench,coverage -j 4`` with the first change, on
commit ``3431398`` (the bench differs from ``d6aa5a9`` only in the wording of one failure)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        19 of 19 items passed, 142 s
   PASS  coverage     4 of 4 items passed, 148 s

Lines and branches reach 100% (1,131 of 1,131 and 490 of 490). With the second change on
``d6aa5a9`` design and bench pass as before, and coverage fails on ``rate`` and ``relearn``, with
every other run of the four benches passing. The seven runs of the case bench pass with both
changes, seen only in these coverage checks.

A scratch copy of the first change that restarts the word at every alignment fails ``relearn`` at
the first sync after the return (``HUB_FREQ reads 00000000 after the alignment at sync 1 after the
return from the upper clamp, which follows a tracked sync, expected 0003ffff``) and ``rate`` at the
upper clamp. The release 1.0 RTL is the case that never restarts.

Open items and what was not checked
-----------------------------------

* The second version of the RTL change contradicts the plan, which restarts at the second
  alignment in a row. ``relearn`` and ``rate`` stay failing on it until the two agree.
* On the repository's own RTL (release 1.0) ``relearn``, ``rate`` and ``copies`` fail. The
  coverage and mutants checks need every run to pass, so they will fail on it until the RTL change
  lands (not run on release 1.0 with the new lists).
* The Vacaville-DEQ interface, section Framer sync, still says that HUB_FREQ keeps its value at a
  hard alignment, with no exception for the second in a row.
* Not run: mutants, gate-level simulation and ``INTERP_ORDER`` 3 and 4.
* Not shown: a return elsewhere in a hyperframe (the plan's worst case, in which sync 1 is tracked
  and the restart comes at sync 3), framers 745 to 963 ppm from the word, a restart caused by a jump
  of more than 7 words at the first sync after an alignment or by a sync loss right after an
  alignment, and an rx reset that asserts in the core cycle of a capture edge.
