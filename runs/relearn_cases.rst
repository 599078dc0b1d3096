Relearning, stray sync and marker copy runs
===========================================

The hub restarts its frequency word I at 0 at a hard alignment only when the first window has
failed twice in a row. After tracking that is the third alignment with no tracked sync between
them, and after a core reset the second. A single stray sync and a sync loss right after an
alignment keep the word, and a word left at a clamp is tracked again by the fifth sync once the
framers are back inside the range (Vacaville-DEQ plan, section Hub frame reference, Lock and
alignment and Relearning, and Vacaville-DEQ interface, section Framer sync). An rx reset also
clears the marker toggle's synchronizer, edge detect and capture enable (plan, section
Crossings). Four runs cover these rules:

* ``relearn`` of the coverage bench ``deq_cover_tb``, rewritten for the third-alignment rule
* ``rate`` of the same bench, whose case at 1,140 ppm now expects the word kept at the second
  alignment in a row
* ``stray``, a new run of the same bench
* ``copies`` of the access bench ``deq_access_tb``, unchanged

The benches are those of commit ``467a1ed``. Commit ``bf0eec2`` adds ``stray`` to the coverage
bench's list in the sign-off configuration of ``deq_top``, and every sign-off run below was made
on it.

The relearn run
---------------

Framers 700 ppm fast drive HUB_FREQ to its upper clamp (0x0003FFFF). The run then waits for two
tracked syncs in a row with HUB_FREQ at the clamp and, within about 70 core cycles of the second
one's action, moves the framers to -350 ppm, 403,070 units (1,001 ppm) from the clamp. It reads
HUB_FREQ without a break up to every sync, and HUB_STICKY, HUB_FREQ, HUB_ERROR and HUB_STATUS 24
cycles after it, clearing HUB_STICKY[1] each time. The same is done from the lower clamp
(0xFFFC0000, framers at -700 ppm) with a return to +350 ppm.

The two tracked syncs are needed because the run asserts that no realignment follows the first
tracked sync. The plan gives that only through its settling figures without extra sync jitter
(``relearn_sweep`` seeds 5 and 8), where every start that realigned after its first tracked sync
had an alignment at one of the two syncs before the rate change. The bench framers have no jitter
beyond the sub-cycle phase.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Source of the figure
   * - HUB_FREQ never changes between two syncs
     - I changes only at a sync's action
   * - sync 1 after the return aligns
     - nearly a whole hyperframe at about 1,000 ppm, over 8 words of drift, against the 2-word
       window
   * - syncs 2 and 3 align
     - 0.13987 x 403,070 - 6,152 = 50,226 units, beyond the 48,125-unit first window (any word
       more than 963.7 ppm from the framers)
   * - HUB_FREQ reads 0 after an alignment that is the third or later in a row, and is unchanged
       after any other alignment
     - Lock and alignment, Relearning
   * - HUB_STATUS locked, stage 0 and not valid at each alignment
     - Lock and alignment
   * - sync 4, right after the restart, is tracked, and a tracked sync comes by the fifth sync
       at the latest
     - Relearning (from a restart the next error is at most 5.81 words)
   * - HUB_FREQ reads 0 up to that sync's action
     - Relearning
   * - HUB_FREQ after it within -78,848 +- 25,052 units (+78,848 for the mirror)
     - stage 0 moves I >>> 12 by exactly -4 x e1, with e1 = 0.13987 x 140,930 +- (6,152 + 111)
       units
   * - no realignment in the 30 tracked syncs after the first one
     - Relearning, figures without extra sync jitter, as above
   * - HUB_STATUS 0x43 after 30 tracked syncs
     - 2 + 4 + 8 + 16 syncs to stage 4, valid from stage 2
   * - HUB_FREQ then within 8.75 ppm of the framers
     - worst case of the loop equations, below

The 111 units beside the plan's 6,152 are the 18 cycles from the sync edge to the new rate, in
which the hub still runs 1,001 ppm off the framers. The 8.75 ppm tolerance comes from the plan's
update equations and gains table (section Rate loop), taken as a linear loop from a restart 350
ppm from the framers, with each sync measured up to half a core cycle (3,072 units) from its true
phase and up to 6,263 units left by the alignment. After the first tracked sync the sum of the
worst cases is the plan's own bound of 24,608 + 0.56 x abs(F0 - F_f) units.

A return late in a hyperframe, in which sync 1 is still tracked and the restart comes at sync 4,
is the plan's worst case of the fifth sync. It is not the case run here.

The rate run at 1,140 ppm
-------------------------

The case follows the alignment of a calm framer jump of -9.9 words, with HUB_FREQ at 58.3 ppm.
The run now checks that the loop is above stage 0 before that jump and that the jump realigned
(HUB_STICKY[1]), so the jump's alignment follows tracked syncs. Framers at 1,140 ppm are more
than 963.7 ppm from the word, so the first window fails at every sync. Three syncs are watched as
in ``relearn``.

=====  ====================  ============================  =========================================
Sync   Alignment in a row    HUB_FREQ before and after     HUB_ERROR
=====  ====================  ============================  =========================================
1      second                held, held                    within 1 word of -8.86 (1,081.7 ppm)
2      third, restart        held, 0                       within 1 word of -8.86
3      fourth, restart       0, 0                          within 1 word of -9.34 (1,140 ppm)
=====  ====================  ============================  =========================================

At every sync HUB_STATUS reads locked, stage 0 and not valid. The hub then realigns at every sync
with I at 0 and never reaches a clamp. The rest of the run is unchanged.

The stray run
-------------

Framers at +300 ppm are tracked from the first alignment after a core reset until HUB_STATUS
shows stage 4 at a tracked sync (31 syncs here, HUB_FREQ 0x0001D53F). About 4,000 core cycles
after the next sync pulse, a bench flop on ``clk_core`` raises ``tx_hf_sync`` for one more cycle,
with the framers' own pulses unchanged.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Source of the figure
   * - the stray sync aligns, HUB_STICKY reads 0x2
     - an error of about 3,576 words against the 2-word window
   * - its HUB_ERROR within 0.5 word of the previous sync's error plus 4,000 cycles of hub
       advance, 4,000 x (6144 + HUB_FREQ / 65536) / 6875 words
     - NCO and counters
   * - the next real sync aligns, HUB_STICKY reads 0x2, HUB_ERROR within 1 word of minus that
       advance
     - Relearning (the next real sync fails the 7-word window), quantization of Alignment and
       the rate loop
   * - HUB_FREQ the same before and after both alignments, and up to the next sync
     - Relearning (one or two alignments in a row leave I as it was)
   * - HUB_STATUS locked, stage 0 and not valid after each of the three syncs
     - Lock and alignment
   * - the second real sync is tracked, HUB_STICKY reads 0
     - Relearning
   * - HUB_FREQ moves there by at most 24,608 + 0.56 x abs(F0 - F_f) units (24,983 here)
     - Alignment and the rate loop, the bound of the first update after an alignment

Results
-------

The sign-off runs below are ``signoff run signoff/deq_top.toml --only design,bench,coverage -j 4``,
each with its own ``--out``. The RTL change of release 1.1 was applied to the tree for the passing
runs and taken out again, and is not in the repository. The scratch RTL is a copy of the tree
with that change whose restart condition drops the repeat term, so the word restarts at the
second alignment in a row as under the earlier rule. It was built outside the repository and run
only for ``stray``, ``relearn`` and ``rate``.

On the release 1.0 RTL, which never restarts the word::

   ERROR coverage     1 of 2 items passed, 159 s
           error run: run test=copies of deq_access_tb does not pass: BENCH FAIL marker copies through an rx reset at 160232.728 ns: port 0 PORT_STATUS lane in its rx reset reads 00000000, expected 00000004 under mask 0000000c
   BENCH FAIL hub rate at 2400480.001 ns: HUB_FREQ reads 00005ba3 before and 00005ba3 after sync 2 with the framers at 1,140 ppm, alignment 3 in a row, expected 00005ba3 and 00000000
   BENCH FAIL relearn restart at 1000218.183 ns: HUB_FREQ reads 0003ffff after the alignment at sync 3 after the return from the upper clamp, alignment 3 in a row, expected 00000000
   BENCH FAIL relearn tracking at 1133592.728 ns: no tracked sync in the 5 syncs after the return from the upper clamp, HUB_FREQ 0003ffff
   BENCH FAIL hub rate at 2466952.728 ns: HUB_FREQ reads 0003ffff (651.0 ppm) after 20.0 hyperframes with the framers at -700 ppm, expected fffc0000

Design and bench pass there (14 of 14 and 19 of 19), the coverage check ends in an error at the
failing run, and the verdict is SIGNOFF FAIL.
``stray`` passes on release 1.0, since a word that never restarts is kept through the stray sync.

On the scratch RTL, ``stray`` fails at the real sync after the stray one, and ``relearn`` and
``rate`` fail one alignment early::

   BENCH FAIL stray rate at 2066741.819 ns: HUB_FREQ reads 0001d53f before and 00000000 after the real sync that follows a stray one, expected 0001d53f
   BENCH FAIL stray rate at 2133352.728 ns: HUB_FREQ moves from 0001d53f to 0000ff84 at the second real sync after a stray one, expected at most 24983 units
   BENCH FAIL relearn restart at 933505.456 ns: HUB_FREQ reads 00000000 after the alignment at sync 2 after the return from the upper clamp, alignment 2 in a row, expected 0003ffff
   BENCH FAIL hub rate at 2333869.092 ns: HUB_FREQ reads 00005ba3 before and 00000000 after sync 1 with the framers at 1,140 ppm, alignment 2 in a row, expected 00005ba3 and 00005ba3

With the change every run passes::

   NOTE relearn from the upper clamp, sync 3 after the return: aligned, HUB_ERROR 8.312 words, HUB_FREQ 0003ffff before and 00000000 after
   NOTE relearn from the upper clamp, sync 4 after the return: tracked, HUB_ERROR 2.988 words, HUB_FREQ 00000000 before and fffebef0 after
   NOTE relearn from the upper clamp: 0 realignments in 29 syncs after the first tracked one, HUB_FREQ fffddc49 (-348.23 ppm) with the framers at -350 ppm
   NOTE relearn from the lower clamp: 0 realignments in 29 syncs after the first tracked one, HUB_FREQ 00022090 (346.22 ppm) with the framers at 350 ppm
   NOTE stray sync: aligned, HUB_ERROR 3575.477 words, HUB_STICKY 00000002, HUB_FREQ 0001d53f before and 0001d53f after
   NOTE real sync after the stray one: aligned, HUB_ERROR -3575.699 words, HUB_STICKY 00000002, HUB_FREQ 0001d53f before and 0001d53f after
   NOTE second real sync after the stray one: tracked, HUB_ERROR 0.059 words, HUB_STICKY 00000000, HUB_FREQ 0001d53f before and 0001cec7 after

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        19 of 19 items passed, 152 s
   PASS  coverage     4 of 4 items passed, 159 s

Lines and branches reach 100% (1,136 of 1,136 and 493 of 493), and the verdict is SIGNOFF
PARTIAL. Every run of the main bench and of the case bench passes on release 1.0 and with the
change.

================  ==============  ==============  ======  =======  ================
Run               1.0 RTL         Scratch RTL     Change  CPU s    CPU s, sign-off
                  (errors)        (errors)                         coverage build
================  ==============  ==============  ======  =======  ================
cover regs        pass            not run         pass    0.04     0.06
cover rx          pass            not run         pass    0.65     0.48
cover compare     pass            not run         pass    2.46     1.71
cover servo       pass            not run         pass    0.90     0.88
cover rate        fail (2)        fail (2)        pass    7.12     8.97
cover relearn     fail (7)        fail (4)        pass    4.34     5.80
cover stray       pass            fail (3)        pass    1.83     2.36
access release    pass            not run         pass    0.01     0.01
access hub        pass            not run         pass    0.95     1.44
access rx         pass            not run         pass    1.12     1.00
access copies     fail (16)       not run         pass    0.46     0.45
================  ==============  ==============  ======  =======  ================

CPU seconds are user time with the change, run one at a time in a plain Verilator 5.046 build
(RTL, SRAM and clock gate models, bench files), and as the simulator reports them in the sign-off
coverage build, where four runs share the machine. The coverage bench takes 17.3 s in all in the
plain build.

Open items and what was not checked
-----------------------------------

* On the repository's own RTL (release 1.0) ``relearn``, ``rate`` and ``copies`` fail, so the
  coverage and mutants checks fail until the RTL change lands. Coverage figures on release 1.0
  were not produced, since the check stops at the failing run.
* Not run: mutants, gate-level simulation and ``INTERP_ORDER`` 3 and 4, and the scratch RTL for
  any run but the three listed.
* The absence of realignments after the first tracked sync rests on the plan's sweep figures
  without extra sync jitter, not on a bound.
* Not shown: a return late in a hyperframe (sync 1 tracked, tracking again at sync 5), framers
  745.3 to 963.7 ppm from the word, one more core cycle of sync jitter, a stray sync in the
  hyperframe after a framer jump (the restart that the plan names), a stray sync at another stage
  (stage 7 needs 254 syncs, about 17 ms), at another framer rate or at another distance from a
  real sync, a sync loss right after an alignment, and the second alignment after a core reset.
