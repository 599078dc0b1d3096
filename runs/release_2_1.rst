Release 2.1: make signoff from a fresh clone
============================================

Run ``release_2_1c``. A fresh clone of commit ``fdd59f1``, placed beside the locked files so that
``lock`` compares them, with an empty build folder, on a 15-core, 48 GB machine with the installed
tools, ran one command::

   make signoff SIGNOFF_RELEASE=1

{RUNC_RESULT}

Logs of the steps were read from ``build/logs/`` and the sign-off reports from
``build/signoff/*/report.json`` of the clone; none of them is committed. The two ``--record``
runs wrote the clone's ``runs/signoff.csv``, which is committed with this record.

Attempts before it
------------------

Two release attempts of 2.1 stopped short, each on one cause, fixed in the flow before the next:

==============  =========  =================================================================
Run             Commit     Outcome
==============  =========  =================================================================
``release_2_1``  ``7bd94e1``  The partition's global-route step stopped with GRT-0116: the flow's
                           incremental route after its hold repair left 190 gcells of zero
                           capacity over the lower SRAM strip with a usage of 1, although the
                           full route before it had no overflow. Nothing after the partition's
                           layout could run.
``release_2_1b``  ``e2d020a``  Incremental routes were allowed to end congested and followed by a
                           full route. The partition then missed setup at sign-off by 0.090 ns at
                           two clock-gate enables of ``u_iq_unpack`` (``word_index_q[2]`` to
                           ``g_set[3].g_entry[3].u_gate``, 2 of 6,875 endpoints), as at the end of
                           global route: the full route reassigned every net's layers after the
                           last setup repair. Its other 28 checks passed, equivalence, scan,
                           mutants and coverage with the spares in among them. The top, built on
                           that partition's views, passed 29 checks and failed only ``levels``,
                           which reads the partition's verdict (setup +0.074 ns, hold +0.053 ns,
                           electrical 19 of 19).
==============  =========  =================================================================

Commit ``fdd59f1`` repairs setup once more after the last full route and routes again. On the
clock-tree database of ``release_2_1`` the global-route step then ended at +0.06 ns of setup with
no overflow, and ``release_2_1c`` started from a fresh clone of that commit.

{RUNC_BODY}
