Top layout: clock tree to GDS
=============================

``deq_top`` went through the clock tree and global routing three times while the partition was
still changing (on views of the placed partition, then of partition passes 1 and 2), and then
through the final run on the views of the final partition, in the clean clone.

Clock tree and global route
---------------------------

The clock pins of the partitions carry the partition's own insertion delay in its views (1.3 to
1.8 ns at the slow corner), and the top's tree balances each partition clock pin against it:
29 delay buffers on ``clk_core``. Three hooks were needed:

- ``reach.tcl``: the tree puts delay buffers at the ``clk_core`` pin over the north channel, where
  there are no rows, and legalization with the placer's default reach failed (DPL-0036). Every
  legalization in the stage now has the placement stage's reach of 1,500 um.
- ``cts_repair.tcl``: after the tree the SDC is read again with ``clock_tree_built``, setup and hold
  are repaired, and chains of rebuffer cells are removed and repaired again. One chain of about
  30 rebuffer cells had left ``hub_ref`` at -0.40 ns.
- ``grt_layers.tcl``: with the usual reserve, overflow sat in the two gcell columns under the
  TopMetal1 straps at the channel edges, global route detoured links into the channel legs, and
  repair put repeaters there that it could not legalize. Metal3 and Metal5 keep 95% of their
  tracks.

On the views of partition pass 2 (die 3,525.60 x 2,350.40 um, three threads) placement took
6 minutes, the tree 84 s (86 delay buffers, 278 hold buffers, setup +0.01 ns and hold +0.05 ns),
and global route 246 s with no overflow (Metal2 19.6%, Metal3 20.7%, Metal4 11.5%, Metal5 16.0%),
after which setup read +0.047 ns and hold +0.042 ns.

Detailed routing
----------------

Detailed routing converged slowly. On the pass-2 views it ran 2 hours 9 minutes on three threads
and was stopped at its fifth iteration::

   33,864 -> 14,056 -> 11,125 -> 4,136 -> 3,574 violations

The top uses half the Metal2 and Metal3 of a partition, yet its first iteration gave five times
the partition's violations, about a thousand of them Metal4 shorts. The partition's abstract,
written by ``write_abstract_lef -bloat_occupied_layers``, covers every layer from the die edge
inward, so its 191 Metal4 pins lie inside the Metal4 obstruction and every access wire of the top
shorts against it::

   OBS
     LAYER Metal4 ;
      RECT  15.36 0 1615.825 1070.37 ;
   PIN rx_data[0] ... LAYER Metal4 ; RECT  1425.02 0 1425.22 0.8 ;

``flow/deq_port/open_pin_edge.py`` now cuts each pin out of its layer's obstruction with 0.4 um of
clearance when the views are written. It came after the final top had started on the uncut
views, so the final top was routed against the uncut abstract. A second run of the final top
from the floorplan on the cut views (six threads) counted 10,281 violations at 30% of the first
iteration and 13,268 at 60%, against 10,155 and 12,890 on the uncut views, so the pins were not
the main cause of the slow convergence. That run was stopped at 60% of its first iteration to free
the cores. The cause is still open.

Final run
---------

The final run used the views of the final partition (die 1,622.88 x 1,081.92 um, top die
3,545.76 x 2,363.84 um) and ten threads. Its global-route stage first stopped inside the flow's
repair::

   [INFO DPL-0035]  hold2362
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 121 DPL-0036

The flow's repair after global routing legalizes its new hold buffers with the default reach,
and one started over a partition. The top now skips that repair (``SKIP_INCREMENTAL_REPAIR``) and
is repaired after the clock tree only. Detailed routing was capped at six iterations for this
pass (``DETAILED_ROUTE_END_ITERATION``).

The rerun from global route took 1 hour 27 minutes, 83 minutes of it in detailed routing, which
went from 30,011 violations after the first iteration to 384 after the seventh. The antenna
round then added diodes for 53 nets, and the router's seven more iterations ended at 572:

=================  ======  ======  ======  ======
Violation          Metal2  Metal3  Metal4  Metal5
=================  ======  ======  ======  ======
Metal spacing      112     7       26      5
Short              218     44      75      85
=================  ======  ======  ======  ======

==========================================  ======================================
Figure (flow's final report)                Value
==========================================  ======================================
Die                                         3,545.76 x 2,363.84 um
Own standard cells, without fill            13,858, 226,533 um2
Edge diodes                                 beside 396 partition inputs and 368 gates
Clock buffers, repair buffers               512 and 2,125
Setup, worst, flow's estimate               -1.346 ns
Hold, worst, flow's estimate                -0.025 ns
Router violations left                      572
==========================================  ======================================

Skipping the repair after global routing cost setup: the flow read -1.35 ns after routing,
against +0.047 ns after global-route repair on the pass-2 views. The sign-off figures are in
runs/signoff_final.rst.

Second pass
-----------

The second pass reran the top from the floorplan on the views of the partition after its hold
ECO, with these changes (eight threads):

- The retiming registers are fenced into the side regions beside the middle strip
  (``regions.tcl``). The placer had put ``rx_retime`` in the strip, which left three side regions
  empty. On the placed database the channel check now passes, with 82 to 174 cells in each side
  region.
- The repair after global routing is back. Its setup moves are legalized with the placement
  stage's reach (``grt_layers.tcl`` sources ``reach.tcl``). Its hold repair is left out, because
  the resizer legalizes hold buffers inside its own command with the default reach, and three
  that it started near the channel failed again (DPL-0036). Hold is repaired after the tree.
- The rebuffer chains are removed after the tree as before, but the repair that follows no
  longer takes buffering moves (``-skip_buffering``), since the second repair had built the
  chains again: global route read -0.20 ns on ``hub_ref`` behind 17 chained ``sg13g2_buf_1``.
  Removing chains after global routing as well crashed the router (``GlobalRouter::removeNet``
  inside ``remove_buffers``), so the chains that the repair there builds stay.
- Detailed routing has no iteration cap, and three antenna rounds.

==========================================  ======================  ======================
Figure (flow's reports)                     First pass              Second pass
==========================================  ======================  ======================
Setup after the tree                        +0.01 ns                +0.10 ns
Setup at global route                       not repaired            -0.05 ns (``hub_ref``)
Global route overflow                       0                       0
Router violations, iterations 0 to 4        30,011 to 1,170         39,517 to 1,649
Router violations, iterations 8 to 12       not reached             998, 605, 308, 127, 41
==========================================  ======================  ======================

Nearly all of the router's violations sat at the two mouths of the channel, where the bus turns
out of the channel beside the uplink pins of ``u_port1`` and ``u_port3``::

   258 at x 1,800 y 1,100   162 at x 1,800 y 1,250   129 at x 1,700 y 1,250   (iteration 5)
   nets: bus_out_data 244, bus_in_data 188, u_bus_pipe 181, port_i 163, port_q 88

Two thirds were on Metal2 and Metal4. Before routing, the 250 x 72 um box under each mouth held
62% and 72% of cells by area (the bus registers, 128 input and 126 output buffers and the
bus's hold buffers), against 4% in the strip's east half.

A variant held each mouth to 40% density with a partial placement blockage during global
placement (``mouths.tcl``), removed before legalization, because the legalizer takes a partial
blockage for a full one and packed the cells into the 36 um band between the mouths (94%) on
the first try. The mouths then held 52% and 40% at global route, setup read -0.01 ns, and
horizontal demand fell by 8% on Metal3 and 14% on Metal5, but the router's first iteration still
counted 38,129 violations against 39,517. The variant was stopped to give the cores to the base
run, so the mouth blockage is written but not part of the configuration.

Third pass: rebuild from an empty build folder, and reroute rounds
------------------------------------------------------------------

The machine that held the second pass's databases was replaced, so both levels were rebuilt from
an empty build folder in this checkout: ``make cells synth``, ``make layout-port`` (ten threads,
57 minutes), ``make views-port`` (the slack run, the hold ECO and the views, ten threads), then
the top from the floorplan on those views. The partition came out close to, not equal to, the
signed-off one (the flow's final setup estimate +0.21 ns against +0.226 ns; the ECO found two
hold misses, -0.017 and -0.010 ns, and mended them with three ``sg13g2_buf_1``), so its whole
sign-off run was repeated (runs/signoff_pass3.rst).

Reroute rounds. The second pass showed that the router, uncapped, sat for more than an hour in its
fourteenth iteration with 41 violations left. The router is now capped at its thirteenth
iteration, and ``reroute.tcl`` (the detailed-route stage's closing hook) mends what is left: every
signal net named in the router's last violation report loses its wires, keeps its guides, and is
routed again with every other wire in place, up to three rounds, followed by one antenna round.
The capped database is written first (``5_2_route_capped.odb``), and ``make reroute-top`` runs the
rounds alone on it. The stage was tried on the partition's global-route database, capped at the
router's second iteration (6,943 and then 1,530 violations on 1,123 signal nets), with one round
of five iterations:

=========================================  ==========================================
Round                                      Violations after iterations 0 to 4
=========================================  ==========================================
Flow's seed                                3,505, 2,074, 1,883, 1,532, 1,530
Seed 1                                     2,043, 613, 422, 2, 0
=========================================  ==========================================

With the flow's seed the round ended on a violation report identical to the one it started from,
byte for byte: from the same wires the router repeats itself. Each round therefore takes a new
seed. The antenna round after it added diodes and routed clean, and the stage wrote the database.

The top was then rebuilt from the floorplan on the rebuilt partition's views (``make layout-top
ORFS_CORES=8``, commit ``c407c74``, router capped at its thirteenth iteration, three reroute
rounds), and beside it the channel-mouth variant (``FLOW_VARIANT=mouths MOUTH_DENSITY=40``, four
threads). Floorplan to global route took 25 minutes. Global route ended with no overflow and setup
at -0.13 ns (base) and -0.26 ns (mouths), worst on the recovery check of
``u_chain_compare/chn_target[5]`` behind the core reset synchronizer.

======================  ==================================================================
Router iterations       Violations
======================  ==================================================================
Second pass             39,517  13,316  10,365  2,376  1,649  1,343  1,092  1,059  998  605
                        308  127  41, then more than an hour in the fourteenth
Third pass, base        38,110  12,851  9,748  2,598  1,760  1,223  925  813  803  496  178
                        92, then 28 minutes on one worker at 60% of the thirteenth
Third pass, mouths      36,686  11,971  9,421  2,806  2,132 (stopped)
======================  ==================================================================

The mouth variant trailed the base from the fourth iteration on, so it was stopped to give its
cores to the base. The base then sat on one worker, one thread busy and the rest idle, at 60% of
its thirteenth iteration for 28 minutes, and was stopped: the capped run had met in the
thirteenth iteration what the uncapped one met in the fourteenth. Since the reroute rounds of the
test ended after five iterations, the router is now capped after its ninth, with one antenna
round, and the reroute rounds stop after five iterations each, with up to four rounds
(commit ``80e2571``). That run restarted from the base's global-route database on fourteen
threads (variant ``cap8``).

The ``cap8`` run repeated the base's counts exactly through its ninth iteration, on fourteen
threads instead of eight (38,110 ... 813, 803), in 1 hour 25 minutes. Its antenna round then
inserted 160 diodes and started the router again, which counted 10,888, 3,268, 2,836 and 2,290
violations in its first four iterations: the diodes disturbed far more wiring than they occupy.
The antenna round and the reroute rounds had not ended when this record was written, so this
pass has no routed top yet: the next step is to
let ``cap8`` finish (or rerun the rounds alone with ``make reroute-top`` on its
``5_2_route_capped.odb``), then the top's views, its whole sign-off run and the own checks.

Fourth pass: every cell before the router
------------------------------------------

The ``cap8`` run stopped with the session in its antenna round. The next run (commit ``f0ad719``,
fourteen threads, from the same global-route database) left out the flow's antenna round,
repaired the global routes once more against the antenna ratios less 25% before the router (3
nets, mended with jumpers), and kept the reroute rounds. The router counted 37,857, 12,691,
10,001, 2,410, 1,583, 998, 860, 671 and 557 violations in its nine iterations (1 hour 18
minutes), and the capped database was written. On it ``check_antennas`` found 59 nets over the
ratios, most of them between 200 and 300 against 200, and the top's input ports far beyond:
``bus_in_data``, ``reg_addr`` and ``rst_core_n`` at 1,042 to 1,293, each from the die edge to an
input buffer in the middle strip, which the global routes had not shown.

The first reroute round destroyed the wires of the 219 signal nets of those 557 violations and
called the router with a new seed. It counted 7,889, 2,261 and 1,687 violations in its first three
iterations and was stopped. The router rips up and routes the whole design again in its first
iterations whatever it is called on, so at the top a reroute round, like the antenna round of
``cap8`` (10,888), starts over from thousands of violations. The partition, with fewer and
scattered violations, had come through the same round clean. The reroute rounds were removed
from the flow.

The capped database was taken through fill, the final report and GDS beside the next run (variant
``fallback``, two threads). The flow's final report read setup -0.68 ns, TNS -28.73 ns, on the
recovery paths of the core reset::

     4    0.37    2.30    1.74    5.59 ^ fanout1075/X (sg13g2_buf_1)
     6    0.17    1.07    1.20    6.82 ^ fanout1074/X (sg13g2_buf_1)
                                  9.00   data arrival time        (u_hub_ref/hub_bfn[6], recovery)

At global route the same buffer drove 0.27 pF with a slew of 1.72 ns, under the kit's limit of
2.51 ns at the slow corner, so the repair after global routing had no cause to touch it. Two
remedies were tried on the global-route database in sessions of their own, on one thread:

* Each combinational cell with an output slew over 0.5 ns on a path under +0.15 ns made one drive
  step stronger. Timed after the incremental global route of the edge diodes, the database read
  +0.85 ns against -0.13 ns before them, so that timing cannot be trusted there; timed before them,
  two cells qualified and the worst path (a setup path into ``u_hub_ref/hub_bfn[9]``, from logic
  depth, not drive) stayed at -0.133 ns. Not kept.
* ``repair_design`` against the limits less 50% for slew and 20% for load: 271 slew violations,
  193 cells resized and 79 buffers added, ``fanout1075`` to ``sg13g2_buf_2`` at 0.85 ns, setup
  unchanged at -0.13 ns. Kept.

The flow now makes every change of cells before the router (``pre_route.tcl``): that repair,
legalized within the placement reach, then the edge diodes, then a diode beside each gate that a
top input port drives (333), then antenna repair of the global routes less 50% (12 nets, 13
jumpers). The router stops after its eleventh iteration, and nothing is added after it.

That run (commit ``e4105c0``, fourteen threads, from the same global-route database) repaired 271
slew violations before the router (193 cells resized, 79 buffers added, 12 antenna nets mended
with 13 jumpers), and the router counted:

======================  ==================================================================
Router iterations       Violations
======================  ==================================================================
Fourth pass, first run  37,857  12,691  10,001  2,410  1,583  998  860  671  557 (capped),
                        then a reroute round: 7,889  2,261  1,687 (stopped)
Fourth pass, final      32,454  11,481  9,437  2,319  1,310  1,013  868  842  729  470  224
======================  ==================================================================

It stopped after its eleventh iteration with 224 violations (Metal2 106 shorts and 19 spacing,
Metal3 13 and 1, Metal4 53 and 5, Metal5 24 and 3), 1 hour 48 minutes in all, and fill, the
final report and GDS took 2 minutes more. ``check_antennas`` after the router counted 71 nets.
The flow's final report read setup -0.72 ns (TNS -7.90 ns, against -28.73 ns on the ``fallback``
database), on a setup path of ``u_chain_compare`` and no longer on the reset's recovery paths.
This is the final top of the pass; its whole sign-off run is runs/signoff_pass4.rst. The
picture ``runs/deq_top_final.png`` is made from it (``make picture-top PICTURE_STAGE=6_final``).

Trials for the next pass, on the same global-route database, one session each on four threads
after the final run (not part of the flow):

* Timing repairs after the diodes' incremental global route stop with ``EST-0104 inconsistent
  parasitics state``, which also explains the +0.85 ns read there; every timing repair must come
  before the diodes, as the repair of slew and load does.
* Before the diodes, after that repair, ``repair_timing -hold -hold_margin 0.15`` found 357
  endpoints with hold violations (the flow's constraints read +0.02 ns without the margin), and
  its own legalization failed on four hold buffers (``DPL-0036``), as at the flow's global-route
  stage in the first pass. The hold repair before the router needs its buffers legalized within
  the placement reach, which the resizer's own legalization does not take.

Fifth pass: the centre crossing redesigned
------------------------------------------

The fifth pass changes the floorplan at the centre of the die rather than the router's settings
(runs/crossing.rst): the channel runs on through the middle strip with no rows, the strip is
231.84 um high (die 3,623.52 x 2,415.68 um), the grid's via stacks within 40 um of the channel
are removed, the bands beside the crossing are held to 35% density during global placement and
no cell sits within 40 um of the strip's edges there. Global route keeps the usual 20% reserve on
every layer, and repair estimates take sign-off's capacitance scaling (``wire_rc.tcl``): sign-off
extracts with the kit's nominal rules and scales capacitance by 1.12 at the slow corner, which the
partition's repairs took and the top's did not, one cause of the fourth pass's gap between the
flow's -0.72 ns and sign-off's -1.28 ns; the other was the detours at the centre. The RTL
is that of the hub change (commit ``6a2195f``), synthesized to 10,998 cells.

Before the router (``pre_route.tcl``), after the repair of slew and load, setup is repaired with
0.2 ns in hand and hold to 0.1 ns. The resizer's own hold repair legalized the whole top after
every buffer and had placed 12 buffers in ten minutes, so each endpoint short of the hold margin
gets ``sg13g2_buf_1`` cells in front of its pin instead, while its setup slack is over 0.5 ns, and
they are legalized once: 181 endpoints, 214 buffers, in seconds. The run (variant ``x5``, commit
``875d4b3``, eight threads to global route and ten for the router) then read, on the global routes:

==========================================  ======================  ======================
Figure                                      Fourth pass             Fifth pass (x5)
==========================================  ======================  ======================
Global route, extra rounds for overflow     none (5% reserve)       3 (20% reserve)
Setup after global-route repair             -0.13 ns                +0.073 ns
Before the router: setup, hold              not repaired for hold   +0.17 ns, +0.10 ns
Router iterations                           32,454 ... 224 (capped  14,568 4,718 4,592 95
                                            after 11)               25 25 0
Router time                                 1 h 48 min, 14 threads  28 min, 10 threads
Antenna nets after the router               71                      48
Flow's final report, setup                  -0.72 ns                -1.07 ns
Own standard cells, without fill            14,352, 234,593 um2     15,053, 244,735 um2
==========================================  ======================  ======================

The router converged on its own, with no iteration cap, to zero violations after its seventh
iteration. Its last 25 violations lay at the west end of the strip, where the uplinks of port 0
turn into the west region and the register port's wires come down it, and none in the crossing.
The whole flow from floorplan to GDS took 50 minutes.

The flow's final report reads -1.07 ns on the core reset's recovery paths: the reset synchronizer's
output gate (``sg13g2_nand2_2``) drives 0.29 pF at 0.94 ns slew into a chain of seven
fanout buffers, most of them ``sg13g2_buf_1``, to the bus registers and the chain compare. The
global routes read +0.17 ns before the router. These paths, the setup paths of the chain compare
behind weak cells and the 48 antenna nets are left to the ECO on the routed database
(``make eco-top``).

ECO on the routed top
---------------------

``make eco-top`` (``flow/deq_top/eco.tcl``) works on the routed top with the functional
constraints and the slow-corner parasitics of a sign-off slack run on the same database
(``make eco-timing-top``). In one session it adds diodes on the nets that break an antenna ratio
on their detailed routes (``repair_antennas``), puts an ``sg13g2_buf_8`` beside the driver of every
stage over 0.5 ns on a path short of 0.05 ns, and one halfway along every wire that sign-off finds
over the load or slew limit. Only the new cells may move in legalization, the buffered nets are
routed again through an incremental global route, and the router is called once more.

The router then reroutes only what changed. On the fifth pass's database its first iteration found
1,161 to 2,120 violations (against 14,568 for a whole route, and 10,888 for the antenna round of
the fourth pass, which had started from a database with violations left) and it converged to zero
after its fifth iteration in about four minutes, in every ECO run.

Three trials on the way, each from the routed database of x5:

* Making the weak cells stronger (the next drive strength in the kit, three rounds) changed 13
  cells and made the worst path worse (-1.641 to -1.764 ns), because a stronger cell loads the stage
  before it. The worst stage was an ``sg13g2_o21ai_1`` driving 191 fF of routed wire, for which the
  kit has no stronger cell. The ECO buffers such wires instead.
* Read with the sign-off run's written constraints (``effective.sdc``), the output and scan paths
  read -147 ns, since their ``-reference_pin`` delays are not read the same way here. The ECO reads
  the project's functional constraints as sign-off does, which gives sign-off's -1.641 ns.
* With the incremental global route started after the buffers were put in, their nets got no
  guides and were left unrouted (the script stops on that). It now starts before them.

===================================  =======================  =======================  =======================
Sign-off figure (slow, func)         x5, routed               after the first ECO      after the second ECO
===================================  =======================  =======================  =======================
Setup, worst                         -1.641 ns, 33 of 3,735   -0.235 ns, 4 endpoints   +0.103 ns
                                     endpoints
Output setup, worst                  -0.165 ns, 2 endpoints   met                      met
Hold, worst (fast corner)            +0.020 ns                +0.021 ns                +0.020 ns
Slew misses                          21 pins, worst 3.04 ns   3 pins, worst 2.54 ns    none
Load misses                          15 pins, worst 441.5 fF  4 pins, worst 308.1 fF   1 pin, 301.8 fF
Antenna nets                         48                       5                        2
===================================  =======================  =======================  =======================

The first round added 104 diodes, 23 buffers at weak drivers and 32 repeaters halfway along long
wires; the second, from its own sign-off slack run on the first's result (``make eco-rounds-top``),
5 diodes, 3 buffers and 6 repeaters, and its router went from 447 violations to none in five
iterations. The last column is the whole sign-off run of ``eco2`` (runs/signoff_pass5.rst); the
first two come from sign-off runs of these checks alone on ``x5`` and on ``eco`` (a whole run of
``x5`` was stopped after them).
