===============================
Vacaville-DEQ integration notes
===============================

``deq_top`` is handed to chip integration as a hard block of 3,623.52 x 2,415.68 um on IHP
SG13G2. It holds four hardened ``deq_port`` partitions with four SRAMs each, the top's own logic
and a power grid up to TopMetal2. Its signal pins sit on all four die edges on Metal2 to Metal5,
and its supply pins are TopMetal2 straps. These notes give what the chip needs to place, connect
and time it. What the pins and registers do is specified in the Vacaville-DEQ interface, and the
sizes and budgets are derived in the Vacaville-DEQ plan.

Release 1.1 is a functional ECO on the databases of release 1.0, which is commit ``c762062``
(the repository holds no tag) and whose release run ``release_1_0b`` signed off both levels on the
partition's ``eco`` variant and the top's ``eco3`` variant. The ECO scripts patch those routed
databases, keep their floorplan and pins, and move no placed cell. The partition's patch
reconnects the reset pins of four registers of the marker-toggle crossing and adds no cell. The
top's patch replaces the next-state logic of the hub's frequency word. It adds the 317 cells of
the new logic, one of them a new register, which is a scan flop on the top's core-clock chain, and
removes the 254 cells of the old logic. It also buffers its own new nets with 19 buffers, and a
closing ECO round of the top adds one repeater. The final databases of release 1.1 are the
``eco11`` variant of each level, and every hand-off view is written from them. What changes for
the chip is given under Changes in release 1.1.

Both levels of release 1.1 are signed off. Run ``release_1_1``, one ``make signoff
SIGNOFF_RELEASE=1`` from a fresh clone of commit ``2430cd0`` with an empty build folder, ended in
SIGNOFF PASS for ``deq_port`` (29 checks) and ``deq_top`` (30 checks), with ``frozen`` and
``equiv`` among them, all nine own checks passing, and the release bars passing for both levels.
It rebuilt release 1.0's databases identically and patched them into databases whose DEF have the
same checksums as the ``eco11`` databases on which the figures below were read, so those figures
hold for the release. Its sign-off figures: setup slack +0.158 ns (partition) and +0.096 ns
(top), hold +0.006 ns and +0.042 ns, flat timing across the levels +0.096 ns setup and +0.038 ns
hold.

Unless a run is named with it, a figure in these notes was read on the ``eco11`` databases with
openroad on one thread, one corner a session, from
``build/deq_top/results/ihp-sg13g2/deq_top/eco11/6_final.odb`` and
``build/deq_port/results/ihp-sg13g2/deq_port/eco11/6_final.odb``, with the parasitics that
sign-off extracted from each database for each corner, the kit's cell Liberty and the partition's
release 1.1 views at the top. Sign-off figures of the ``eco11`` databases (IR drop, power, mean
clock arrival and port skew) come from sign-off runs of those databases made before the release
run. Where a read repeats a figure of a sign-off run, it gives the same value. The top's figures
were read on its final ``eco11`` database, the one that the closing ECO round wrote. The
partition's database and views did not change with that round, so the partition's figures were
not read again. The flow's own
``6_final.spef`` beside the database carries no corner scaling of capacitance, and read with it
the port slacks at the slow corner come out up to 0.29 ns better (``ul3_q[2]``). Figures that
rest on the partition's abstract are marked as estimates.

Hand-off views
==============

Building the views
------------------

Both levels build from a clean checkout with the installed tools. ``make cells`` first writes the
kit's views without the off-list cells to ``build/kit``, which every later step reads. Release
1.1 starts from the layouts of release 1.0, built from the RTL of commit ``c762062``, which the
build takes from the repository's history, so the clone must hold that commit. The partition
comes first, because the top places its views:

* ``make layouts-port`` synthesizes both RTL versions and takes the partition of release 1.0 to
  GDS. The hold ECO follows (``make eco-timing-port``, a slack-only sign-off run on the routed
  partition, and ``make eco-port``, variant ``eco``), and the release 1.0 views of the partition
  are written to ``build/deq_port/views10``.
* ``make patches-port`` applies the partition's functional ECO to variant ``eco`` (``make
  patch-port``, variant ``eco11``) and writes the hand-off views to ``build/deq_port/views``.
* ``make layouts-top`` builds the top of release 1.0 on the release 1.0 partition views and gives
  it three ECO rounds, each from a slack-only sign-off run on its input: two rounds of
  ``flow/deq_top/eco.tcl`` (diodes, repeaters and stronger drivers; variants ``eco`` and
  ``eco2``) and a hold round with the partition's hold ECO (variant ``eco3``).
* ``make patches-top`` applies the top's functional ECO to ``eco3`` with the partition's release
  1.1 views (``make patch-top``, variant ``patch11``). A closing round of ``flow/deq_top/eco.tcl``
  follows, from a slack-only sign-off run on ``patch11``, and mends what that run finds over the
  load or slew limits (``make close-top``, variant ``eco11``). The hand-off views are then written
  to ``build/deq_top/views``.
* ``make signoff`` runs all of this from an empty build folder, then ``signoff run`` of each level
  (the partition's beside the top's layout) and the project's own checks with their bad inputs.
  ``make signoff SIGNOFF_RELEASE=1`` ends with the release bars of each level as well.

Both patches are made by ``flow/eco/netlist_patch.py``, which finds the registers whose next
state changed between the two syntheses, and ``flow/eco/apply_patch.tcl``, which adds and removes
cells and places the new cells with every other cell locked. It makes a new register a scan flop
on the chain of the nearest register with the same clock, and repairs the new nets with
``repair_design`` while every old cell and net is held, splitting by place any new net still over
a fanout of 8. It then routes only the touched nets.

Each corner's Liberty file is written by ``flow/deq_port/abstract.tcl`` in an openroad session of
its own, so that it carries its own clock-to-output delays. ``make views-port
PORT_VIEW_STAGE=3_place`` writes views of the placed partition, with estimated wires and ideal
clocks, for trial placements of the top. Those views are estimates and are never handed off.

What each view holds
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File in ``build/deq_top/views``
     - Contents
   * - ``deq_top.lef``
     - Size, signal pins, the TopMetal2 supply pins, and an obstruction over the whole die on every
       layer from Metal1 to TopMetal2. Each signal pin is cut out of the obstruction on its layer
       with 0.4 um of clearance, out to the die edge (``flow/deq_top/abstract_pins.py``).
   * - ``deq_top_slow_1p08V_125C.lib``, ``deq_top_typ_1p20V_25C.lib``,
       ``deq_top_fast_1p32V_m40C.lib``
     - Timing model of one corner each, written by ``write_timing_model`` from the functional
       constraints without ``set_driving_cell`` and from the flow's SPEF. Setup and hold arcs at
       the inputs, clock-to-output arcs, recovery arcs at the reset pins, pin capacitances, and
       the clock tree path of each clock pin.
   * - ``deq_top.v``
     - Routed netlist. The four partitions are instances of ``deq_port``, whose netlist is
       ``deq_port.v`` among the partition's views.
   * - ``deq_top.spef``
     - The flow's parasitics of the top's own nets. The partition's are in ``deq_port.spef``.
   * - ``deq_top.sdc``
     - The flow's constraints as written after routing. They are the functional ones, except that
       ``scan_en`` and ``test_mode`` are bounded by a 20 ns maximum delay instead of being held
       by case analysis. Port delays are written against a reference register pin.
   * - ``deq_top.gds``
     - The whole layout with the partitions and the SRAMs merged in.
   * - ``abstract.sdc``
     - The constraints from which the Liberty files were written.

The partition's views in ``build/deq_port/views`` are the same set for ``deq_port``, with every
signal pin on its south edge and its supply pins on TopMetal1. The shift-mode constraints are not
among the views. They are ``flow/sdc/deq_top_shift.sdc`` and ``flow/sdc/deq_port_shift.sdc``,
and like the functional ones they source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``.

Caveats
-------

* The setup and hold arcs carry no on-chip variation derate. ``write_timing_model`` times each
  arc without the 5% early and late derate of the constraints. Every data port (the clock, reset,
  scan and test pins and the unread ``reg_wdata[31:21]`` left out) was timed on the ``eco11``
  databases against an ideal clock edge at the pin, with and without the derate:

  ==========  ====================================  ================  ================
  Level       Arcs                                  Slow              Fast
  ==========  ====================================  ================  ================
  deq_port    setup and hold of 91 inputs           0.07 to 0.12 ns   0.03 to 0.05 ns
  deq_port    clock to output of 90 outputs         0.10 to 0.15 ns   0.05 to 0.06 ns
  deq_top     setup and hold of 313 inputs          0.09 to 0.20 ns   0.04 to 0.08 ns
  deq_top     clock to output of 298 outputs        0.16 to 0.30 ns   0.07 to 0.12 ns
  ==========  ====================================  ================  ================

  Each arc reads that much optimistic. The top's own sign-off times the partitions through their
  views, so its figures at the partition pins are estimates, and the project's flat timing check
  (``make flat-timing``), which links both levels' netlists with their SPEF files, judges the
  paths inside ``deq_top``. Timing through ``deq_top``'s Liberty must keep a margin of this size,
  or ``deq_top`` is timed flat from ``deq_top.v``, ``deq_port.v`` and their SPEF files.
* Without the derate, the top's input setup arcs in Liberty lie between 0.13 ns below
  (``rx0_data[1]``) and 0.04 ns above (``reg_wdata[0]``) the setup that its routed database
  needs, and its clock-to-output arcs read 0.07 to 0.32 ns short (slow corner, all data ports,
  ``ul3_q[2]`` the farthest). These figures compare the ``eco11``
  database, with sign-off's parasitics and an ideal edge at every pin, against the slow Liberty
  of ``build/deq_top/views``, which ``make views-top`` wrote from the same database. Each output
  pin carries the wire behind its output buffer as pin capacitance, up to 0.37 pF (``scan_out``
  up to 0.48 pF), and OpenSTA adds it to the load. Input pins carry up to 0.34 pF, and
  ``scan_in`` pins up to 0.29 pF.
* The reset pins carry recovery arcs only: ``rst_core_n`` to ``clk_core``, and each
  ``rst_rx{p}_n`` to ``clk_rx{p}`` and to ``clk_core``, since the partition also synchronizes its
  rx reset into the core domain. ``write_timing_model`` writes the recovery checks as setup arcs,
  and ``abstract.tcl`` gives them their type back after checking that every path from the pin
  ends on an asynchronous pin (run ``place_top_gate``). No removal arc is written, because the
  constraints take no hold relation from a reset pin.
* The clock tree path attributes at the clock pins are not the latencies at the port registers.
  Those are given under Clocks.
* The views carry no power data and no slew or capacitance limits on their pins.
* The kit has no -40 C Liberty for ``RM_IHPSG13_2P_256x32_c2_bm_bist``, so its -55 C view
  (``fast_1p32V_m55C``) stands for the fast corner in the flow, in the partition's fast view, in
  sign-off and in flat timing. Fast-corner figures at the macros are estimates. The partition's
  port arcs begin and end at registers, not at the macros.
* OpenROAD's abstracts carry no antenna figures, so ``flow/deq_port/abstract.tcl`` adds them to
  the input pins of both levels' LEF: ``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``, the sum of
  the gate areas (from the kit's cell LEF) of the cells that the pin's net drives inside the level
  (the partition's 99 inputs; ``hub_phase[4]``, for example, 0.2132 um2 in the release 1.1 LEF).
  The area of the level's
  own wire behind the pin (``ANTENNAPARTIALMETALAREA``) and the diffusion behind the output pins
  (``ANTENNADIFFAREA``) are not written. The top meets the first gap for its partitions by margins
  and by construction: ``flow/deq_top/edge_diodes.tcl`` puts an ``sg13g2_antennanp`` in the first
  row outside each partition input pin, one beside each top gate that a partition output drives,
  and one beside each gate that a top input port drives, before detailed routing; the global
  routes are repaired against the antenna ratios less 50%; and the ECO on the routed top repairs
  every net within 20% of a ratio, the partitions' inputs among them, and repeats until none is
  left. Between the chip and ``deq_top`` each gate and each partition pin that a ``deq_top``
  input drives has a diode beside it inside the block, the clock inputs excepted (their first
  cells are the trees' root buffers), so a chip route into a ``deq_top`` input is protected by the
  block,
  as long as the chip's check counts the diode behind the pin: the LEF gives the gate area and not
  the diode, so a chip check that reads only the LEF sees the pin as unprotected and may add a
  diode of its own, which is safe. A chip net driven by a ``deq_top`` output shows no diffusion to
  the chip's antenna check, which is the safe side too.
* The GDS holds no metal fill. The flow places filler cells only, so density fill is made at chip
  level.

Floorplan and pins
==================

Outline
-------

The top is a 3:2 outline, wider than tall. The partitions (1,622.88 x 1,081.92 um, 3:2) form a
2 x 2 array, placed FIRM:

==========  ===========  =============  ======================================
Instance    Orientation  Origin (um)    Position
==========  ===========  =============  ======================================
u_port0     R0           158.88,        north-west
                         1,323.76
u_port1     R0           1,841.76,      north-east
                         1,323.76
u_port2     MX           158.88, 10.00  south-west
u_port3     MX           1,841.76,      south-east
                         10.00
==========  ===========  =============  ======================================

The origins are the lower-left corners of the placed partitions in the ``eco11`` database.

Every partition keeps its signal pins on its inner edge, which faces a middle strip that runs the
full width. The centre of the die is laid out as the Vacaville-DEQ plan gives it (section
Floorplan, Top):

* The middle strip is 231.84 um high (y 1,091.92 to 1,323.76 um). It holds ``hub_ref``,
  ``chain_compare``, ``reg_port``, both ``bus_pipe`` stages, the ``hub_*``, ``chn_*`` and
  ``cfg_*`` links to the partitions, and the horizontal receive and uplink routes.
* A plain channel of 60 um between the columns (x 1,781.76 to 1,841.76 um) carries the
  pass-through bus and the core clock over the whole die height. Where it crosses the middle strip
  it has no rows, so only wires pass there, and the grid has no via stack within 40 um of it.
* The west and east side regions are 158.88 um wide and hold logic: the uplink retiming registers
  and the register port's wires from its pins in the west, the receive retiming registers in the
  east.
* The north and south margins are plain channels of 10 um.

The outline follows from the partition die, because the channel and two side regions must equal 1.5
times the strip and two margins. The top's signal layers are Metal2 to TopMetal1, and TopMetal2
carries power only. The partitions route signals on Metal2 to Metal5, with their grid on Metal1,
Metal5 and TopMetal1. The block's obstruction covers the whole die on every layer, so no chip wire
crosses it, and each pin is reached in its own layer from outside the die edge.

Keep-outs and halos
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 44 26 20

   * - Level
     - Keep-out
     - Size
     - Set by
   * - deq_port
     - halo around each SRAM, in the rows and the grid
     - 10 um
     - ``MACRO_HALO``, ``rows.tcl``, ``pdn.tcl``
   * - deq_port
     - soft blockage in the strip-B gap between the mirrored macros, kept for the links to band 2
     - gap width by macro height
     - ``rows.tcl``
   * - deq_port
     - die margins outside the core
     - 15.36 um east and west, 10.08 um north and south
     - ``DIE_MARGINS``
   * - deq_top
     - halo around each partition, in the rows
     - 5 um
     - ``PARTITION_HALO``, ``rows.tcl``
   * - deq_top
     - hard blockages over the plain channels, and no rows under them
     - 60 um channel legs, 10 um margins
     - ``rows.tcl``
   * - deq_top
     - no rows in the centre crossing, where the channel runs through the middle strip
     - 60 x 231.84 um
     - ``rows.tcl``
   * - deq_top
     - no grid via stack beside the crossing
     - 40 um on each side of the channel
     - ``CROSSING_VIA_CLEARANCE``, ``crossing_vias.tcl``
   * - deq_top
     - hard blockages at both edges of the middle strip beside the crossing
     - 260 x 40 um each (the channel and 100 um on each side)
     - ``EDGE_KEEPOUT``, ``mouths.tcl``
   * - deq_top
     - partial blockage over the same width during global placement only
     - 35% density over the strip's whole height
     - ``MOUTH_DENSITY``, ``mouths.tcl``
   * - deq_top
     - rows inset from the die edge, so that no Metal1 rail ends in a supply pin
     - 4.80 um east and west, 3.78 um north and south
     - ``CORE_INSET``
   * - deq_top
     - exclusive fences for the retiming registers (``rx_north``, ``rx_south``, ``ul_north``,
       ``ul_south``)
     - 149.28 x 151.20 um beside the strip at each side
     - ``regions.tcl``

The block asks for no halo outside its die.

Top pins
--------

``flow/deq_top/pins.tcl`` finds the ports by pattern and places them from the partitions'
positions. Names within a group are sorted in dictionary order. Pins are 0.2 x 0.8 um, the long
side into the die, and the figures are pin centres from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 14 20

   * - Edge
     - Pins, in order
     - Layers, in turn
     - Pitch
     - Span (um)
   * - east
     - ``clk_rx{p}``, ``rst_rx{p}_n``, ``rx{p}_data[0:31]``, ``rx{p}_k[0:3]`` from the south, 38 a
       port, port 3 at the south to port 0 at the north
     - Metal3, Metal5
     - 0.84 um, 8.4 um between ports
     - y 1,132.32 to 1,284.36
   * - west
     - ``ul{p}_carrier``, ``ul{p}_i``, ``ul{p}_q``, ``ul{p}_sof``, ``ul{p}_valid`` from the south,
       34 a port, port 3 at the south to port 0 at the north
     - Metal3, Metal5
     - 0.84 um, 8.4 um between ports
     - y 1,139.04 to 1,277.64
   * - north
     - ``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_wdata``, ``reg_we`` from the
       west, 83 pins
     - Metal2, Metal4
     - 0.96 um
     - x 9.60 to 88.32
   * - north
     - ``bus_in_valid``, ``bus_in_data[0:127]``
     - Metal2, Metal4
     - 0.48 um
     - x 1,780.80 to 1,842.24
   * - north
     - ``clk_core``, ``rst_core_n``
     - Metal4
     - 4.8 um
     - x 1,847.52 and 1,852.32
   * - south
     - ``scan_en``, ``scan_in[0:12]``, ``scan_out[0:12]``, ``test_mode``
     - Metal2, Metal4
     - 0.48 um
     - x 1,762.56 to 1,775.52
   * - south
     - ``bus_out_valid``, ``bus_out_data[0:127]``
     - Metal2, Metal4
     - 0.48 um
     - x 1,780.80 to 1,842.24
   * - south
     - ``tx_hf_sync``
     - Metal4
     -
     - x 1,847.52

The receive and uplink groups are centred on the middle strip, and the bus groups on the channel,
so they move whenever the centre of the die changes. The spans are those of the ``eco11``
database, the same as in release 1.0. The register port stays at the west end of the north edge.
The floorplan check (``make floorplan-check-top``, ``flow/check/floorplan.tcl``) holds every pin
to its edge and the ports of the links to their order. ``reg_wdata[31:21]`` are unread, because
no register has a writable field above bit 20.

Partition pins
--------------

The partition's 191 signal pins lie on its south edge on Metal4, 0.2 x 0.8 um at a 4.8 um pitch
(``flow/deq_port/pins.tcl``). From the west they are the uplink (34), then ``cfg_*`` (52),
``chn_*`` (44), ``hub_*`` (15) and the core group (``clk_core``, ``rst_core_n``, ``scan_en``,
``scan_in[0]``, ``scan_out[0]``, ``test_mode``), packed about the middle of the edge with 19.2 um
between groups, and the receive group (40, with ``clk_rx``, ``rst_rx_n``, ``scan_in[1]`` and
``scan_out[1]``) at the east end. ``flow/deq_port/open_pin_edge.py`` cuts each pin out of the
Metal4 obstruction of the abstract, where every access wire of the top had shorted against it
(run ``pd_top_cut_abstract``).

Power
-----

``VDD`` has 31 TopMetal2 straps and ``VSS`` 32, 5.0 um wide and horizontal, across the whole
width (x 4.80 to 3,618.72 um) at a 75.6 um pitch for each net. They cross the partitions'
TopMetal1 supply pins, 21 vertical straps of each net, 2.2 um wide at a 75.6 um pitch. The
macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` join ``VDD`` and ``VSS`` inside the partition. The
chip feeds the TopMetal2 straps, and the sign-off check of the top feeds them the same way, over
the block pins on their highest layer.

Because the drops of the levels add, the specification's static limit of 2% a rail is shared
between them:

.. list-table::
   :header-rows: 1
   :widths: 10 38 16 20 16

   * - Level
     - Measured from
     - Share
     - Measured
     - Run
   * - deq_port
     - its TopMetal1 pins to every cell and macro
     - 1.2% (14.4 mV)
     - 0.354% (4.25 mV)
     - sign-off of the ``eco11`` database
   * - deq_top
     - its TopMetal2 pins to the partitions' TopMetal1 pins and its own cells
     - 0.8% (9.6 mV)
     - 0.265% (3.18 mV), estimate
     - sign-off power and IR checks of the ``eco11`` database

Both are static drops with the activity of the sustained workload, on the worse rail. The top's
figure rests on the partitions' abstracts and their own power. The shares add up to the whole 2%,
so no part of it is left for the chip's grid up to the TopMetal2 pins. With the same workload the
top draws 227.8 mW, of which 199.1 mW are the four partitions at the 49.8 mW of their own run
(sign-off power checks of the two ``eco11`` databases). The top's check took each partition at
the 49.8 mW of the partition's check (``power.macro_mw``), since it found no partition record
beside it. The top's own cells draw 28.6 mW.

Clocks, resets and budgets
==========================

Clocks
------

==================  =====================  ===============  ========  =====  ==============
Pin                 Source                 Edge             func      shift  Pin capacitance
==================  =====================  ===============  ========  =====  ==============
``clk_core``        chip core clock, also  north,           7.272 ns  40 ns  0.169 pF
                    of the head-end        x 1,847.52 um
                    interface, the
                    framers and the
                    combiner
``clk_rx{p}``       recovered clock of     east, with link  8.138 ns  40 ns  0.069 to 0.185 pF
                    link p from its PCS    p
==================  =====================  ===============  ========  =====  ==============

The setup and hold uncertainties of the specification (0.22 and 0.05 ns on the core clock, 0.25
and 0.05 ns on the recovered clocks) are in the constraints. The recovered clocks are
asynchronous to the core clock and to each other. Every crossing lies inside a partition and goes
through a ``deq_sync``, and in the partition's constraints the receive-to-core paths keep a bound
of one core period with no hold check, which a flat run of ``deq_top`` needs too. No top-level
path crosses between clocks, so the chip declares the five clocks asynchronous. There is no clock
mux, no divided and no generated clock. The clock gates are ``sg13g2_slgcp_1`` cells behind
``deq_clock_gate``, with ``scan_en`` on their scan enable.

Latency at the port registers
-----------------------------

The clock arrival at the registers behind each interface, read on the ``eco11`` database with the
functional constraints and propagated clocks, is the mean of the early and late arrival at each
register's clock pin, averaged over the interface (for ``reg_*``, the range of its six groups, and
for ``bus_in_valid`` its register and the clock gate of the first bus stage). The 5% derate puts
the early and late arrival of one register about a tenth of its latency apart. The last rows are
the mean over all of the top's registers, from the sign-off clock check of the ``eco11``
database.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Registers
     - Clock
     - Slow (ns)
     - Typ (ns)
     - Fast (ns)
   * - ``rx0_*`` (36)
     - clk_rx0
     - 2.39
     - 1.50
     - 1.03
   * - ``rx1_*`` (36)
     - clk_rx1
     - 1.75
     - 1.11
     - 0.77
   * - ``rx2_*`` (36)
     - clk_rx2
     - 2.36
     - 1.47
     - 1.01
   * - ``rx3_*`` (36)
     - clk_rx3
     - 1.75
     - 1.11
     - 0.77
   * - ``ul0_*`` to ``ul3_*`` (34 each)
     - clk_core
     - 2.94 to 2.95
     - 1.86 to 1.87
     - 1.28 to 1.29
   * - ``reg_*`` (72)
     - clk_core
     - 2.77 to 2.94
     - 1.75 to 1.87
     - 1.20 to 1.29
   * - ``bus_in_data`` (128)
     - clk_core
     - 3.10
     - 1.94
     - 1.32
   * - ``bus_in_valid`` (2)
     - clk_core
     - 2.63
     - 1.65
     - 1.13
   * - ``bus_out_data`` (128)
     - clk_core
     - 2.92
     - 1.84
     - 1.24
   * - ``bus_out_valid`` (1)
     - clk_core
     - 2.95
     - 1.87
     - 1.28
   * - ``tx_hf_sync`` (1)
     - clk_core
     - 2.92
     - 1.84
     - 1.26
   * - all registers
     - clk_core
     - 2.951
     - 1.866
     - 1.280
   * - all registers
     - clk_rx0
     - 2.395
     - 1.503
     - 1.026
   * - all registers
     - clk_rx1
     - 1.750
     - 1.114
     - 0.772
   * - all registers
     - clk_rx2
     - 2.358
     - 1.476
     - 1.007
   * - all registers
     - clk_rx3
     - 1.753
     - 1.114
     - 0.771

The port registers lie within 0.186 ns of the mean (port skew in the same check), inside the
sign-off bar. Inside the partition, read the same way on its ``eco11`` database, each port
register on ``clk_core`` arrives at 1.76 to 1.80 ns (slow), 1.13 to 1.16 ns (typ) and 0.79 to
0.81 ns (fast), against a mean of 1.780 ns over all its core registers at the slow corner with a
port skew of 0.239 ns (sign-off of the partition's ``eco11`` database). Those on ``clk_rx`` arrive
at 1.60 to 1.61, 1.00 to 1.01 and 0.68 to 0.69 ns.

The port budgets count from the mean clock arrival at the block's registers. The constraints set
each input and output delay against the register whose arrival is nearest the mean, which
``deq_top.sdc`` names (``u_chain_compare/delay_held[78]$_DFFE_PN0P_/CLK`` for ``clk_core``, and one
``u_rx_retime`` register for each ``clk_rx{p}``). The patches keep the flow's constraints of release
1.0, and in the ``eco11`` database that ``clk_core`` register still lies within 0.021 ns of the
mean at every corner. The budgets therefore hold for chip registers that see the clock at that
mean arrival. The chip's tree then reaches each ``deq_top`` clock pin earlier than those
registers by about the figures of the last rows, which differ by corner.

Resets
------

==================  ==============================================================================
Pin                 Resets
==================  ==============================================================================
``rst_core_n``      the top's core logic, and the core logic of all four partitions, whose
                    ``rst_core_n`` pins it drives unchanged
``rst_rx{p}_n``     ``rx_retime`` of link p and partition p's rx side, which also takes it into
                    its core domain for the port's ready flag and, from release 1.1, the
                    marker crossing
==================  ==============================================================================

Every reset is asynchronous and active low. It asserts at once and is released through a
two-flop ``deq_reset_sync`` in each domain it resets, at each level, so the clock of that domain
must run for the release. ``test_mode`` bypasses the synchronizers and gives the pins straight to
the flops. In functional mode the constraints bound each reset pin by one core period (7.272 ns,
``-ignore_clock_latency``) and take no hold relation from it. In shift they bound it by 30 ns. The
Vacaville-DEQ interface (section Resets) gives what each reset alone does and the first cycle in
which each port accepts a transfer.

``scan_en`` and ``test_mode`` must be held low in functional operation, where the constraints
hold them at 0 by case analysis.

The framer sync
---------------

``tx_hf_sync`` is the transmit framers' hyperframe start. It was added after the Vacaville-DEQ
design review (DR-11), so that ``hub_ref`` follows the framers. The chip must drive it from a
``clk_core`` flop in the framers, high for the one core cycle that begins at the first
``clk_core`` edge after the framers start a downlink hyperframe, as the Vacaville-DEQ interface
specifies (section Framer sync). The pin sits on the south edge beside ``bus_out``, since the
framers take the bus.

The requirements give ``tx_hf_sync`` no budget, so it takes the half period that the limits give
every other functional port, an input delay of at most 3.636 ns and at least 0 from the mean
arrival. The hub measures each chain's delay from the sync edge. A register stage added on the
chip's side moves the hub grid one core cycle (0.894 word) later against the framers for every
port alike. The ports then stay aligned to each other, but every chain delay read in DELAY is
that much shorter.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 22 12

   * - Interface
     - Ports
     - ``func``, maximum
     - ``shift``, maximum
     - Output load
   * - receive link p
     - ``rx{p}_data``, ``rx{p}_k``
     - input 3.3 ns on ``clk_rx{p}``
     - input 10 ns on ``clk_rx{p}``
     -
   * - uplink p
     - ``ul{p}_*``
     - output 3.3 ns
     - output 10 ns
     - 10 fF
   * - register port
     - ``reg_*``
     - 3.6 ns each way
     - 10 ns each way
     - 15 fF
   * - pass-through bus
     - ``bus_in_*``, ``bus_out_*``
     - 4.0 ns each side
     - 10 ns each side
     - 50 fF
   * - framer sync
     - ``tx_hf_sync``
     - input 3.636 ns
     - input 10 ns
     -
   * - scan chains
     - ``scan_in``, ``scan_out``
     - half the period of the chain's clock
     - 10 ns on the chain's clock
     - 10 fF

The delays are the chip's share outside ``deq_top``, counted from the mean arrival, and every
minimum delay is 0. Every input is driven by an ``sg13g2_buf_4`` in the constraints. In shift every
clock runs at 25 MHz and every port gives 10 ns to the tester. Inside ``deq_top`` each
partition port has 60% of its clock's period outside the partition, and 10 ns in shift.

Measured on the ``eco11`` database with the functional constraints, in ns:

==================  =================  =========================
Interface           Setup, slow        Hold, worst corner (fast)
==================  =================  =========================
``rx0`` inputs      +2.086             +0.194
``rx1`` inputs      +3.277             +0.096
``rx2`` inputs      +2.134             +0.197
``rx3`` inputs      +3.381             +0.078
``ul0`` outputs     +2.488             +0.182
``ul1`` outputs     +0.182             +0.185
``ul2`` outputs     +2.510             +0.180
``ul3`` outputs     +0.122             +0.189
``reg_*`` inputs    +0.944             +0.087
``reg_*`` outputs   +0.894             +0.316
``bus_in_*``        +1.156             +0.042
``bus_out_*``       +0.749             +0.243
``tx_hf_sync``      +1.315             +0.415
==================  =================  =========================

Every interface meets its budget. The least margins are on the uplinks of ports 1 and 3
(``ul3_q[2]``, +0.122 ns, and ``ul1_q[7]``, +0.182 ns) and on hold at the bus inputs (+0.042 ns
into ``u_bus_pipe``). In the
fourth pass ``ul3_*`` missed by 0.148 ns and the bus inputs missed hold by 0.059 ns. In shift
every interface has at least 26.12 ns of setup at the slow corner, and the hold figures are those
above.

In the same database the output buffers of ``bus_out_*`` and ``reg_ack``, of 30 of the 34
``ul3_*`` pins, of 30 of the 32 ``reg_rdata`` pins and of 7 ``ul1_*`` pins sit in the middle
strip, 1.1 to 2.2 mm from their pins. At the slow corner with the loads above, ``ul3_*`` reach
their pins with transitions of up to 1.33 ns and ``bus_out_*`` of up to 1.36 ns, against 0.11 to
0.52 ns at the pins of ports 0 and 2.

Scan
====

The block has scan with ``sg13g2_sdfrbpq`` flops and one chain for each clock domain at each
level, 13 in all. Every flop is on a chain. The one register that the top's patch of release 1.1
adds, ``u_hub_ref/repeat_align``, is an ``sg13g2_sdfrbpq_1`` on chain 0, spliced in just ahead of
``u_hub_ref/hub_strobe``, whose clock leaf it shares. No chain crosses a domain, so no lockup latch
is needed. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge of its
domain's clock. The lengths are those that the fifth pass stitched after global placement, which
the ECO rounds of release 1.0 and the patches of release 1.1 leave as they are, but for the new
register:

=======================  ===========================  ============  ======
Chain                    Domain                       Clock         Length
=======================  ===========================  ============  ======
0                        top core domain              clk_core      1,523
1 + p (1 to 4)           top rx domain of port p      clk_rx{p}     38
5 + 2p (5, 7, 9, 11)     partition p core domain      clk_core      2,871
6 + 2p (6, 8, 10, 12)    partition p rx domain        clk_rx{p}     418
=======================  ===========================  ============  ======

The 14,831 scan flops of the 13 chains shift without inversion. The project's scan shift check
ran on the ``eco11`` netlists of both levels, every bit of every chain came back, and it found no
flop without scan. In ``shift`` the tester drives every clock pin at 25 MHz with ``scan_en`` and
``test_mode`` high and every reset pin high, so one load of the longest chain takes 2,871 cycles
(114.84 us). ``scan_en`` also drives the scan enable of every clock gate. ``test_mode`` bypasses
the reset synchronizers, so the tester controls every reset from its pin. The chains are stitched
by location after global placement, so the order of the flops in a chain belongs to one layout,
and test patterns are made from the ``deq_top.v`` and ``deq_port.v`` of the same views. Patterns
made from the release 1.0 views do not hold for release 1.1, whose netlists differ and whose
chain 0 is one flop longer. No other test mode is constrained.

Approved cell list
==================

The fab's yield team approved a reduced library for this product, and no netlist, clock tree or
repair buffer may use a cell outside it. ``flow/cells/offlist.txt`` lists the removed cells as
patterns: every four-input AND, OR, NAND and NOR, the 4:1 mux, the tristate buffers and
inverters, the signal-hold cell, the delay cells, and every latch except the clock gates
``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1``. Physical-only cells stay. Against the installed kit that
removes 23 cells and keeps 61.

``flow/cells/make_kit.py`` (``make cells``) copies the kit's Liberty files of the three corners,
LEF, GDS, CDL and Verilog to ``build/kit`` without those cells, and checks each copy. It stops on
a pattern that matches no cell of the kit, so a renamed cell stops the build, and on a list that
would remove a clock gate. It writes ``approved.txt``, ``removed.txt`` and the ``kit.mk`` that
both flows read. The flows also leave ``sg13g2_lgcp_1`` and ``sg13g2_dfrbp_2`` unused, and place
no decap cells.

``flow/cells/check_cells.py`` lists every instance of a cell that the list removes, or whose name
begins with ``sg13g2_`` and is not approved. It reads structural Verilog (also gzipped), DEF and
OpenROAD databases, and exits with 0 when every instance is approved, 1 when it names one, and 2
when it cannot read an input. ``make cells-check-final`` runs it on both levels' final netlists and
databases, and ``make cells-cases`` shows it refusing a netlist with an off-list cell and an
unreadable one.

To check an integrated netlist, run ``make cells`` in a checkout, then name the chip's netlist
with the views' netlists::

    python3 flow/cells/check_cells.py --kit build/kit chip.v \
      build/deq_top/views/deq_top.v build/deq_port/views/deq_port.v

On the release 1.1 view netlists alone (``deq_top.v`` and ``deq_port.v``) it found 0 of 48,694
instances off the list. The kit's I/O
cells (``sg13g2_IOPad*``, ``sg13g2_Corner``, ``sg13g2_Filler*``) also begin with ``sg13g2_``, so it
names every pad cell of a chip netlist as off the list. A scratch chip netlist with two
``sg13g2_IOPadIn`` cells was refused with exit 1 on exactly those two. The chip's core netlist
below the pad ring is checked this way, and each pad cell it names is read by hand. In a chip
database ``deq_top`` is one instance, so its contents are checked from the views' netlists. Every
statement of a checked netlist must be a declaration or an instance.

Changes in release 1.1
======================

Function at the pins
--------------------

Two behaviours change. Both are specified in the Vacaville-DEQ interface and derived in the
Vacaville-DEQ plan, and neither changes a pin, a protocol or a budget:

* ``HUB_FREQ`` restarts at 0 at a hard alignment when the first window has failed twice in a
  row, which is the third alignment with no tracked sync between them, or the second after a core
  reset. A single stray pulse on ``tx_hf_sync`` and a sync loss right after an alignment keep the
  word (interface, section Framer sync). A word more than 963.7 ppm from the framers' rate, such
  as one left at a clamp by framers beyond the range, is therefore learnt again, and once the
  framers are back inside the range the hub tracks again by the fifth sync (plan, section Hub
  frame reference, Relearning). In release 1.0 the hub realigned at every sync in that case until
  a core reset. What the chip must drive on ``tx_hf_sync`` is unchanged.
* An rx reset while the marker toggle is high keeps the core-side copies of the lane and hop
  registers. LANE, HOP_COUNT, HOP_SUM and HOP[h] hold the values of the latest marker event until
  the first event after the port relocks (interface, sections Port registers and Collisions;
  plan, section Crossings). In release 1.0 they read 0 until the port relocked. A fall of
  ``rst_rx{p}_n`` within the setup and hold window of a capture edge can still capture the
  cleared rx registers, as for any asynchronous reset (Vacaville-DEQ design review, section
  Release 1.1 changes, DR-R3).

Layout
------

The sign-off check of each ``eco11`` database against its release 1.0 database (``frozen``)
gives these figures:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - deq_port
     - deq_top
   * - cells added
     - 0
     - 337
   * - cells removed
     - 0
     - 254
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 34
     - 882
   * - placement
     - unchanged
     - 254 changes, the removed cells
   * - pins, pin order, outline
     - unchanged
     - unchanged
   * - clock tree
     - unchanged
     - one sink added, ``u_hub_ref/repeat_align``

No cell of release 1.0 moved or changed size. The die, the pins and their order, the partition
origins, the keep-outs and the power grid read on the ``eco11`` databases are those of release
1.0. The partition's four reconnected pins are the ``RESET_B`` pins of the
marker toggle's two synchronizer stages (``u_hop_delay/u_marker_sync``), its edge detect
(``marker_seen_q``) and the capture enable (``marker_arrival_q``), which now take the gate that
forms the ready flag's reset from the core reset and ``rst_rxc_n``.

Of the top's 337 new cells, the patch adds 336: the 317 cells of the new logic, 16 buffers that
``repair_design`` puts on the new nets, and 3 buffers that split the loads of a new net still over
the fanout limit. After the patch, the net of ``rst_rx0_n``'s input buffer carried 300.8 fF
against its limit of 300 fF, from coupling to the patch's new wires, so the closing ECO round adds
the 337th cell, an ``sg13g2_buf_8`` repeater that takes the buffer's five loads. The top has
15,418 cells without fill against 15,335. The new register is an ``sg13g2_sdfrbpq_1`` on the clock
leaf of ``u_hub_ref/hub_strobe`` and on scan chain 0 just ahead of it (section Scan).

Views
-----

Each view file of release 1.1 was compared with the same file of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - View
     - deq_port
     - deq_top
   * - GDS
     - changed: the wires of the 34 rerouted nets
     - changed: the new cells, the 882 rerouted nets, and the partitions' changes merged in
   * - LEF
     - identical
     - identical
   * - Liberty, each corner
     - changed: 9, 7 and 4 of 293 arcs move by more than 1 ps (slow, typ, fast)
     - changed: 341, 152 and 135 of 1,002 arcs move by more than 1 ps (slow, typ, fast)
   * - Netlist
     - changed: four ``RESET_B`` connections, same instances
     - changed: 337 instances added, 254 removed
   * - SPEF
     - changed: 357 of 34,671 nets have another total capacitance, none added or removed
     - changed: 337 nets added, 254 removed, 3,017 with another total capacitance
   * - SDC (``*.sdc``, ``abstract.sdc``)
     - identical
     - identical

Every arc of every Liberty file was compared value by value at each corner. The arcs that moved
by more than 1 ps at some corner are these, in ps, where a positive change asks more of the chip
(a later output, a longer setup, hold or recovery):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - deq_port arc
     - Slow
     - Typ
     - Fast
   * - ``rst_rx_n`` recovery to ``clk_core``
     - +197.2
     - +122.9
     - +78.6
   * - ``rst_rx_n`` recovery to ``clk_rx``
     - +6.1
     - +3.7
     - +2.3
   * - ``test_mode`` setup to ``clk_core``
     - +3.5
     - +2.3
     - +1.5
   * - ``rst_core_n`` recovery to ``clk_core``
     - +2.5
     - +1.6
     - +1.1
   * - ``test_mode`` setup to ``clk_rx``
     - +2.5
     - +1.6
     - +0.9
   * - ``scan_en`` setup to ``clk_rx``
     - +2.2
     - +1.4
     - +0.9
   * - ``clk_rx`` clock tree path, minimum
     - -2.2
     - -1.5
     - -0.9
   * - ``test_mode`` hold to ``clk_rx``
     - -1.4
     - -0.8
     - -0.6
   * - ``test_mode`` hold to ``clk_core``
     - -1.3
     - -0.8
     - -0.5

.. list-table::
   :header-rows: 1
   :widths: 40 8 18 17 17

   * - deq_top arcs
     - Arcs
     - Slow
     - Typ
     - Fast
   * - ``rst_rx0_n`` recovery to ``clk_rx0``
     - 1
     - -726
     - -479
     - -310
   * - ``rst_rx0_n`` recovery to ``clk_core``
     - 1
     - -536
     - -361
     - -233
   * - ``rst_rx{p}_n`` recovery to ``clk_core``, ports 1 to 3
     - 3
     - +197
     - +123
     - +78 to +79
   * - ``rst_core_n`` recovery and ``test_mode`` setup to ``clk_core``
     - 2
     - -134
     - -81
     - -46
   * - ``test_mode`` setup to ``clk_rx0``
     - 1
     - -91
     - -48
     - -30
   * - ``ul3_*`` clock to output
     - 21
     - -2 to +71
     - -1 to +51
     - -1 to +43
   * - ``ul1_*`` clock to output
     - 8
     - 0 to +44
     - +1 to +30
     - +1 to +18
   * - ``scan_en`` setup to ``clk_core`` and the rx clocks
     - 5
     - +2 to +19
     - +1 to +13
     - +1 to +8
   * - ``bus_out_*`` clock to output
     - 7
     - -5 to +18
     - -3 to +11
     - -2 to +7
   * - ``reg_addr``, ``reg_wdata`` and ``reg_req`` setup and hold
     - 30
     - -16 to +16
     - -12 to +12
     - -10 to +10
   * - ``reg_rdata`` and ``reg_ack`` clock to output
     - 23
     - -13 to +10
     - -9 to +7
     - -5 to +7
   * - ``bus_in_data`` and ``bus_in_valid`` setup and hold
     - 209
     - -8 to +8
     - -5 to +5
     - -4 to +4
   * - ``ul2_*`` clock to output
     - 10
     - +5
     - +6
     - +6
   * - ``rst_rx{p}_n`` recovery to ``clk_rx{p}``, ports 1 to 3
     - 3
     - +6
     - +4
     - +2
   * - ``test_mode`` setup and hold to the other rx clocks, and hold to ``clk_rx0``
     - 5
     - -1 to +3
     - -1 to +2
     - -1 to +1
   * - ``rx1_*`` setup and hold
     - 12
     - -3 to +3
     - -2 to +2
     - -1 to +1
   * - ``scan_in`` setup and hold
     - 2
     - -3 to +3
     - -2 to +2
     - -2 to +2
   * - ``scan_out`` clock to output
     - 2
     - +1
     - +1
     - 0 to +1
   * - ``clk_core`` clock tree path, maximum
     - 1
     - +1
     - 0
     - 0

The recovery arcs from ``rst_rx1_n`` to ``rst_rx3_n`` into ``clk_core`` grow because the
partition's four reconnected reset pins now follow the rx reset too, and they move by the same
amount in the partition's views. The arcs of ``rst_rx0_n`` move the other way, because the
closing ECO round put a repeater behind its input buffer (section Layout), which outweighs the
partition's change. At the slow corner the largest recovery arc from an rx reset into
``clk_core`` is now -0.07 ns, at ``rst_rx2_n``, against +0.25 ns at ``rst_rx0_n`` in release 1.0,
and ``rst_rx0_n`` into ``clk_rx0`` is 1.97 ns against 2.70 ns. Apart from the reset and test-mode
arcs, the largest moves are clock to output at ``ul3_q[8]`` (+71 ps), ``ul1_q[7]`` (+44 ps) and
``ul1_carrier[0]`` (+32 ps) at the slow corner, and no other arc moves by more than 19 ps. No arc
was added or removed, every arc not listed moved by 1 ps or less, and no pin capacitance moved by
more than 0.010 pF (``ul3_i[7]``).

Open items
==========

The release run's verdict on the ``eco11`` databases is given at the head of these notes. Read on
the same databases before it, the items that bear on integration are these:

* The project's flat timing passes in both modes at every corner, with the parasitics and
  constraints of the two levels' sign-off runs: setup +0.096 ns, hold +0.038 ns (at a partition
  scan input at the fast corner), recovery +1.057 ns and removal +0.235 ns. The bus inputs into
  ``u_bus_pipe/first_data`` hold the worst core-clock hold slack in functional mode at the slow
  corner (+0.169 ns) and the typical one (+0.093 ns), and at the fast corner the worst is at a
  partition scan input, so theirs is no smaller. The bus inputs need no margin at chip level
  beyond the constraints.
* The top's sign-off of its ``eco11`` database passes the checks frozen, equiv, rtl, slack
  (setup +0.096 ns, hold +0.042 ns), electrical (19 of 19 items), routing, antenna, structure and
  crossings. The heaviest load is 296.8 fF against the limit of 300 fF, on
  ``u_reg_port/cfg_req[0]``, a net of release 1.0 that the ECO does not touch, and no output
  drives more than 7 loads. The input buffer of ``rst_rx0_n`` now drives 38 fF.
* The project's scan shift check passes on the ``eco11`` netlists: 13 chains of 14,831 flops,
  and no flop without scan (section Scan).
* The strict antenna deck finds 0 markers over its 31 rules in the GDS of each level.
* The new register ``u_hub_ref/repeat_align`` is placed by its logic, near the channel
  (x 1,848.0 um), and its chain neighbours ``u_chain_compare/chn_target[60]`` and
  ``u_hub_ref/hub_strobe`` stand about 0.74 mm west of it, so its scan wires cross the middle
  strip. The net of ``chn_target[60]``, which also drives the input ``chn_target[18]`` of
  ``u_port2``, carries 167 fF at the slow corner against 7 fF in release 1.0. Its transition at
  that partition pin is 1.12 ns, and the path keeps +4.87 ns of setup at the slow corner and
  +0.39 ns of hold at the fast one.
* An rx reset that falls within the setup and hold window of a capture edge can still capture
  the cleared rx registers, so LANE and HOP[h] then read 0 until the port relocks (Vacaville-DEQ
  design review, section Release 1.1 changes, DR-R3).

The caveats of the views are not in ``signoff/pending``, because no check judges a view against
its layout.
