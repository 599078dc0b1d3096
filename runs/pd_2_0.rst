Release 2.0 synthesis and layout trials
=======================================

Release 2.0 keeps release 1.1's function cycle for cycle and shrinks the partition. The trials
below chose the mapping of each level, the Farrow multiplier's register and the partition's
outline before the release run. Every figure is from the slow corner (1.08 V, 125 C).

Synthesis
---------

``make synth`` at ``INTERP_ORDER`` 2, standard cells only (the four SRAMs, 385,067 um2, left out):

==================================================  ==========  ===========  ==========
Netlist                                             Partition   Partition    Top, own
                                                    cells       um2          cells
==================================================  ==========  ===========  ==========
Release 1.1 RTL, platform delay mapping             28,434      384,706      10,787
Release 1.1 RTL, area mapping (amap)                21,241      330,275      9,145
Release 2.0 RTL at commit ``d527948``               16,507      285,910      10,541
==================================================  ==========  ===========  ==========

Release 2.0 maps the partition for area and the top for delay. The area mapping of release 1.1's
RTL lost about 0.8 ns on the worst synthesized data paths of the partition (Farrow +3.17 to
+2.36 ns, unpacker +3.53 to +2.61 ns, hop delay +2.89 to +2.31 ns), with every one still over 2 ns
in hand. At the top it left the hub's counter chain over the period. A trial top with the area
mapping, placed around an earlier partition's views, reported after the clock tree::

   Startpoint: u_hub_ref/debt[11]$_DFF_PN0_
   Endpoint: u_hub_ref/hub_bfn[11]$_DFFE_PN0P_
   ...   45 levels, mostly o21ai and inverters
   -2.02   slack (VIOLATED)

and its setup repair after global routing (-1.578 ns left) then ended with one overflowed tile
on the east side region, so global routing stopped. With the delay mapping, the same trial placed
the top with no global-route overflow and a worst setup slack of -0.100 ns after the trial
repair (``u_chain_compare/fall[20]``). The partition's synthesized orders 3 and 4 (scratch copies
of the package, before the register move below) come to 23,275 and 29,647 cells, so order 2 stays
the sizing choice.

Farrow multiplier register
--------------------------

The first form of ``booth_mul`` registered the product after its final adder. Placed at a
974.40 um die, the worst path ran inside a multiplier::

   u_farrow/phase_pipe[25] -> Booth select -> nine xor2 levels of the tree (4.68 ns)
     -> Sklansky adder -> u_farrow/g_rail[1].g_step[2].g_next.u_mul/product[11]
   arrival 6.948 ns, required 6.547 ns, slack -0.401 ns

The register now holds the two carry-save rows over the output columns and the carry out of the
low columns, and the adder runs in the second cycle before the coefficient is added. At the same
die the Farrow's worst endpoint became +0.09 ns (the low carry) and its second cycle +0.60 ns, and
the partition's worst placed slack moved to ``u_ebuf_read/word_data[8]`` (-0.110 ns).

Partition outline
-----------------

Two macros of 702.83 um side by side need a core of 2 x 702.83 + 40 um, so release 1.x's two
strips hold no die under 987.84 um. A column plan, which stacks the four macros in two pairs
against the outer edge, was added for smaller dies. Placement trials of the release 2.0 netlist
(``make report-port-placed``, worst setup slack after the trial repair; every one with no
global-route overflow):

============  ===================  ==================  ===========  ===========
Die height    Die                  Macro plan          Register     Setup, ns
============  ===================  ==================  ===========  ===========
1,001.28 um   1,501.92 x 1,001.28  column              after adder  -0.314
987.84 um     1,481.76 x 987.84    column              after adder  -0.686
974.40 um     1,461.60 x 974.40    column              after adder  -0.401
947.52 um     1,421.28 x 947.52    column              after adder  -0.641
974.40 um     1,461.60 x 974.40    column              after tree   -0.110
1,001.28 um   1,501.92 x 1,001.28  strips              after tree   -0.146
987.84 um     1,481.76 x 987.84    strips              after tree   +0.015
============  ===================  ==================  ===========  ===========

A routed trial of the column plan (die 1,501.92 x 1,001.28 um, release 1.1's unpacker, area
mapping, the whole partition flow with its hold ECO) missed setup by 1.137 ns from the bank
select to the word register, whose wires run between the two stacked pairs::

   u_ebuf_read/stage_bank[4] -> fanout4921 (219.6 fF) -> fanout7536 (257.3 fF) -> ...
     -> u_ebuf_read/_0803_ (nor2_1, 131.5 fF) -> u_ebuf_read/word_data[30]   -1.1369 ns

It also failed the load limit on eight pins and the clock slew at one Farrow register. The strips
keep the bank mux between the macros of one strip, as in release 1.x.

A first release attempt used the strips at their smallest die, 1,481.76 x 987.84 um (strip gap
45.01 um), where the trial placement had met setup. Its first global route had no overflow (21.79%
of the resources), but the repair after the clock tree failed the incremental route::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The overflowed tiles were all vertical, in the rows of strip B (y from about 500 to 720 um), and the
last ones lay over a macro (capacity 0, ``word_data[14]``). The macros block the vertical layers,
so every wire between band 2 and band 1 crosses strip B in the gap, whose capacity was the whole
vertical capacity of that row. Release 2.0 therefore keeps the derived die, 1,512.00 x 1,008.00 um
(1,524,096 um2, 53.4% projected), with a gap of 75.25 um, and the die script now refuses a gap
under 70 um (``MIN_STRIP_GAP``).

Not checked in these trials: hold, routing, antenna and IR drop, which the release run judges.

Partition ECO
-------------

The second release attempt, at the derived die, routed the partition and mended its hold misses
(8 delay cells, 0 misses left), but sign-off found one pin over the load limit on both the base
and the ECO variant::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_sram/u_macro/B_DOUT[23]
   65.36 fF (at most 64)

The macro output drove the whole wire to its capture register. The partition's ECO now also
reads the load and slew reports of the slack run on the routed base variant and puts a buf_2
halfway between each driver over a limit and its loads, as the top's ECO does. On that attempt's
base database the ECO added the buffer beside the 8 delay cells, and sign-off's electrical
(19 of 19), slack (39 of 39, setup +0.209 ns, hold +0.029 ns), routing and antenna checks passed.
The attempt was stopped while the top was routed, and the release run was started again from a
fresh clone.

Release attempts
----------------

Each attempt was one ``make signoff SIGNOFF_RELEASE=1`` from a fresh clone of main beside the locked
files, with an empty build folder.

================  ===========  ======================================================================
Run               Commit       End
================  ===========  ======================================================================
``release_2_0a``  ``d527948``  partition die 987.84 um: global routing stopped after the clock tree's
                               repair (GRT-0232), 18 minutes in
``release_2_0b``  ``6bd1206``  derived die: the partition routed and its hold ECO passed, sign-off
                               found ``B_DOUT[23]`` of bank 1 over its load limit; stopped while the
                               top was routed
``release_2_0c``  ``befa36a``  ``deq_port`` SIGNOFF PASS (29 checks); the top's hold round stopped
                               because the shared ECO script now read ``ECO_ELECTRICAL``, which the
                               top's target did not pass, so no final top was written
================  ===========  ======================================================================

The fix for the last is commit ``932b75a``: the top's hold round passes its own slack run's
electrical reports. Run on ``release_2_0c``'s ``eco2`` top, the round added 21 delay cells on the
bus inputs and left no hold miss and no pin over a limit.

Release run
-----------

Run ``release_2_0``, a fresh clone of ``932b75a`` beside the locked files, 08:34:41 to 10:18:40,
exit 2. ``deq_port`` SIGNOFF PASS (29 checks) and ``deq_top`` SIGNOFF PASS (30 checks, lock
passing); ``--release`` SIGNOFF PASS for both (30 and 31 checks); ``make checks`` CHECKS PASS (13
checks); the booth proof ran beside the layouts. ``make checks-bad`` failed on four bad inputs,
none of them a design fault: ``lockstep-bad`` wrote its log before its folder existed, and
``utilization-check-bad``, ``channels-check-bad`` and ``hold-check-bad`` stopped in
``spoil_final.tcl`` (ODB-0505, a cell to remove has a scan instance). Commit ``0c5a02f`` fixes
both, and the four bad inputs were then refused on this run's databases. The release is recorded
from the next run, ``release_2_0d`` at ``0c5a02f`` (runs/release_2_0.rst), whose layouts have the
same checksums as this run's.
