Metal-only trial on the release partition
=========================================

A change in metal alone was tried on the final partition of run ``release_2_1g`` (commit
``54bb8a4``), to see that the base takes one. The change splices a spare buffer into a wire, so
the function stays and sign-off can judge it against the database it started from. It was run
at commit ``ae2850b`` with the trial's script, target and sign-off configuration as they are
committed with this record, from a build folder holding copies of the release run's kit, synthesized netlists,
partition objects and ``eco`` variant, and that run's partition sign-off.

``make metal-trial-port`` (``flow/spare/metal_trial.tcl``) reads the final database and the
sign-off's slow-corner constraints. It takes ``spare_g020_buf_0`` and the nearest logic input
within 40 um whose net has one driver, no port and no clock, with over 2 ns of setup and 0.3 ns
of hold slack before wiring. It moves the spare's input from its tie to that input's net and
hangs the input on the spare's output. Every cell and the fill stay in place. The wires of the
load net and the tie net are removed, and an incremental global route and a detailed route
follow, at 8 threads::

    [INFO FLW-0972] trial: spare_g020_buf_0 goes in front of u_iq_unpack/_4616_/A on u_iq_unpack/_1841_, 1.9 um away
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The router's iterations read 221, 213, 213 and 0 violations, and the trial took about 6 minutes
to the written database and 2 more to the report and the GDS (variant ``metal_trial``).

``make metal-trial-signoff`` runs ``signoff/deq_port_metal.toml``, which adds to the partition's
configuration a ``[frozen]`` section with the final database as its start, keeping the logic,
placement, base layers, pins, pin order and outline. Twelve checks were run (``--only``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``frozen``
     - PASS, 6 of 6 items, 0 changes each in logic, placement, base layers, pins, pin order and
       outline; cells added, removed, resized and moved 0; nets rerouted 112
   * - ``equiv``
     - PASS, 6 of 6 items, against the synthesized netlist
   * - ``slack``
     - PASS, 39 of 39 items; setup +0.326 ns, hold +0.029 ns (the release database: +0.328 and
       +0.029 ns)
   * - ``routing``, ``antenna``, ``drc``, ``lvs``
     - PASS (6, 1, 3 and 10 items)
   * - ``electrical``, ``structure``, ``placement``, ``design``, ``lock``
     - PASS

The verdict is SIGNOFF PARTIAL, since the other checks were left out. The router moved the wires
of 112 nets, the three touched ones and their neighbours, and the wire length stayed at
1,225,434 um.

The project's spare check refuses the trial's database, as built: the used buffer's input is off
its tie and its output is loaded. It counts spares by name, so group ``spare_g020`` still reads
complete. After a real change the used spares would need renaming out of the pattern, and the
check then counts their group as incomplete.

The trial uses one buffer and no new function. No script maps a functional netlist change onto
the spares, so the sizing case of the plan stays counted, not built.
