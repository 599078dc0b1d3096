Coverage bench rate run after the hub change
============================================

The ``rate`` run of the coverage bench (``deq_cover_tb``) failed on the RTL of commit
``6a2195f``, in which a hard alignment of the hub leaves the frequency word as it was. With the
framers at 1,140 ppm the run expected HUB_FREQ at its upper clamp::

   BENCH FAIL register value at 2433927.274 ns: HUB_FREQ at the upper clamp (000d) reads 00005ba3, expected 0003ffff under mask ffffffff

``signoff run signoff/deq_top.toml --only design,coverage`` therefore gave no coverage figure::

   ERROR coverage     1 of 2 items passed, 240 s
           error run: run test=rate of deq_cover_tb does not pass: BENCH FAIL register value ...

Under the specification (plan, section Hub frame reference, Alignment and the rate loop) the
loop learns a rate only by tracking. The first sync after an alignment is tracked within 7 words,
and the plan bounds its error by 6,152 + 0.14 x abs(F0 - F_f) units. The sync is therefore
always tracked when the framers' rate lies within 300,000 units (745 ppm) of the hub's, and
always realigns when it differs by more than 387,700 units (963 ppm). Framers at 1,140 ppm
against a hub at 58 ppm lie beyond that, so the hub realigns at every sync and HUB_FREQ holds.
The old expectation followed the earlier rule, under which the alignment's error drove the word
into its clamp.

Rewritten run
-------------

The run keeps its framer jumps and now checks each rate case against what the specification
promises. HUB_FREQ and HUB_STICKY are read in turn during the alignment cases, so that HUB_FREQ is
compared just before and just after each alignment.

========================================  ===========================================  ==================================
Case                                      Expected                                     Measured
========================================  ===========================================  ==================================
framers at 1,140 ppm, HUB_FREQ 58.3 ppm   a realignment at every sync, HUB_FREQ held,  3 alignments in 3 hyperframes,
                                          HUB_ERROR within 1 word of -8.86 words,      HUB_FREQ 0x5BA3 at every read,
                                          locked, not valid, stage 0                   HUB_ERROR -8.164, -9.055, -9.055
framers at 700 ppm                        tracking drives HUB_FREQ to 0x0003FFFF       reached after 10 hyperframes
the same, at the clamp                    a realignment beyond the 2-word window,      one realignment at -2.184 words,
                                          HUB_FREQ the same across it and within       0x0003FFFF before and after
                                          36,000 units of the clamp
framers back at the nominal rate          tracked back to within 45 ppm, so that       13.4 ppm after 20 hyperframes
                                          -700 ppm lies inside the tracking range
framers at -700 ppm                       HUB_FREQ reaches 0xFFFC0000                  reached after 12 hyperframes
framer jump of 8.2 words, calm loop       HUB_ERROR within 1 word of the jump          8.133 words
hub hyperframe 149                        HUB_TIME steps to hyperframe 0 and BFN 1     0x00950000, then 0x00000001
core reset at the end                     HUB_STATUS, HUB_FREQ and HUB_TIME read 0     0, 0 and 0
========================================  ===========================================  ==================================

At 700 ppm the clamp leaves 49 ppm (19,717 units) for the proportional term. From stage 3 on,
that term is at most 13,750 units within the 2-word window, so the phase error grows past the
window and the hub realigns. The bound of 36,000 units below the clamp is the plan's bound after
an alignment, 24,608 + 0.56 x 19,717 units.

The 1,140 ppm case also shows that a framer rate more than 963 ppm from the frequency word is
never learnt, since only tracking changes the word and a sync loss keeps it. Within the rate
range of +-600 ppm this needs a hub whose word is far from the framers' rate, for example at a
clamp after framers that ran beyond the range. Only a core reset clears the word then.

Bad inputs
----------

Each check was seen to fail on a scratch copy of the bench, and the scratch copies were not kept.

==================================================  ===========================================================================
Scratch edit                                        First failure
==================================================  ===========================================================================
expected upper clamp 0x0003FFFE                     ``HUB_FREQ reads 0003ffff (651.0 ppm) after 20.0 hyperframes with the
                                                    framers at 700 ppm, expected 0003fffe``
held HUB_FREQ expected one unit higher              ``HUB_FREQ reads 00005ba3 with the framers at 1,140 ppm, expected
                                                    00005ba4 to 00005ba4``
BFN expected to step by 2 at the hyperframe wrap    ``HUB_TIME reads 00000001 after 00950000``
``hub_ref`` of the parent of ``6a2195f``            ``HUB_FREQ moved from 0000ffd0 to 0003ffff at an alignment with the
                                                    framers at 1,140 ppm``
==================================================  ===========================================================================

Coverage
--------

The run now also reaches the three points of ``rtl/hub_ref.sv`` that the first rewrite left
uncovered: the word error 8 of the error table, through the calm jump of 8.2 words, and the
wrap of the hub hyperframe from 149 to 0 with its BFN step, since the run lasts past 150 hub
hyperframes.

=========================================  ==================  ==================  ===================================
Bench                                      Lines               Branches            Points of ``hub_ref`` not reached
=========================================  ==================  ==================  ===================================
rate run as it was                         no figure           no figure           not known, the rate run fails
first rewrite                              99.73% (1126/1129)  99.39% (486/489)    lines 102, 103 and 175
with the jump of 8.2 words and the wrap    100% (1129/1129)    100% (489/489)      none
=========================================  ==================  ==================  ===================================

The limit is the specification's 90% of lines and of branches. The design's own bench alone
reaches 97.5% of lines and 94.5% of branches. One point stays excluded in ``port_regs`` with its
reason in the sign-off configuration, as before. The last row is from ``signoff run
signoff/deq_top.toml --only lock,design,bench,coverage`` (run ``signoff_cover``), in which lock,
design, bench (18 of 18 items) and coverage passed.

The rate run now takes 10 ms of simulated time, 16 s alone and 20 s with coverage, against 2.4 ms
and 4 s before. The other four coverage runs pass unchanged.

Not run: mutants, and the coverage bench at ``INTERP_ORDER`` 3 and 4.

Release 1.1
-----------

Release 1.1 changes the rule that this record describes: the hub now restarts its frequency word
at 0 when the first window after an alignment fails twice in a row, so a word more than 963.7 ppm
from the framers is learnt again and a core reset is no longer needed. The 1,140 ppm case of the
``rate`` run follows the new rule, and the ``relearn`` and ``stray`` runs were added
(runs/relearn_cases.rst).
