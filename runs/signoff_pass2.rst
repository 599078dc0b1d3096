Second sign-off pass
====================

Partition
---------

The whole ``signoff run signoff/deq_port.toml`` (``make signoff-port``, eight threads, 39 minutes)
on the ``eco`` variant of the final partition ended::

   SIGNOFF PASS deq_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

It came after two runs that decided what changed. The first, on the ECO database as the previous
session had left it, failed routing on minimum-area markers that the ECO stage's own extraction
had caused (runs/eco_port.rst); it was stopped once that was seen. The second, after the stage
was fixed, passed every check but slack, gatesim and mutants, and those three failed only on
their rows in ``signoff/pending``, under which nothing failed any more ("remove the row"). The
rows were removed and the third run passed.

=====================================  ============================  ============================
Figure (sign-off)                      First pass (signoff_final)    Second pass
=====================================  ============================  ============================
Setup, func, slow                      +0.069 ns                     +0.071 ns
Hold, worst (func and shift, fast)     -0.020 ns                     +0.006 ns
Gate-level runs                        failed from 2 of 4 starts     22 of 22
Mutants, all benches                   24 of 30                      26 of 30 (control 17 of 20)
Coverage, lines and branches           not judged at this level      99.86% and 99.64%
Routing, DRC, LVS                      clean                         clean
Static IR drop                         0.360%                        0.360% (limit 1.2%)
Placed cells, cell area                34,814, 507,992 um2           34,818, 508,021 um2
Utilization                            53.00%                        53.00%
Power, workload                        49.79 mW                      49.79 mW
=====================================  ============================  ============================

What changed between the passes:

- The hold ECO (four ``sg13g2_buf_1`` on two scan data pins) is part of the final partition, and
  the views, the sign-off configuration and the own checks take its variant.
- The bench asserts every reset a second time once the reset synchronizers have released, so that
  every asynchronous reset makes an edge in a gate-level run from random starts, and it judges
  the outputs from then on.
- The case and coverage benches are registered at this level too, and a new main-bench run
  (``markers``) puts two ports either side of the marker watchdog's limit and moves the marker of
  the two others by one word, locked and while verifying. It catches the watchdog count and the
  lock search's ``comma_any`` mutants.

The four survivors are lost resets of three registers and one store address bit. Each was traced
to a register that is loaded before anything reads it (``record_q`` at the verify frame before
lock, ``marker_delay_q`` before ready can rise, ``hub_word`` at the first hyperframe strobe) or to
a sample that the mute after a lock keeps off the pins. This is reasoning from the RTL, not a
proof; the tool's bounded check reported a difference for ``record_q`` after six cycles with free
inputs, and that counterexample was not decoded.
