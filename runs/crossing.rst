Centre crossing
===============

In four passes the detailed router of the top left its violations in one box at the centre of the
die, where the bus channel meets the middle strip. This record measures that box at global route,
gives the redesign and judges it at global route before detailed routing. The figures come from
``flow/deq_top/crossing.py``, run on each global-route database with ``openroad -python``. It
counts, over the channel and 100 um on each side for the strip's height:

* for each routing layer and gcell, the nets whose global-route guide covers the gcell against the
  free tracks there (tracks not covered by a supply shape or a grid via);
* the cells by unit, the partition pins, and the nets with a guide in the box, with those that
  cross the channel inside the strip;
* the supply shapes and grid vias;
* with ``--drc``, the router's violations in the box, from its report of each iteration.

Its usage figure counts a net once in every gcell that its guide covers, pin access included, so
it reads high on Metal2 next to cell pins.

Fourth pass (before the redesign)
---------------------------------

Global route of the fourth pass, commit ``c407c74`` (strip 180 um, rows under the channel, Metal3
and Metal5 at 95% of their tracks in the global router)::

    layer      dir   capacity   usage  use %  max %  gcells > 80%  gcells > 100%
    Metal2     V        13610    8105   59.6    170           229             73
    Metal3     H        16318   13939   85.4    125           690            126
    Metal4     V        13610    2608   19.2     80             0              0
    Metal5     H        15950   11910   74.7    107           471             18
    TopMetal1  V         2535      65    2.6    100             3              0

    all                        1346 cells    31844.5 um2, 68.0% of 46800 um2
    u_bus_pipe                  329 cells    16737.8 um2
    u_chain_compare             369 cells     5503.1 um2
    port buffers                281 cells     2046.6 um2
    clock tree                  123 cells     5539.4 um2

    nets with a guide in the box 2044, across the channel 569 (u_chain_compare 215,
    u_reg_port 72, rx link repeaters 114, uplinks of ports 1 and 3 68, configuration links 27)
    via Via1 to Via4 and TopVia1: 160 stacks each

The global router saw no overflow because Metal3 and Metal5 had been given 95% of their tracks;
by the free tracks, Metal3 was over capacity in 126 gcells. 68% of the box was cells, and every rail
under a TopMetal1 strap had a via stack from Metal1 to TopMetal1, 160 of them. The router's report
after its fifth iteration held 1,013 violations, 936 of them in the box; after its eleventh 224,
all in the box.

.. image:: centre_pass4.png

(Each block of pixels is a gcell of the box, coloured by its most used layer: green up to 80%,
yellow to 100%, red over. The white lines are the channel's edges.)

Redesign
--------

* The channel runs on through the strip with no rows (``rows.tcl``), so no cell, rail or grid
  via sits in the crossing. The rows under the other plain channels are removed as well.
* The strip grows from 180 to 231.84 um, with side regions of 158.88 um, so the die is
  3,623.52 x 2,415.68 um (8,753,000 um2, under the ceiling of 8,800,000 um2).
* Global route keeps the usual 20% reserve on Metal3 to Metal5, so that it sees what the router
  will find.
* The grid's via stacks within 40 um of the channel are removed after the grid is built
  (``crossing_vias.tcl``), 348 vias and pads. The rails there are fed from the next straps out.
* Repair estimates take sign-off's capacitance scaling by corner (``wire_rc.tcl``), as in the
  partition.

Trials at global route
----------------------

Each trial started from the same netlist (the commit's own) and ran the flow to global route. The
"extra rounds" are the global router's extra iterations to remove overflow.

=====  ================================================================  ============  ==========================
Trial  Change                                                            Extra rounds  Result
=====  ================================================================  ============  ==========================
x1     crossing without rows, strip 231.84 um, 20% reserve               30            no overflow at the end;
                                                                                       setup repair stuck at
                                                                                       -3.84 ns on detours
x2     x1, chain compare, hub reference and register port moved west     over 13       9,213 gcells over at
       of the crossing after global placement (x range mapped onto the                 round 10, routes over the
       strip west of the crossing)                                                     partitions; stopped
sA     as x2 but the hub reference east (no tree, no repair)             over 16       stopped
sC     only the three units' cells east of the line folded back west     over 11       stopped
       (no tree, no repair)
s0     x1's placement, no tree, no repair                                3             Metal3 60.6% in the box
x3     x1, grid via stacks within 40 um removed, RTL of the hub change   7             no overflow, setup +0.055
                                                                                       ns after repair
x4     x3, the bands beside the crossing (channel and 100 um each side)  5             no overflow, setup +0.054
       held to 35% density during global placement                                     ns after repair
x5     x4, no cell within 40 um of the strip's edges over the same       3             no overflow, setup +0.073
       width                                                                           ns after repair
=====  ================================================================  ============  ==========================

Moving the units to one side was the review's fix for the crossing's track count (DR-C1), but
every form of it made the strip overflow on that side: the placer's spread is what keeps the strip
near its density target, and mapping the units onto half the strip raised the local density
to 0.7 and more. The units are left where the placer puts them. In x1 the first overflow lay in
the gcell column under the TopMetal1 strap 28.84 um east of the channel, through the strip's
whole height (capacity 24, usage 25 in every gcell): every horizontal link passes there, and the
strap's via stacks take one Metal3 and three Metal5 tracks at each rail. Removing the stacks
within 40 um of the channel (x3) cut the global router's extra rounds from 30 to 7.

Global route of x3::

    layer      dir   capacity   usage  use %  max %  gcells > 80%  gcells > 100%
    Metal2     V        17875    9535   53.3    170           253             89
    Metal3     H        20826   13384   64.3    118           297             13
    Metal4     V        17875    4071   22.8     93             4              0
    Metal5     H        20594   13049   63.4     94            95              0
    TopMetal1  V         3132      82    2.6    100            15              0

    all                        1513 cells    31559.7 um2, 52.4% of 60278 um2
    nets with a guide in the box 2277, across the channel 566 (u_chain_compare 157,
    u_reg_port 47, rx link repeaters 114, uplinks of ports 1 and 3 68, configuration links 41)
    via Via1 to Via4 and TopVia1: 87 stacks each (the straps more than 40 um out)

.. image:: centre_x3.png

The crossing itself carries only wires now. The highest use is in the band just east of it, where
the bus registers, the port buffers and the uplink pins of ports 1 and 3 meet (Metal3 at 80 to
100%), and in the chain compare west of it.

The band just east of the crossing held the bus registers at up to 52% of the box. In x4 a partial
blockage over the channel and 100 um on each side holds global placement there to 35%
(``mouths.tcl``), and the bus registers, port buffers and part of the chain compare move out to
its edges. Global route of x4::

    layer      dir   capacity   usage  use %  max %  gcells > 80%  gcells > 100%
    Metal2     V        17875    6103   34.1    130            58             12
    Metal3     H        20826   12993   62.4    106           173              2
    Metal4     V        17875    2802   15.7     73             0              0
    Metal5     H        20594   12600   61.2    100            75              0
    TopMetal1  V         3132      57    1.8    999             9              1

    all                         830 cells    15193.8 um2, 25.2% of 60278 um2
    nets with a guide in the box 1595, across the channel 588

.. image:: centre_x4.png

Before the router, the repair of x3 read setup -0.14 ns and hold +0.04 ns on the global routes
after its setup repair and 292 hold buffers; x4 read setup +0.16 ns and hold +0.09 ns (285 hold
buffers). Both were routed in detail, x3 on 9 threads and x4 on 6.

Detailed routing
----------------

The router's violations after each iteration, in all and inside the box (``crossing.py --drc`` on
the reports of each iteration; the fourth pass wrote a report every fifth iteration only):

==============  ======  ======  ======  ======  ======  ======  ======  ======  ======
Run             0       1       2       3       4       5       6       7       8
==============  ======  ======  ======  ======  ======  ======  ======  ======  ======
fourth pass     32,454  11,481  9,437   2,319   1,310   1,013   868     842     729
x3              16,046  5,874   5,390   1,020
x4              15,476  5,320   4,809   523     194     83      44      43      43
x5              14,568  4,718   4,592   95      25      25      0
==============  ======  ======  ======  ======  ======  ======  ======  ======  ======

In the box, the fourth pass had 936 of 1,013 after its fifth iteration and all 224 after its
eleventh. x3 had 1,988 of 5,874 after its first, x4 1,052 of 5,320. x3 was stopped after its third
iteration, since x4 was ahead. x4 sat at 43 from its seventh iteration. Its last violations all
lay just east of the channel at the strip's two edges (x 1,850 to 1,890 um, y 1,090 to 1,120 um
and 1,270 to 1,280 um), 30 of them on ``bus_out_data`` nets and 7 on ``clk_core``: the bus
registers and their buffers had been placed along the strip's edges there, so the bus turned out
of the channel through the pin field of the uplinks of ports 1 and 3. x4 was stopped in its ninth
iteration.

In x5 no cell may sit within 40 um of the strip's edges over the channel and 100 um on each side
(``mouths.tcl``), so that the partitions' pins there come out into free tracks and the bus turns
into its registers in the middle of the strip. Global route of x5::

    layer      dir   capacity   usage  use %  max %  gcells > 80%  gcells > 100%
    Metal2     V        17875    4358   24.4    150            51             17
    Metal3     H        20826   12870   61.8    124           158              6
    Metal4     V        17875    2929   16.4     87             2              0
    Metal5     H        20594   12496   60.7     94            79              0
    TopMetal1  V         3132      34    1.1     67             0              0

    all                         593 cells    11712.0 um2, 19.4% of 60278 um2

.. image:: centre_x5.png

x5 converged to zero violations after its seventh iteration, with no cap, in 28 minutes on ten
threads. In the box it had 534 of 4,718 after its first iteration and 447 of 4,592 after its
second, and none from its fourth on: its last 25 lay at the west end of the strip, where the
uplinks of port 0 turn into the west region and the register port's wires come down it. x5 is
the top of the fifth pass (runs/pd_top.rst).

==============================================  ==============  ==============  ==============
Figure in the box                               fourth pass     x3              x5
==============================================  ==============  ==============  ==============
Metal3 use of free tracks                       85.4%           64.3%           61.8%
Metal3 gcells over capacity                     126             13              6
Metal5 use, gcells over                         74.7%, 18       63.4%, 0        60.7%, 0
Metal2 use, gcells over                         59.6%, 73       53.3%, 89       24.4%, 17
Cells in the box                                68.0%           52.4%           19.4%
Router violations in the box, first iteration   not reported    1,988           534
Router violations, end                          224 (capped)    stopped         0
==============================================  ==============  ==============  ==============
