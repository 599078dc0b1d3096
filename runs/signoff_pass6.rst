Sixth pass: the last misses of the fifth pass, read and mended on its databases
===============================================================================

The fifth pass left the top open on two antenna nets and one load (runs/signoff_pass5.rst), and
the own checks on flat timing and the strict antenna deck (runs/checks_pass5.rst). Each was read
on the fifth pass's databases in this checkout (partition ``eco``, top ``eco2``), and each fix
was tried there as a scratch ECO variant before it went into the flow at commit ``1b9280e``.
The release run (runs/release_1_0_first.rst) rebuilt the design from an empty build folder at the
later commit ``23cdaa0``, which holds these changes and those below; the scratch variants named
here are not part of it.

Flat timing: the cause
----------------------

Two faults of the check itself made its misses, and both are mended.

Port budgets. The flat session sourced the top's SDC, whose port budgets count from
``at_mean_arrival clk_core``. In the flat netlist that procedure ranks every register of the
clock, the partitions' registers and SRAM clock pins among them, and it chose
``u_port1/g_bank[3].u_sram/u_macro/B_CLK`` (1.144 ns at the fast corner) as the reference pin.
The top's sign-off run sees the partitions as macros and leaves them out, and chose
``u_chain_compare/delay_held[57]$_DFFE_PN0P_/CLK``. The bus inputs' minimum delay of zero thus
counted from a different clock arrival in the two analyses: read again with report_checks at the
fast corner, ``bus_in_data[36]`` to ``u_bus_pipe/first_data[36]`` arrives at 1.296 ns against a
required 1.356 ns with the flat reference (-0.061 ns). The check now reads the constraints that
the top's sign-off run applied, its effective SDC for each mode and corner (loads in fF), after
making sure that the run read the same final database (``flow/check/signoff_inputs.py`` against
its report's input hashes; a database that the run did not read fails, as its bad input shows).

Diodes. The flow's ``6_final.v`` leaves out the physical-only cells, and the kit's antenna diode
is one of them. The SPEF nodes of the top's 1,650 diodes (1,097 ``edge_diode_*``, 553
``ANTENNA_*``) and of the partition's found no pin, and OpenSTA read 189 nets with partial
parasitics, which the check only listed. Among them were the bus input nets: ``bus_in_data[90]``
took 0.047 ns from its port where sign-off reads 0.135 ns, so the input path read 0.14 ns short.
The check now links netlists that it writes from the final databases with the diodes kept
(``flow/check/write_netlist.tcl``), reads each corner's parasitics from the two levels' sign-off
runs (sign-off's own extraction, with its capacitance scaling by corner), and fails on any driver
with partial parasitics; its bad input links the levels without their diodes.

With both fixes the check passes on the fifth pass's databases, unchanged, in both modes at every
corner (run ``flat_pass5_fixed`` in this checkout): hold +0.115, +0.060 and +0.019 ns in the core
domain (``first_data[36]``, slow, typ and fast), +0.017 ns at the fast corner in the receive
domains (``hop_sum[15]`` of ``u_port0``; the partition's own run reads +0.0075 ns there), and
setup +0.103 ns at the slow corner, which is the top's sign-off figure. The fifth pass's flat
misses (-0.190 ns on the bus inputs, -0.015 ns at ``hop_sum[15]``) were thus the check's, not the
layout's.

Before the second fault was found, the two misses were also met in the layout, and both changes
stay in the flow as margin:

* The partition's hold ECO (``flow/deq_port/eco.tcl``) now mends every register-to-register
  endpoint under 0.04 ns up to 0.06 ns; paths from input ports stay held to zero there, since the
  top's cells set their hold. Trial variant ``eco6`` from the routed base: 5 endpoints under the
  threshold (``cfg_rdata[1]`` 0.0384, ``capture[123]`` 0.0391, ``chain_q`` -0.0174,
  ``wr_data[18]`` -0.0102, ``hop_sum[15]`` 0.0087 ns), 11 ``sg13g2_buf_1``, 0.089 to 0.131 ns
  after the ECO with the flow's extraction, 16 minutes on four threads; slack, electrical,
  antenna and routing pass in sign-off (run ``deq_port_eco6``), worst hold +0.006 ns at the fast
  corner on the input paths into ``byte_stream``.
* A third ECO round on the top mends hold at the fast corner (below).

Antenna and load: the ECO
-------------------------

* The ECO repeats its antenna repair: after its router, diodes go on every net still over a ratio
  and the router routes what changed, up to three times.
* The repeater rule now takes an output port as a load, so the buffer of ``ul3_valid`` 1.25 mm
  from its pin gets a repeater halfway.

A trial third round on ``eco2`` (scratch variant, sign-off run ``deq_top_eco3``): 2 nets over a
ratio before it, 2 diodes, 1 repeater (``ul3_valid``), 0 nets after its router; antenna,
electrical, slack and routing pass in sign-off (setup +0.103 ns, hold +0.021 ns), 7 minutes on
six threads.

Hold: a third ECO round
-----------------------

With the effective SDC the bus inputs met hold at 0.000 ns in flat timing where the top's
sign-off run read +0.020 ns. A third round (``make eco-hold-top``) runs the partition's hold ECO
on the top's ``eco2`` with the functional constraints and fast-corner parasitics of a sign-off
slack run on it, and mends every endpoint under 0.04 ns, input paths included, up to 0.06 ns. Its
variant ``eco3`` is now the final top. Trial on the scratch round above (variant ``eco4``, sign-off
run ``deq_top_eco4``): 10 endpoints, all ``first_data`` (0.021 to 0.040 ns), 14 ``sg13g2_buf_1``,
router 167 to 0 violations in five iterations, 0 antenna nets; sign-off hold +0.043 ns, setup
+0.103 ns, electrical and antenna pass.

The flat check of commit ``1b9280e`` (the flow's SPEF and netlists) passed on the trial partition
``eco6`` and the trial top ``eco4`` with their effective SDC, worst hold +0.001 ns at the fast
corner at ``first_data[90]``; that figure rests on the partial parasitics above.

Strict antenna deck
-------------------

On the trial third round (``eco3`` of the scratch chain) the deck finds 18 markers, all ``Ant.b``
(net ``net1589`` of the fifth pass, 304, is gone), on two nets:

* ``target_manual[11]`` at ``u_reg_port/_1797_/B_N``: Metal3 ratio 197.8, 200.7 with Metal1 and
  Metal2. OpenROAD's check reads 197.76 and a cumulative 199.95 for the same pin and passes it.
  ``repair_antennas -ratio_margin 20`` (and 50) on the routed database found no net to mend: the
  margin acts only on global routes.
* The partition input ``hub_phase[4]`` or ``[5]`` of ``u_port0``: a gate 20 um inside the partition
  behind its pin, Metal4 ratio 210.2, 224.3 with the lower layers. The partition's abstract carries
  no antenna figures, so no check of the top sees this gate; the edge diode beside the pin is
  joined to the net above Metal4.

Two changes followed, after commit ``1b9280e``, so the release run does not have them:

* The ECO lowers the technology's area ratios by its margin (20%) for its own session, in place of
  the repair's ``-ratio_margin``, repairs and routes against them, and puts them back before it
  writes the database. Trial on the hold round's scratch variant (``eco4`` to ``eco5``): 0 nets over
  a ratio before it, 35 within 20% of one, 84 diodes, router 607 to 0 violations, 1 net within the
  margin after it and 0 after one more repair round, 0 at the full ratios. The strict deck then
  finds 8 markers, all on the ``hub_phase`` net at ``u_port0`` (224.3); ``target_manual[11]`` is
  gone.
* The partition's abstract gives each of its 99 input pins ``ANTENNAMODEL OXIDE1`` and the gate
  area of the cells that the pin's net drives inside the partition, from the cells' LEF
  (``flow/deq_port/abstract.tcl``), so that the top's antenna checks and repairs see the gates behind
  the pins. ``hub_phase[4]``, for example, carries 0.2132 um2. Read with this LEF, the fifth pass's
  scratch top ``eco3`` has 0 nets over a ratio and 36 within 20% of one, against 35 without it.
  Trial: the gate areas put on the partition master of ``eco5`` (a scratch step that stands for a
  top built on the new LEF) and one more ECO round (variant ``eco6t``): 1 net within the margin, 1
  diode, 0 nets after; sign-off run ``deq_top_eco6t``: antenna, electrical, slack and routing pass
  (setup +0.097 ns, hold +0.040 ns); the strict deck finds 0 markers over 31 rules.

Neither change has run in a whole build from an empty folder.

Own checks on the scratch databases
-----------------------------------

``make checks CHECK_THREADS=3`` at commit ``4be8f02``, on the trial partition ``eco6`` and the trial
top ``eco6t`` with their sign-off runs (``deq_port_eco6``, ``deq_top_eco6t``), run
``checks_scratch_pass6``: CHECKS PASS, 9 checks.

=============================  ====================================================================
Check                          Result
=============================  ====================================================================
Flat timing                    both modes, every corner; worst hold +0.039 ns (fast,
                               ``u_port2/u_port_regs/sticky_q[1]`` scan input), setup +0.097 ns
                               (slow, ``u_chain_compare/chain_avg[61]``)
Scan shift                     partition 2 chains, 3,289 flops; top, flat, 13 chains, 14,830 flops
Four-state simulation          pass
Floorplan and utilization      both levels pass
Plain channels                 6, none over 60 um
Hold buffers                   partition 650 (1.16%), top 396 (1.16%)
Off-list instances             0 of 259,213
Strict antenna deck            partition 0 markers, top 0 markers over 31 rules
=============================  ====================================================================

These databases are scratch variants made stage by stage in this checkout, not a build of one
commit; the release run (runs/release_1_0_first.rst) is the build from an empty folder.
