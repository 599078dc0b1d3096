Logic depth of the chain compare
================================

The top's whole sign-off run misses setup by 1.282 ns at the slow corner
(runs/signoff_pass4.rst), worst on ``u_chain_compare/avg_sel[4]`` to ``chain_avg[19]``. How
much of that is logic was measured, to decide whether the chain compare needs more register
stages. The rule was to pipeline it if its logic alone takes more than 70% of the 7.272 ns period.

The top was synthesized with ``make synth-top`` from the frozen RTL (10,911 cells, 5,385 of them
in ``u_chain_compare``; the cell names match those of the routed top). The netlist was timed by
OpenSTA at the slow corner with the reduced kit's Liberty, the top's func constraints
(``flow/sdc/func_case.sdc`` and ``flow/sdc/deq_top_func.sdc``), ideal clocks and no wires. The
partitions are black boxes, which leaves out no path that starts and ends in the top's own
registers.

Result
------

The chain compare's logic takes at most 3.61 ns, 50% of the period, so it was not pipelined.
Every one of its 571 register inputs already meets 60% of the period (4.36 ns) without wires.

======================================================  =====  ==========  ==============
Worst path of each kind (slow corner, no wires)          Cells  Arrival     Sign-off slack
======================================================  =====  ==========  ==============
``u_reg_port/guard`` to ``longest``                      24     3.61 ns     met
``target`` to ``target`` (slew step)                     22     3.19 ns     -0.143 ns
``u_reg_port/tolerance`` to ``chain_avg``                24     2.92 ns     -0.822 ns
``avg_sel`` to ``chain_avg``                             19     2.86 ns     -1.282 ns
``delay_held`` to ``move`` (fetch mux and subtract)      19     2.80 ns     -0.397 ns
``u_hub_ref/hub_stage`` to ``chn_target``                11     2.30 ns     -0.669 ns
``u_hub_ref/hub_stage`` to ``last_delay``                11     1.86 ns     -0.629 ns
======================================================  =====  ==========  ==============

Arrivals include the 0.25 to 0.34 ns clock to output of the launching flop. The required time
is 6.85 to 6.86 ns after 0.22 ns uncertainty and the flop's setup time.

Where the time goes
-------------------

The worst path has the same cells at sign-off as in synthesis, plus one fanout buffer. Its data
path takes 7.86 ns on the routed top against 2.52 ns without wires (lines of the sign-off
report, the launch and the five slowest stages)::

   2   17.7338    0.1183    0.4080    3.4166 v u_chain_compare/avg_sel[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   8  107.8799    0.5593    0.5362    3.9528 v u_chain_compare/fanout1684/X (sg13g2_buf_1)
   3   86.4012    0.6044    0.7444    4.6972 ^ u_chain_compare/_6246_/Y (sg13g2_nand2_1)
   3   97.8928    0.9426    1.0360    5.7333 v u_chain_compare/_6247_/Y (sg13g2_nand2_1)
   2   93.6824    1.4172    1.1412    7.4124 ^ u_chain_compare/_6258_/Y (sg13g2_o21ai_1)
   1   70.8253    0.9280    0.8979   10.3756 ^ u_chain_compare/_6370_/Y (sg13g2_a21oi_1)
                                      10.8713   data arrival time

These five nets of 70 to 108 fF, each driven by a ``_1`` cell, take 4.3 ns of the 7.86 ns. The
path starts at x = 1,669 um, runs to cells at x = 1,943 to 2,002 um and ends at x = 1,651 um, so
it crosses the 60 um bus channel (x = 1,742.9 to 1,802.9 um) twice, where the router left its
violations. The final database shows why:

* The chain compare's cells straddle the channel: 2,934 lie west of it and 2,486 east of it.
* Each port's input registers (``delay_held``) sit beside that partition's links, at a median
  x of 971 to 999 um for ports 0 and 2 and 2,291 to 2,582 um for ports 1 and 3. The
  ``chn_target`` registers are pulled the same way.
* The shared datapath lies between them. ``avg_sel``, ``move``, ``rise`` and ``fall`` have
  medians at x = 1,990 to 2,152 um and ``last_delay`` at about 2,265 um, while ``target``,
  ``longest`` and ``shortest`` lie at 1,300 to 1,460 um. Even port 0's ``chain_avg`` spans
  x = 1,569 to 1,898 um.

The misses therefore come from placement and routing, not from logic depth. The time-shared
datapath serves ports on both sides of the channel, and the placer spreads it between them, so
its single-cycle paths cross the congested centre of the die on weak drivers. Neither a placement
change nor extra register stages was tried here.

Endpoints of the sign-off miss
------------------------------

Of the 133 failing endpoints, 101 are in ``u_chain_compare`` (64 ``chain_avg``, 14
``last_delay``, 13 ``move``, ``rise`` and ``fall``, 8 ``chn_target``, 2 ``target``) and 32 are
in ``u_hub_ref`` (``acc`` to ``acc``, ``hub_bfn``, ``word`` and ``hub_hf``, worst -0.739 ns).
Without wires the worst ``u_hub_ref`` path (``debt[11]`` to ``hub_bfn[9]``) arrives at 4.59 ns,
63% of the period.

Not run
-------

No RTL changed, so the model tests, the testbench and the sign-off checks were not rerun for this
record. The routed top was read from the fourth pass's final database and its sign-off reports
and was not rebuilt.
