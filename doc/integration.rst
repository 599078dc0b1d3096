===============================
Vacaville-DEQ integration notes
===============================

``deq_top`` is handed to chip integration as a hard block of 3,401.76 x 2,267.84 um on IHP
SG13G2. It holds four hardened ``deq_port`` partitions with four SRAMs each, the top's own logic
and a power grid up to TopMetal2. Its signal pins sit on all four die edges on Metal2 to Metal5,
and its supply pins are TopMetal2 straps. These notes give what the chip needs to place, connect
and time it. What the pins and registers do is specified in the Vacaville-DEQ interface, and the
sizes and budgets are derived in the Vacaville-DEQ plan.

Release 2.2 mends three faults of release 2.1's RTL. The servo keeps the phase with its integer
step and counts a step by the request that the unpacker saw, the aligned flag sets only with the
fill inside the servo limits, and the hub reference measures a sync taken during an alignment's
pause at the hub position less the rest still owed. The top's hold round also puts a clock buffer
on one wire of ``clk_rx0``. Every signal pin of ``deq_top`` and of ``deq_port`` keeps its name,
direction, edge, order and coordinates, and the port budgets, the outlines and the register map are
those of release 2.1. Both levels are laid out again from the mended RTL, so the placement, the
scan order and every view file are new. The flow's final databases are the partition's ``eco``
variant (after its hold ECO) and the top's ``eco3`` variant (after two ECO rounds and a hold
round), and every hand-off view is written from them. What changes for the chip is given under
Changes in release 2.2.

Release 2.2 is signed off on both levels. Its release run ``release_2_2b`` was one ``make
signoff SIGNOFF_RELEASE=1`` from a fresh clone of commit ``350917f`` with an empty build folder,
and every step of it passed. ``deq_port`` reads SIGNOFF PASS with 29 checks and ``deq_top``
SIGNOFF PASS with 30, ``lock`` passing, and both pass their release bars (30 and 31 checks). The
own checks read CHECKS PASS with 22 checks, the strict antenna deck, the spare check, the Liberty
check and the abstract check among them, and BAD INPUTS REFUSED with 21. The Booth proof, run
beside the layouts, passes 9 of 9 configurations. Both outline goals are met.

Unless another run is named with it, a figure in these notes was read on run ``release_2_2b`` with
openroad on two threads and one corner a session. The partition's figures were read on its final
database ``build/deq_port/results/ihp-sg13g2/deq_port/eco/6_final.odb``, and the top's on its final
database ``build/deq_top/results/ihp-sg13g2/deq_top/eco3/6_final.odb``, each with the parasitics
that its sign-off extracted from it for each corner and the kit's cell Liberty (the top with the
partition's Liberty views as well). The flow's own ``6_final.spef`` beside a database carries no
corner scaling of capacitance, so the sign-off parasitics are used. Figures that rest on the
partition's abstract are marked as estimates.



Hand-off views
==============

Building the views
------------------

Both levels build from a clean checkout with the installed tools, from the present RTL alone, so
a shallow clone builds too. ``make cells`` first writes the kit's views without the off-list
cells to ``build/kit``, which every later step reads. The partition comes first, because the top
places its views:

* ``make layouts-port`` synthesizes both levels and takes the partition to GDS (``make
  layout-port``). The hold ECO follows, from a slack-only sign-off run on the routed partition
  (``make eco-timing-port`` and ``make eco-port``, variant ``eco``, the final partition), and
  ``make views-port`` writes its views to ``build/deq_port/views`` from that variant.
* ``make layouts-top`` builds the top on those views (``make layout-top``) and gives it three ECO
  rounds, each from a slack-only sign-off run on its input (``make eco-rounds-top``): two rounds
  of ``flow/deq_top/eco.tcl`` (diodes, repeaters and stronger drivers, variants ``eco`` and
  ``eco2``) and a hold round with the partition's hold ECO (variant ``eco3``, the final top),
  which first buffers each clock wire whose pins read over 0.14 ns of slew at the typical corner.
  ``make views-top`` then writes the top's views to ``build/deq_top/views``.
* ``make signoff`` runs all of this from an empty build folder, then ``signoff run`` of each level
  (the partition's beside the top's layout) and the project's own checks with their bad inputs.
  ``make signoff SIGNOFF_RELEASE=1`` ends with the release bars of each level as well.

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
       with 0.4 um of clearance, out to the die edge (``flow/deq_top/abstract_pins.py``). Every
       signal pin carries its antenna areas (under Changes in release 2.1).
   * - ``deq_top_slow_1p08V_125C.lib``, ``deq_top_typ_1p20V_25C.lib``,
       ``deq_top_fast_1p32V_m40C.lib``
     - Timing model of one corner each, written by ``write_timing_model`` from the functional
       constraints without ``set_driving_cell`` and from the flow's SPEF. Setup and hold arcs at
       the inputs, clock-to-output arcs, recovery arcs at the reset pins, pin capacitances, and
       the clock tree path of each clock pin. Each arc is then set against the routed database
       with the sign-off parasitics, and the pin limits and leakage are added
       (``flow/deq_port/liberty_margin.py``, under Changes in release 2.1).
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

* The Liberty's setup, hold and recovery arcs are scalar. They hold for an input edge like that
  of the constraints' driving cell (``sg13g2_buf_4``) and for the constraints' output loads. The
  setup of ``sg13g2_sdfrbpq_1`` at the slow corner rises from 0.318 ns at a 19 ps data slew to
  0.739 ns at 2.5 ns, the inputs' ``max_transition``, so a chip route that brings a much slower
  edge to an input needs more setup inside than the arc gives. The top's sign-off, which times the
  partitions through their views, and the flat timing check are compared by clock under Changes in
  release 2.1.
* Each clock-to-output arc has one table for late and early timing, because OpenSTA keeps only the
  first of two timing groups on a pin pair. It is set for setup at the slow and typical corners
  and for hold at the fast one. The parent derates it itself, by the constraints' 5% late and
  early, and the table is set with that derate counted.
* The reset pins carry recovery arcs only: ``rst_core_n`` to ``clk_core``, and each
  ``rst_rx{p}_n`` to ``clk_rx{p}`` and to ``clk_core``, since the partition also synchronizes its
  rx reset into the core domain. No removal arc is written, because the constraints take no hold
  relation from a reset pin.
* The clock tree path attributes at the clock pins are not the latencies at the port registers.
  Those are given under Clocks.
* Each output pin carries the level's wire behind its output buffer as pin capacitance, and
  OpenSTA adds it to the load. The pin's ``max_capacitance`` is therefore its driving cell's own
  limit, and a chip load plus the pin capacitance must stay within it.
* The views carry leakage power only. Dynamic power of a level comes from its netlist and an
  activity, as in the top's sign-off.
* The netlists ``deq_top.v`` and ``deq_port.v`` leave out the physical-only cells: taps, fill and
  the antenna diodes (the partition's SRAM input diodes and repair diodes, 276 in its final DEF,
  and the top's edge diodes). The GDS and the DEF hold them, so a chip LVS or antenna check must
  take them from the layout, not from these netlists.
* The kit has no -40 C Liberty for ``RM_IHPSG13_2P_256x32_c2_bm_bist``, so its -55 C view
  (``fast_1p32V_m55C``) stands for the fast corner in the flow, in the partition's fast view, in
  sign-off and in flat timing. Fast-corner figures at the macros are estimates. The partition's
  port arcs begin and end at registers, not at the macros.
* The abstracts give partial metal and cut areas by layer, gate areas and diffusion areas, but no
  cumulative ratios (``ANTENNAMAXAREACAR``). A diffusion that only a higher metal joins protects
  no wire below it, which the single ``ANTENNADIFFAREA`` of a pin cannot show. OpenROAD's
  ``check_antennas`` reads the gate and diffusion areas of a block pin but not its partial areas.
  Inside ``deq_top``, ``flow/deq_top/edge_diodes.tcl`` puts an ``sg13g2_antennanp`` in the first
  row outside each partition input pin and beside each top gate that a partition output drives,
  and the project's strict antenna deck on the merged GDS is the check of a gate behind a
  partition pin. Inside ``deq_port``, ``flow/deq_port/sram_diodes.tcl`` puts one beside each SRAM
  input that logic drives (208 diodes), because the deck counts the SRAM's internal metal, which
  its LEF does not give the router. Between the chip and ``deq_top``, each gate and each partition
  pin that a ``deq_top`` input drives has a diode beside it inside the block, the clock inputs
  excepted.
* A spare clock gate put into use needs a free leaf of the ``clk_core`` tree. The tree is built
  to the kit's fanout limit of 8, and the free leaves are not listed.
* The GDS holds no metal fill. The flow places filler cells only, so density fill is made at chip
  level.

Floorplan and pins
==================

Outline
-------

The top is a 3:2 outline, wider than tall. The partitions (1,512.00 x 1,008.00 um, 3:2) form a
2 x 2 array, placed FIRM:

==========  ===========  =============  ======================================
Instance    Orientation  Origin (um)    Position
==========  ===========  =============  ======================================
u_port0     R0           158.88,        north-west
                         1,249.84
u_port1     R0           1,730.88,      north-east
                         1,249.84
u_port2     MX           158.88, 10.00  south-west
u_port3     MX           1,730.88,      south-east
                         10.00
==========  ===========  =============  ======================================

The origins are the lower-left corners of the placed partitions. They, the die, the pins and the
grid were read on the top's final database (``eco3``).

Every partition keeps its signal pins on its inner edge, which faces a middle strip that runs the
full width. The centre of the die is laid out as the Vacaville-DEQ plan gives it (section
Floorplan, Top):

* The middle strip is 231.84 um high (y 1,018.00 to 1,249.84 um). It holds ``hub_ref``,
  ``chain_compare``, ``reg_port``, both ``bus_pipe`` stages, the ``hub_*``, ``chn_*`` and
  ``cfg_*`` links to the partitions, and the horizontal receive and uplink routes.
* A plain channel of 60 um between the columns (x 1,670.88 to 1,730.88 um) carries the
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
     - 15.36 um east and west, 11.34 um south and 10.08 um north (the core is given at 10.08 um,
       and its rows fall on the 3.78 um grid)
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
     - y 1,058.40 to 1,210.44
   * - west
     - ``ul{p}_carrier``, ``ul{p}_i``, ``ul{p}_q``, ``ul{p}_sof``, ``ul{p}_valid`` from the south,
       34 a port, port 3 at the south to port 0 at the north
     - Metal3, Metal5
     - 0.84 um, 8.4 um between ports
     - y 1,065.12 to 1,203.72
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
     - x 1,669.92 to 1,731.36
   * - north
     - ``clk_core``, ``rst_core_n``
     - Metal4
     - 4.8 um
     - x 1,736.64 and 1,741.44
   * - south
     - ``scan_en``, ``scan_in[0:12]``, ``scan_out[0:12]``, ``test_mode``
     - Metal2, Metal4
     - 0.48 um
     - x 1,651.68 to 1,664.64
   * - south
     - ``bus_out_valid``, ``bus_out_data[0:127]``
     - Metal2, Metal4
     - 0.48 um
     - x 1,669.92 to 1,731.36
   * - south
     - ``tx_hf_sync``
     - Metal4
     -
     - x 1,736.64

The receive and uplink groups are centred on the middle strip, and the bus groups on the channel,
so they move whenever the centre of the die changes. The spans are those of the database of run
``release_2_2b``, and the moves against release 1.1 are given under Changes in release 2.0. The
register port stays at the west end of the north edge. The floorplan check (``make
floorplan-check-top``, ``flow/check/floorplan.tcl``) holds every pin to its edge and the ports of
the links to their order. ``reg_wdata[31:21]`` are unread, because no register has a writable
field above bit 20.

Partition pins
--------------

The partition's 191 signal pins lie on its south edge on Metal4, 0.2 x 0.8 um at a 4.8 um pitch
(``flow/deq_port/pins.tcl``). From the west they are the uplink (34), then ``cfg_*`` (52),
``chn_*`` (44), ``hub_*`` (15) and the core group (``clk_core``, ``rst_core_n``, ``scan_en``,
``scan_in[0]``, ``scan_out[0]``, ``test_mode``), packed about the middle of the edge with 19.2 um
between groups (pin centres 24.00 um apart), and the receive group (40, with ``clk_rx``,
``rst_rx_n``, ``scan_in[1]`` and ``scan_out[1]``) at the east end.
``flow/deq_port/open_pin_edge.py`` cuts each pin out of the Metal4 obstruction of the abstract,
where every access wire of the top had shorted against it (run ``pd_top_cut_abstract``).

Power
-----

``VDD`` has 29 TopMetal2 straps and ``VSS`` 30, 5.0 um wide and horizontal, across the whole
width (x 4.80 to 3,396.96 um) at a 75.6 um pitch for each net. They cross the partitions'
TopMetal1 supply pins, vertical straps 2.2 um wide at a 75.6 um pitch for each net (19 of ``VDD``
and 20 of ``VSS``, and one more ``VSS`` strap in the strip-B gap between the macros). The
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
     - 0.212% (2.54 mV)
     - sign-off of the partition
   * - deq_top
     - its TopMetal2 pins to the partitions' TopMetal1 pins and its own cells
     - 0.8% (9.6 mV)
     - 0.313% (3.76 mV), estimate
     - sign-off of the top

Both are static drops with the activity of the sustained workload, on the worse rail (``VDD`` at
both levels), as the sign-off power and IR checks measure them. The top's figure rests on the
partitions' abstracts and their own power. Its worst point lies at the flop
``u_bus_pipe/first_data[59]``, beside the channel in the middle strip, and ``VSS`` drops 0.200%
(2.40 mV). In the partition ``VSS`` drops 0.170% (2.04 mV). The shares add up to the whole 2%, so
no part of it is left for the chip's grid up to the TopMetal2 pins. With the same workload the
top draws 188.7 mW, of which 156.8 mW are the four partitions at the 39.21 mW of their own run
(sign-off power checks of both levels), and the top's own cells 31.9 mW.

Clocks, resets and budgets
==========================

Clocks
------

==================  =====================  ===============  ========  =====  ==============
Pin                 Source                 Edge             func      shift  Pin capacitance
==================  =====================  ===============  ========  =====  ==============
``clk_core``        chip core clock, also  north,           7.272 ns  40 ns  0.145 pF
                    of the head-end        x 1,736.64 um
                    interface, the
                    framers and the
                    combiner
``clk_rx{p}``       recovered clock of     east, with link  8.138 ns  40 ns  0.069 to 0.153 pF
                    link p from its PCS    p
==================  =====================  ===============  ========  =====  ==============

The pin capacitances are those of the slow Liberty of ``build/deq_top/views``.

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

The clock arrival at the registers behind each interface, read on the top's ``eco3`` database
with the functional constraints and propagated clocks, is the mean of the early and late arrival
at each register's clock pin, averaged over the interface (for ``reg_*``, the range of its six
groups). For ``bus_in_valid`` the reading finds its register alone, without the clock gate of
the first bus stage. The 5% derate puts the early and late arrival of one register about a tenth
of its latency apart. The last rows are the mean over all of the top's own registers, the
partitions left out.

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
     - 2.26
     - 1.42
     - 0.98
   * - ``rx1_*`` (36)
     - clk_rx1
     - 1.75
     - 1.12
     - 0.77
   * - ``rx2_*`` (36)
     - clk_rx2
     - 2.22
     - 1.40
     - 0.96
   * - ``rx3_*`` (36)
     - clk_rx3
     - 1.75
     - 1.11
     - 0.77
   * - ``ul0_*`` to ``ul3_*`` (34 each)
     - clk_core
     - 2.87
     - 1.82 to 1.83
     - 1.25 to 1.26
   * - ``reg_*`` (72)
     - clk_core
     - 2.87 to 2.99
     - 1.83 to 1.91
     - 1.26 to 1.33
   * - ``bus_in_data`` (128)
     - clk_core
     - 2.99
     - 1.88
     - 1.28
   * - ``bus_in_valid`` (1)
     - clk_core
     - 2.85
     - 1.81
     - 1.25
   * - ``bus_out_data`` (128)
     - clk_core
     - 2.89
     - 1.82
     - 1.24
   * - ``bus_out_valid`` (1)
     - clk_core
     - 2.91
     - 1.85
     - 1.27
   * - ``tx_hf_sync`` (1)
     - clk_core
     - 2.89
     - 1.83
     - 1.26
   * - all registers
     - clk_core
     - 2.900
     - 1.839
     - 1.264
   * - all registers
     - clk_rx0
     - 2.271
     - 1.429
     - 0.985
   * - all registers
     - clk_rx1
     - 1.753
     - 1.116
     - 0.774
   * - all registers
     - clk_rx2
     - 2.219
     - 1.397
     - 0.957
   * - all registers
     - clk_rx3
     - 1.750
     - 1.112
     - 0.769

The top's port registers on ``clk_core`` lie within 0.157 ns of that mean at the slow corner
(``u_reg_port/write_data[1]``, earlier than the mean), and those on ``clk_rx1`` to ``clk_rx3``
within 0.044 ns. On ``clk_rx0`` the 36 link registers lie within 0.032 ns, and the first flop of
the rx reset synchronizer, which the hold round's clock buffer drives, arrives 0.207 ns after the
mean (0.137 ns at the typical corner and 0.095 ns at the fast one). Release 2.1's figures (run
``release_2_1g``) do not hold for release 2.2, because its clock trees are new.

Inside the partition, read the same way on its ``eco`` database, each port register on
``clk_core`` arrives at 1.75 to 1.80 ns (slow), 1.11 to 1.14 ns (typ) and 0.76 to 0.79 ns
(fast), against a mean of 1.785 ns over all its core registers at the slow corner with a port
skew of 0.094 ns (sign-off of the partition, at ``u_ebuf_read/capture[112]``, which drives
``scan_out[0]``). Those on ``clk_rx`` arrive at 1.49 to 1.51, 0.94 to 0.96 and 0.64 to 0.66 ns.

The port budgets count from the mean clock arrival at the block's registers. The constraints set
each input and output delay against a register whose arrival is near the mean, which
``deq_top.sdc`` names (``u_chain_compare/delay_held[80]$_DFFE_PN0P_/CLK`` for ``clk_core``, and
one ``u_rx_retime`` register for each ``clk_rx{p}``). In the ``eco3`` database the ``clk_core``
register lies within 0.018 ns of the mean of the top's core registers at the slow corner (0.009
ns at the typical and 0.005 ns at the fast), and each ``clk_rx{p}`` register within 0.010 ns of
its clock's mean. The budgets therefore hold for chip registers that see the clock at that mean
arrival. The chip's tree then reaches each ``deq_top``
clock pin earlier than those registers by about the figures of the last rows, which differ by
corner.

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

Measured on the top's ``eco3`` database with the functional constraints and the sign-off
parasitics, in ns:

==================  =================  ==========================
Interface           Setup, slow        Hold, worst corner
==================  =================  ==========================
``rx0`` inputs      +1.800             +0.288 (fast)
``rx1`` inputs      +3.356             +0.095 (fast)
``rx2`` inputs      +2.525             +0.102 (fast)
``rx3`` inputs      +3.425             +0.089 (fast)
``ul0`` outputs     +2.405             +0.167 (fast)
``ul1`` outputs     +1.497             +0.180 (fast)
``ul2`` outputs     +2.460             +0.163 (fast)
``ul3`` outputs     +0.097             +0.516 (fast)
``reg_*`` inputs    +1.470             +0.058 (fast)
``reg_*`` outputs   +0.953             +0.297 (fast)
``bus_in_*``        +0.955             +0.041 (fast)
``bus_out_*``       +0.524             +0.234 (fast)
``tx_hf_sync``      +1.125             +0.407 (fast)
==================  =================  ==========================

Every interface meets its budget. The least setup margins are on the uplinks of port 3
(``ul3_q[4]``, +0.097 ns), the bus outputs (``bus_out_data[79]``, +0.524 ns), the register port's
outputs (``reg_rdata[16]``, +0.953 ns) and ``bus_in_valid`` (+0.955 ns, into the clock gate of the
first bus stage). The ``ul3_*`` margin is 0.040 ns less than in run ``release_2_1g``, and the
``bus_out_*`` margin 0.732 ns less, while ``ul1_*`` gains 0.990 ns. The top's least setup slack is
not at a port (section Open items). The least hold margin is at the bus inputs (+0.041 ns into
``u_bus_pipe/first_data[107]`` at the fast corner), after the hold round's five buffers on four of
them, and the register port's inputs follow (+0.058 ns into ``u_reg_port/address[13]``). In shift
every interface has at least 26.09 ns of setup at the slow corner, and the hold figures are those
above.

In the same database the output buffers of ``bus_out_*`` and ``reg_ack``, of 33 of the 34
``ul3_*`` pins and of 27 of the 32 ``reg_rdata`` pins sit over 1 mm from their pins (1.0 to
1.9 mm), and no ``ul1_*`` buffer does. At the slow corner with the loads above, ``ul3_*`` reach
their pins with transitions of up to 0.59 ns (0.91 ns at ``ul3_carrier[1]`` and 1.18 ns at
``ul3_valid``), ``ul1_sof`` with 0.87 ns and ``bus_out_*`` with up to 1.10 ns (1.42 ns at
``bus_out_valid``), against 0.08 to 0.36 ns at the pins of ports 0 and 2.

Inside the partition, measured on its ``eco`` database with the functional constraints, in ns:

==================  =================  =========================
Partition ports     Setup, slow        Hold, worst corner (fast)
==================  =================  =========================
``rx_*`` inputs     +2.303             +0.011
``cfg_*``           +1.147             +0.080
``chn_*``           +1.680             +0.097
``hub_*``           +1.714             +0.081
``ul_*`` outputs    +1.315             +0.138
==================  =================  =========================

Each partition port has 60% of its clock's period outside the partition in these constraints.
The least hold margin, +0.011 ns from ``rx_data[20]`` into ``u_rx_frontend/byte_stream[52]``, is
also the partition's least hold slack in its sign-off, against +0.029 ns in run ``release_2_1g``.

Scan
====

The block has scan with ``sg13g2_sdfrbpq`` flops and one chain for each clock domain at each
level, 13 in all. Every flop is on a chain. No chain crosses a domain, so no lockup latch is
needed. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge of its
domain's clock. The chains are stitched by location after global placement, and the clock tree,
the repair steps and the ECO rounds leave their lengths as they are:

=======================  ===========================  ============  ======
Chain                    Domain                       Clock         Length
=======================  ===========================  ============  ======
0                        top core domain              clk_core      1,548
1 + p (1 to 4)           top rx domain of port p      clk_rx{p}     38
5 + 2p (5, 7, 9, 11)     partition p core domain      clk_core      2,946
6 + 2p (6, 8, 10, 12)    partition p rx domain        clk_rx{p}     418
=======================  ===========================  ============  ======

The 15,156 scan flops of the 13 chains shift without inversion. The lengths were traced through the
``deq_top.v`` and ``deq_port.v`` of the views from each ``scan_in`` pin through buffers, inverters
and scan flops to its ``scan_out`` pin. The project's scan shift check passes on the final netlists
of both levels. In ``shift`` the tester drives every clock pin at 25 MHz with ``scan_en`` and
``test_mode`` high and every reset pin high, so one load of the longest chain takes 2,946 cycles
(117.84 us). ``scan_en`` also drives the scan enable of every clock gate, the unpacker's new entry
gates among them. ``test_mode`` bypasses the reset synchronizers, so the tester controls every
reset from its pin. The order of the flops in a chain belongs to one layout, so test patterns are
made from the ``deq_top.v`` and ``deq_port.v`` of the same views. No other test mode is
constrained.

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

On the views' netlists, ``deq_top.v`` and ``deq_port.v``, it found 0 of 38,261 instances off
the list (14,434 in the top, 23,827 in the partition). The kit's I/O
cells (``sg13g2_IOPad*``, ``sg13g2_Corner``, ``sg13g2_Filler*``) also begin with ``sg13g2_``, so it
names every pad cell of a chip netlist as off the list. A scratch chip netlist with two
``sg13g2_IOPadIn`` cells was refused with exit 1 on exactly those two. The chip's core netlist
below the pad ring is checked this way, and each pad cell it names is read by hand. In a chip
database ``deq_top`` is one instance, so its contents are checked from the views' netlists. Every
statement of a checked netlist must be a declaration or an instance.

Changes in release 2.2
======================

Release 2.2 mends the partition's servo and the top's hub reference (Vacaville-DEQ design
review, section Release 2.2 changes, DR-M1 to DR-M5). Both levels are laid out again from the
mended RTL with the floorplan, grid, clock, spare and repair scripts of release 2.1, and nothing is
taken from the databases of release 2.1. Every view file is new, so the chip must time and test
the block again from the views of release 2.2.

At the pins and registers
-------------------------

The chip sees three changes, all at the uplinks and in the registers (Vacaville-DEQ interface):

* A port whose integer step waits at a fill limit keeps its output time. In release 2.1 the servo
  passed a new phase to the unpacker at once while it withheld the step, so a phase wrap at a
  fill limit, from (N, p near 0) to (N - 1, p near 4,080), put the valid samples on ``ul{p}_*``
  about one sample late at the lower limit, or early at the upper one, until the aligned flag
  cleared. While a step is owed (PORT_STATUS[5] high) every output now keeps the applied offset
  and the phase in use with it, and the phase of OFFSET takes effect with the last owed step
  (section Output time and alignment). OFFSET still shows the command, so while a step is owed
  its phase need not be the phase on the outputs. A step taken in the boundary cycle in which the
  fill reaches a limit is now counted, so the applied offset stays that of the data path.
* PORT_STATUS[6] (aligned) sets only after four measurements that each have PORT_STATUS[4] low,
  the fill inside the servo limits, as well as PORT_STATUS[5] low (section Muting). A port inside
  the range of equalization never sits at a limit and aligns as before. A port held at a limit
  stays muted until its target comes within reach.
* A ``tx_hf_sync`` taken while an alignment still withholds NCO updates is measured at the hub
  position less the rest still owed (section Framer sync). In release 2.1 a stray sync 16 or 17
  edges before a framer sync aligned the hub, the framer sync's error counted the rest twice, and
  the next framer sync read 0.95 to 2.13 words off in HUB_ERROR, with HUB_FREQ moved by up to
  about 110,000 units. HUB_ERROR now shows such a sync's error on the grid as it stands after the
  pause, and the next sync's change of HUB_FREQ keeps the plan's bounds (plan, section Hub frame
  reference). What the chip must drive on ``tx_hf_sync`` did not change.

What stays
----------

* Pin names, directions, edges, layers, order and coordinates of both levels. The pin scripts are
  those of release 2.1, and the pin groups read by ``make figures-port`` and ``make figures-top``
  on run ``release_2_2b`` match the tables under Top pins and Partition pins.
* The outlines, the partitions' origins and orientations, the middle strip, the channel, the
  keep-outs and the grid's straps, read on the same databases (section Floorplan and pins).
* The port budgets, loads, drivers and modes. The constraints in ``flow/sdc`` are those of
  release 2.1, so the tables under Clocks, resets and budgets keep their limits.
* The register map with its reset values, the latency L_UL, the approved cell list and the spare
  cells' scheme. The top's sustained workload still gives 8,936 samples in 10,000 core cycles on
  every port (sign-off of both levels).

Layout and views
----------------

* The placement, clock trees, routing and scan order are new. The partition's core chain holds 26
  flops more (2,946 against 2,920), the servo's registers of the kept phase and of the step
  request, and its synthesized netlist has 3,309 registers against 3,283. The top's chains keep
  their lengths. Test patterns made from the views of release 2.1 do not apply to release 2.2.
* The top's hold round now also gives a clock wire a buffer halfway along it when its pins read
  over 0.14 ns of slew at the typical corner, so that the far pins of a long clock wire stay
  within the clock check's 150 ps, and then repairs hold. In run ``release_2_2b`` it put one
  buffer, ``eco_clock_0`` (``sg13g2_buf_16``, at 2,510.0, 1,220.8 um), on
  ``clknet_3_0_0_clk_rx0_regs``, where it drives the two flops of port 0's rx reset synchronizer
  (``g_rx_reset_sync[0].u_rx_reset_sync/release_q[0]`` and ``[1]``) alone. The worst clock slew
  of the top is 101.6 ps (at ``spare_g025_sdfrbpq_0``), and the synchronizer's first flop arrives
  0.207 ns after the mean of ``clk_rx0`` at the slow corner (section Latency at the port
  registers). The same round put five hold buffers on four bus inputs, against 14 on eight in run
  ``release_2_1g``.
* Every view file is written from the new databases. The Liberty arcs move with the new layout,
  so a chip timing of release 2.1 must be repeated.

Power and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off, sustained workload)
     - Release 2.1 (``release_2_1g``)
     - Release 2.2 (``release_2_2b``)
   * - ``deq_port`` power
     - 38.60 mW
     - 39.21 mW
   * - ``deq_port`` standard cells without fill
     - 23,967 cells, 439,958 um2
     - 24,099 cells, 442,216 um2
   * - ``deq_port`` synthesized cells
     - 16,507
     - 16,685
   * - ``deq_port`` utilization
     - 56.45%
     - 56.61%
   * - ``deq_port`` static IR drop
     - 0.146%
     - 0.212%
   * - ``deq_top`` power
     - 186.1 mW
     - 188.7 mW
   * - ``deq_top`` standard cells without fill
     - 15,249 cells, 253,356 um2
     - 15,906 cells, 259,290 um2
   * - ``deq_top`` synthesized cells
     - 10,541
     - 11,187
   * - ``deq_top`` static IR drop
     - 0.294%
     - 0.313%

The top's own logic grows by 646 synthesized cells with the hub reference's mend, and the
partition by 178 with the servo's. Both IR drops stay well within their shares of 1.2% and 0.8%.

Changes in release 2.1
======================

Release 2.1 adds spare cells to both levels and new content to the hand-off views. The RTL,
function, latency, register map, scan and test pins and both outlines are release 2.0's. Both
levels are laid out again from scratch with the same scripts, with a spare stage after detailed
placement, so the placement, routing, scan order and every view file are new.

Pins
----

Every signal pin of both levels keeps its name, direction, edge, layer, order and coordinates. ``flow/deq_top/pins.tcl`` places the pins from the partitions' positions, which did not move, and the pin groups read by ``make figures-port`` and ``make figures-top`` on run ``release_2_1g`` match the tables under Top pins and Partition pins.

Spare cells
-----------

Each level carries groups of unused cells for a later fix in metal alone (Vacaville-DEQ plan,
section Spare cells). A group holds two ``sg13g2_inv_1``, one each of ``sg13g2_buf_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
``sg13g2_mux2_1`` and ``sg13g2_sdfrbpq_1``, an ``sg13g2_slgcp_1`` in even-numbered groups, and
its own tie cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (final databases, run ``release_2_2b``)
     - ``deq_port``
     - ``deq_top``
   * - Groups
     - 55
     - 26
   * - Spare and tie cells
     - 743
     - 351
   * - Area
     - 10,144 um2, 2.29% of the standard cells
     - 4,794 um2, 1.85% of the standard cells
   * - Reach of a group's centre (plan)
     - 120 um
     - 250 um
   * - Farthest logic cell from a complete group
     - 112.1 um
     - 234.2 um

``make views`` writes each level's spare list, ``deq_port_spares.csv`` and ``deq_top_spares.csv``
beside the other views. Each line gives an instance, its cell, its group, its placement (corners
in um and orientation) and the nets on its input pins (a tie cell gives its output net). The
names follow ``spare_gNNN_KIND_K`` for a spare, ``spare_gNNN_tielo_K`` and ``spare_gNNN_tiehi_0``
for its ties, and ``spare_gNNN_lo_K`` and ``spare_gNNN_hi_0`` for the tie nets, so a script finds
them by pattern. Every spare and tie net is ``dont_touch`` in the databases, except the flops.

An ECO in metal alone takes the nearest free spare of each kind from the list, moves its input
pins from the tie nets to the logic nets, and leaves a removed gate in place with its inputs on
a tie. On the routed database this is an incremental global route around the reconnection, the
wires of every touched net removed, and a detailed route of those nets only. The base layers
stay as they are, which the level's sign-off confirms with ``[frozen]``. A trial of this on the
final partition of run ``release_2_1g``, one spare buffer spliced into a wire (``make
metal-trial-port``), routed clean and passed ``frozen``, ``equiv``, ``drc``, ``lvs`` and
``slack`` with setup +0.326 ns and hold +0.029 ns (Vacaville-DEQ plan, section Spare cells). It
was not repeated on the partition of release 2.2. Each spare flop is
already a sink of the ``clk_core`` tree and a link of a ``clk_core`` scan chain, with its D and
``RESET_B`` on the group's high tie. A register bit put into use needs its D and reset moved only,
unless the flop's clock net is behind a clock gate, which the spare list's ``CLK`` entry shows:
13 of the partition's 55 spare flops are (6 behind ``u_hop_delay``'s capture gate, 7 behind the
unpacker's entry and tag gates), and none of the top's 26. Such a bit loads only while that gate is
open, so the ECO takes a flop on a free leaf or moves its ``CLK`` to one.
A spare clock gate has its clock input tied and needs a free leaf of the tree.

Hand-off views
--------------

* Liberty. Every setup, hold and recovery arc and every clock-to-output table is set against the
  routed database, timed with the sign-off's parasitics, the constraints' 5% derate and their
  uncertainty, so that a parent with the same constraints reads no more slack at a pin than the
  database has (plan, section Hand-off views). The derate is not applied twice: the clock-to-
  output tables are moved by the slack difference over the derate that the parent adds to them.
  Every output carries ``max_transition`` and its driving cell's ``max_capacitance``, every input
  ``max_transition``, and each view the level's leakage at its corner (``cell_leakage_power``).
  The views carry no internal or switching power.
* LEF. Every signal pin carries ``ANTENNAPARTIALMETALAREA`` for each routing layer and
  ``ANTENNAPARTIALCUTAREA`` for each cut layer that its net reaches inside the level, every output
  ``ANTENNADIFFAREA`` (its driver's diffusion and any diode on the net), and every input
  ``ANTENNAGATEAREA`` (the gates it drives inside the level), all computed from the final DEF. At
  the top, a net into a partition adds the partition pin's own figures.

Read by ``make liberty-check`` and ``make liberty-raw-report`` on run ``release_2_2b``. Optimism is the slack that a parent reads through the view beyond the database's, over every arc of the kind; the raw model is ``write_timing_model``'s, as release 2.0 handed it over:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - View
     - Raw, setup and hold
     - Raw, clock to output
     - Raw, recovery
     - Raw, worst pessimism
     - Handed off, worst optimism
     - Handed off, worst pessimism
   * - ``deq_port``, slow
     - 200.0 ps
     - 281.8 ps
     - 1853.1 ps
     - 254.9 ps
     - 0.8 ps
     - 0.1 ps
   * - ``deq_port``, fast
     - 71.2 ps
     - 60.7 ps
     - 703.4 ps
     - 67.0 ps
     - 0.1 ps
     - 0.1 ps
   * - ``deq_top``, slow
     - 361.2 ps
     - 441.5 ps
     - 2248.0 ps
     - 399.4 ps
     - 0.8 ps
     - 0.1 ps
   * - ``deq_top``, fast
     - 201.1 ps
     - 129.3 ps
     - 802.6 ps
     - 142.8 ps
     - 0.2 ps
     - 0.1 ps

The top's sign-off times the partitions through these views. Its worst slack by capturing clock
in functional mode, read from each of its timing sessions by ``make top-by-clock``, is set beside
the flat timing check's, which links both levels' netlists with their sign-off parasitics (run
``release_2_2b``):

======  ================  =====  ========  ===========  ===========
Mode    Corner            Check  Clock     Top (ns)     Flat (ns)
======  ================  =====  ========  ===========  ===========
func    fast_1p32V_m40C   hold   clk_core  +0.041       +0.044
func    fast_1p32V_m40C   hold   clk_rx0   +0.189       +0.077
func    fast_1p32V_m40C   hold   clk_rx1   +0.095       +0.077
func    fast_1p32V_m40C   hold   clk_rx2   +0.102       +0.077
func    fast_1p32V_m40C   hold   clk_rx3   +0.089       +0.077
func    fast_1p32V_m40C   setup  clk_core  +2.213       +2.210
func    fast_1p32V_m40C   setup  clk_rx0   +3.050       +3.050
func    fast_1p32V_m40C   setup  clk_rx1   +2.917       +2.917
func    fast_1p32V_m40C   setup  clk_rx2   +3.142       +3.118
func    fast_1p32V_m40C   setup  clk_rx3   +3.046       +3.046
func    slow_1p08V_125C   hold   clk_core  +0.149       +0.147
func    slow_1p08V_125C   hold   clk_rx0   +0.539       +0.263
func    slow_1p08V_125C   hold   clk_rx1   +0.356       +0.265
func    slow_1p08V_125C   hold   clk_rx2   +0.354       +0.265
func    slow_1p08V_125C   hold   clk_rx3   +0.338       +0.265
func    slow_1p08V_125C   setup  clk_core  +0.084       +0.084
func    slow_1p08V_125C   setup  clk_rx0   +1.751       +1.751
func    slow_1p08V_125C   setup  clk_rx1   +1.444       +1.442
func    slow_1p08V_125C   setup  clk_rx2   +2.117       +1.977
func    slow_1p08V_125C   setup  clk_rx3   +1.923       +1.923
func    typ_1p20V_25C     hold   clk_core  +0.082       +0.088
func    typ_1p20V_25C     hold   clk_rx0   +0.321       +0.150
func    typ_1p20V_25C     hold   clk_rx1   +0.192       +0.150
func    typ_1p20V_25C     hold   clk_rx2   +0.198       +0.150
func    typ_1p20V_25C     hold   clk_rx3   +0.182       +0.150
func    typ_1p20V_25C     setup  clk_core  +1.554       +1.505
func    typ_1p20V_25C     setup  clk_rx0   +2.578       +2.578
func    typ_1p20V_25C     setup  clk_rx1   +2.387       +2.387
func    typ_1p20V_25C     setup  clk_rx2   +2.791       +2.723
func    typ_1p20V_25C     setup  clk_rx3   +2.643       +2.643
======  ================  =====  ========  ===========  ===========

Flat timing also times the paths inside the partitions, which the top's sign-off does not see, so a clock whose worst path lies inside a partition reads less there; the receive clocks' hold, whose worst flat path is inside every partition at the same slack, is the clearest case. Over both modes and all corners the top's setup slack lies between 0 and +140 ps (clk_rx2, slow) of the flat figure, and its hold slack between -6 ps (clk_core, typ) and +276 ps (clk_rx0, slow). These figures compare the worst path of each clock, not the same paths, so they do not measure the views' error at the partition pins path by path (design review, DR-V3).

Power and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off, sustained workload)
     - Release 2.0 (``release_2_0``)
     - Release 2.1 (``release_2_1g``)
   * - ``deq_port`` power
     - 37.98 mW
     - 38.60 mW
   * - ``deq_port`` standard cells without fill
     - 22,950 cells, 427,066 um2
     - 23,967 cells, 439,958 um2
   * - ``deq_port`` utilization
     - 55.57%
     - 56.45%
   * - ``deq_port`` static IR drop
     - 0.165%
     - 0.146%
   * - ``deq_top`` power
     - 178.4 mW
     - 186.1 mW
   * - ``deq_top`` standard cells without fill
     - 14,580 cells, 238,356 um2
     - 15,249 cells, 253,356 um2
   * - ``deq_top`` static IR drop
     - 0.324%
     - 0.294%

The spares and the clock load of the partition's spare flops account for most of the growth. The
partition's 208 SRAM input diodes add 1,132 um2.


Changes in release 2.0
======================

Release 2.0 recovers area in the partition's unpacker, Farrow multipliers and phase detector and
keeps release 1.1's function at every pin (Vacaville-DEQ plan, section Area recovery). It is not
an ECO. Both levels are laid out again from the present RTL with the floorplan, grid, clock and
repair scripts of release 1.x on smaller outlines, and nothing is taken from the databases of
release 1.1. Every view file is new, so the chip must floorplan, route, time and test the block
again.

What stays
----------

* Pin names, directions, edges, layers and order. Read on the two releases' partition LEF and top
  databases, the partition has the same 191 signal pins (99 inputs, 92 outputs) and the top the
  same 660, each on the same edge and layer, in the same order along its edge.
* The port budgets, loads, drivers and modes. The constraints in ``flow/sdc`` and the timing
  limits of the specification are those of release 1.1, so the tables under Clocks, resets and
  budgets stand as they are.
* Function, latency and the register map (Vacaville-DEQ interface), the reset behaviour and the
  scan and test pins.
* The approved cell list, the supply nets, and the grid's layers, widths and pitches.

Outlines and pins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Release 1.1 (``release_1_1``)
     - Release 2.0 (``release_2_0``)
   * - ``deq_port`` die
     - 1,622.88 x 1,081.92 um (1,755,826 um2)
     - 1,512.00 x 1,008.00 um (1,524,096 um2)
   * - ``deq_port`` macros (lower-left corners)
     - x 15.36 and 904.32, y 680.40 and 929.88 um
     - x 15.36 and 793.44, y 608.58 and 858.06 um
   * - ``deq_top`` die
     - 3,623.52 x 2,415.68 um (8,753,265 um2)
     - 3,401.76 x 2,267.84 um (7,714,647 um2)
   * - origins of ``u_port0`` and ``u_port1`` (R0)
     - 158.88, 1,323.76 and 1,841.76, 1,323.76 um
     - 158.88, 1,249.84 and 1,730.88, 1,249.84 um
   * - origins of ``u_port2`` and ``u_port3`` (MX)
     - 158.88, 10.00 and 1,841.76, 10.00 um
     - 158.88, 10.00 and 1,730.88, 10.00 um
   * - middle strip
     - y 1,091.92 to 1,323.76 um
     - y 1,018.00 to 1,249.84 um
   * - plain channel between the columns
     - x 1,781.76 to 1,841.76 um
     - x 1,670.88 to 1,730.88 um
   * - ``VDD`` and ``VSS`` straps on TopMetal2
     - 31 and 32, x 4.80 to 3,618.72 um
     - 29 and 30, x 4.80 to 3,396.96 um

The surround of the partitions is that of release 1.1 (side regions of 158.88 um, a 60 um
channel, a 231.84 um middle strip and 10 um margins), so the top shrinks by exactly twice the
partition's shrink, 221.76 um in width and 147.84 um in height.

Every pin moves with the die or with the centre of the strip and the channel, by one offset a
group. Against release 1.1, read on the two databases (pin centres, from the die's lower-left
corner):

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Level, edge
     - Pins
     - Move
   * - ``deq_top``, east and west
     - receive links and uplinks, with their clock and reset pins
     - 73.92 um south, and the east edge 221.76 um west with the die
   * - ``deq_top``, north and south
     - ``bus_in_*``, ``bus_out_*``, ``clk_core``, ``rst_core_n``, ``tx_hf_sync``, ``scan_*`` and
       ``test_mode``
     - 110.88 um west
   * - ``deq_top``, north
     - ``reg_*``
     - none
   * - ``deq_port``, south
     - the uplink group
     - none
   * - ``deq_port``, south
     - ``cfg_*``, ``chn_*``, ``hub_*`` and the core group
     - 55.20 to 55.68 um west
   * - ``deq_port``, south
     - the receive group, with ``clk_rx``, ``rst_rx_n``, ``scan_in[1]`` and ``scan_out[1]``
     - 110.88 um west

The partition's middle groups now lie 24.00 um apart from pin to pin, against 24.48 um in release
1.1, because the snap to the routing grid falls differently. The spans of the top's groups are
given under Top pins.

Scan chains
-----------

The chains are stitched again on the new placement, so their order is new, and two lengths
change (Vacaville-DEQ design review, section Release 2.0 changes, DR-D5):

=======================  ============  ============
Chain                    Release 1.1   Release 2.0
=======================  ============  ============
0                        1,523         1,522
1 to 4                   38 each       38 each
5, 7, 9, 11              2,871 each    2,865 each
6, 8, 10, 12             418 each      418 each
all 13                   14,831        14,806
=======================  ============  ============

The partition's core chain holds 81 flops more in ``iq_unpack`` (1,260 against 1,179, the ring of
sample sets), 84 fewer in ``farrow`` (544 against 628) and 3 fewer in ``hop_delay`` (407 against
410). The top's chain 0 holds 21 flops of ``u_chain_compare/rise`` against 22 (both releases'
``deq_top.v``). Test patterns made from the views of release 1.1 therefore do not apply to release 2.0
and must be made again from its own ``deq_top.v`` and ``deq_port.v``. A load of the longest chain
takes 2,865 shift cycles against 2,871.

Liberty arcs
------------

Every arc of every Liberty file of release 2.0 was compared value by value with the same arc of
release 1.1 at each corner. No arc was added or removed, and every arc moved, because every path
behind a pin is a new layout. The arcs are listed by group, in ps, where a positive change asks
more of the chip (a later output, a longer setup, hold or recovery). For the data inputs each hold
arc moves by its setup arc's change with the sign turned, within 2.4 ps, so only the setup change
is given for them.

.. list-table::
   :header-rows: 1
   :widths: 40 8 18 17 17

   * - deq_port arcs
     - Arcs
     - Slow
     - Typ
     - Fast
   * - ``scan_en`` setup to ``clk_core``
     - 1
     - +1682
     - +1063
     - +688
   * - ``rst_rx_n`` recovery to its rx clock
     - 1
     - +966
     - +624
     - +418
   * - ``cfg_*`` clock to output
     - 33
     - -885 to +230
     - -551 to +129
     - -352 to +62
   * - ``test_mode`` setup to the rx clocks
     - 1
     - +852
     - +559
     - +368
   * - ``ul_*`` clock to output
     - 34
     - -732 to +179
     - -468 to +99
     - -315 to +48
   * - ``chn_*`` clock to output
     - 23
     - -506 to -133
     - -318 to -98
     - -212 to -75
   * - ``cfg_*`` setup
     - 19
     - -185 to +487
     - -99 to +301
     - -35 to +186
   * - ``scan_in`` setup to ``clk_core``
     - 1
     - +476
     - +320
     - +230
   * - ``scan_en`` setup to the rx clocks
     - 1
     - +469
     - +302
     - +201
   * - ``rst_rx_n`` recovery to ``clk_core``
     - 1
     - +401
     - +249
     - +172
   * - ``scan_en`` hold to the rx clocks
     - 1
     - -379
     - -234
     - -126
   * - ``test_mode`` hold to ``clk_core``
     - 1
     - -340
     - -209
     - -148
   * - ``scan_out`` clock to output
     - 2
     - -336 to +131
     - -241 to +75
     - -189 to +45
   * - ``chn_*`` setup
     - 21
     - +117 to +305
     - +81 to +192
     - +58 to +128
   * - ``rst_core_n`` recovery to ``clk_core``
     - 1
     - +287
     - +200
     - +142
   * - ``scan_en`` hold to ``clk_core``
     - 1
     - -246
     - -158
     - -107
   * - ``hub_*`` setup
     - 15
     - +45 to +231
     - +41 to +145
     - +36 to +99
   * - ``rx_*`` setup
     - 36
     - -57 to +214
     - -31 to +137
     - -13 to +92
   * - ``clk_core`` clock tree path
     - 2
     - -195 to -134
     - -161 to -91
     - -139 to -65
   * - ``test_mode`` hold to the rx clocks
     - 1
     - -150
     - -95
     - -49
   * - ``test_mode`` setup to ``clk_core``
     - 1
     - +33
     - +55
     - +46
   * - ``clk_rx`` clock tree path
     - 2
     - -53 to -9
     - -48 to -6
     - -42 to -21
   * - ``scan_in`` setup to the rx clocks
     - 1
     - +31
     - +24
     - +18

The top's 1,002 arcs were compared the same way, and every one moved by over 1 ps at one corner
at least. For ``rx0_*``, ``rx2_*``, ``rx3_*``, ``reg_*``, ``scan_in`` and ``tx_hf_sync`` each hold
arc moves by its setup arc's change with the sign turned, within 2.9 ps, so only the setup change
is given (hold mirrored). The hold arcs of ``bus_in_*``, where the hold round added buffers, and
of ``rx1_*``, ``scan_en`` and ``test_mode`` are given apart.

.. list-table::
   :header-rows: 1
   :widths: 40 8 18 17 17

   * - deq_top arcs
     - Arcs
     - Slow
     - Typ
     - Fast
   * - ``ul3_*`` clock to output
     - 34
     - -2663 to +1361
     - -1738 to +892
     - -1178 to +620
   * - ``ul1_*`` clock to output
     - 34
     - -2531 to +1811
     - -1683 to +1159
     - -1175 to +761
   * - ``rst_rx{p}_n`` recovery to its rx clock
     - 4
     - +842 to +1463
     - +542 to +975
     - +365 to +663
   * - ``clk_rx1`` clock tree path
     - 2
     - +1 to +1372
     - +2
     - +3
   * - ``clk_rx3`` clock tree path
     - 2
     - -4 to +1368
     - -3 to +969
     - -2 to +661
   * - ``scan_en`` setup to the rx clocks
     - 4
     - -1305 to +932
     - -823 to +594
     - -521 to +393
   * - ``reg_rdata`` and ``reg_ack`` clock to output
     - 33
     - -1296 to +842
     - -830 to +506
     - -536 to +295
   * - ``clk_core`` clock tree path
     - 2
     - -198 to -11
     - -14 to +1134
     - -45 to -13
   * - ``rst_rx{p}_n`` recovery to ``clk_core``
     - 4
     - +277 to +981
     - +172 to +680
     - +124 to +493
   * - ``scan_out`` clock to output
     - 13
     - -955 to +663
     - -615 to +402
     - -405 to +234
   * - ``bus_out_*`` clock to output
     - 129
     - -943 to +379
     - -602 to +228
     - -406 to +139
   * - ``scan_en`` hold to ``clk_core``
     - 1
     - -881
     - -518
     - -262
   * - ``scan_in`` setup (hold mirrored) to ``clk_core``
     - 5
     - -178 to +826
     - -145 to +572
     - -131 to +423
   * - ``ul0_*`` clock to output
     - 34
     - -770 to +303
     - -465 to +168
     - -286 to +84
   * - ``reg_*`` inputs setup (hold mirrored)
     - 39
     - -706 to +765
     - -450 to +492
     - -283 to +335
   * - ``rx2_*`` setup (hold mirrored)
     - 36
     - -752 to +224
     - -477 to +156
     - -309 to +100
   * - ``test_mode`` setup to the rx clocks
     - 4
     - +390 to +735
     - +167 to +495
     - +50 to +315
   * - ``rx0_*`` setup (hold mirrored)
     - 36
     - -688 to +426
     - -433 to +292
     - -280 to +215
   * - ``scan_en`` hold to the rx clocks
     - 4
     - -430 to +494
     - -256 to +290
     - -143 to +163
   * - ``bus_in_*`` setup
     - 129
     - -296 to +485
     - -195 to +284
     - -115 to +197
   * - ``bus_in_*`` hold
     - 129
     - -484 to +295
     - -284 to +195
     - -197 to +116
   * - ``ul2_*`` clock to output
     - 34
     - -402 to -42
     - -269 to -54
     - -189 to -48
   * - ``test_mode`` hold to the rx clocks
     - 4
     - -140 to +372
     - -96 to +238
     - -52 to +153
   * - ``scan_in`` setup (hold mirrored) to the rx clocks
     - 8
     - -310 to +194
     - -192 to +159
     - -138 to +128
   * - ``test_mode`` hold to ``clk_core``
     - 1
     - -181
     - -128
     - -114
   * - ``rx1_*`` hold
     - 36
     - -141 to +173
     - -87 to +105
     - -56 to +65
   * - ``rx1_*`` setup
     - 36
     - -173 to +142
     - -105 to +87
     - -65 to +56
   * - ``rx3_*`` setup (hold mirrored)
     - 36
     - -173 to +137
     - -106 to +84
     - -68 to +53
   * - ``clk_rx0`` clock tree path
     - 2
     - +49 to +167
     - +38 to +108
     - +34 to +78
   * - ``test_mode`` setup to ``clk_core``
     - 1
     - +62
     - +98
     - +87
   * - ``rst_core_n`` recovery to ``clk_core``
     - 1
     - +70
     - +91
     - +83
   * - ``scan_en`` setup to ``clk_core``
     - 1
     - -86
     - -49
     - -14
   * - ``tx_hf_sync`` setup (hold mirrored)
     - 1
     - +21
     - -22
     - -37
   * - ``clk_rx2`` clock tree path
     - 2
     - -33 to +10
     - -29 to +6
     - -25 to +3

The clock tree path attributes that ``write_timing_model`` writes do not agree between rise and
fall (release 1.1's slow ``clk_rx1`` gives 0.23 ns rising and 1.73 ns falling for its longest
path), so the changes of up to 1.37 ns in those rows say little. The latencies at the port
registers are given under Clocks.

Power and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off, sustained workload)
     - Release 1.1
     - Release 2.0
   * - ``deq_port`` power
     - 49.78 mW
     - 37.98 mW
   * - ``deq_port`` static IR drop, worse rail
     - 0.354% (4.25 mV, ``VSS``)
     - 0.165% (1.98 mV, ``VDD``)
   * - ``deq_port`` standard cells without fill
     - 34,826 cells, 508,090 um2
     - 22,950 cells, 427,066 um2
   * - ``deq_port`` utilization (cells and macros over the core)
     - 53.00%
     - 55.57%
   * - ``deq_port`` synthesized cells
     - 28,434
     - 16,507
   * - ``deq_top`` power
     - 227.8 mW
     - 178.4 mW
   * - ``deq_top`` static IR drop, worse rail
     - 0.265% (3.18 mV)
     - 0.324% (3.89 mV, ``VDD``)
   * - ``deq_top`` standard cells without fill
     - 15,418 cells, 248,110 um2
     - 14,580 cells, 238,356 um2

The partition's power falls with its cell count, and the top's with it. The top's IR drop rises
from 0.265% to 0.324% and stays within its share of 0.8%.


Changes in release 1.1
======================

Release 1.1 (commit ``2430cd0``, run ``release_1_1``) was a functional ECO on the databases of
release 1.0 (commit ``c762062``). It kept release 1.0's outlines, pins and placement, and it
changed two behaviours at the pins, which release 2.0 keeps:

* ``HUB_FREQ`` restarts at 0 at a hard alignment when the first window has failed twice in a
  row, so a word left at a clamp by framers beyond the rate range is learnt again once they are
  back inside it (interface, section Framer sync; plan, section Hub frame reference,
  Relearning). What the chip must drive on ``tx_hf_sync`` did not change.
* An rx reset while the marker toggle is high keeps the core-side copies of LANE, HOP_COUNT,
  HOP_SUM and HOP[h] (interface, sections Port registers and Collisions). In release 1.0 they
  read 0 until the port relocked.

Test patterns and timing made from the views of release 1.0 or 1.1 do not hold for release 2.0
(section Changes in release 2.0).

Open items
==========

The release run's verdict on both levels is given at the head of these notes. Read on the same
run, the items that bear on integration are these:

* The project's flat timing passes in both modes at every corner, with the parasitics and
  constraints of the two levels' sign-off runs: setup +0.084 ns in ``func`` at the slow corner
  (from ``u_hub_ref/hub_stage[2]`` into ``u_chain_compare/chn_target[37]``), hold +0.044 ns (into
  ``u_bus_pipe/first_data[107]`` at the fast corner), recovery +0.676 ns (into the reset pin of
  ``u_bus_pipe/bus_out_data[110]`` at the slow corner) and removal +0.323 ns. The least setup
  lies on a path of the top's own logic and the least hold at its bus inputs, at the slacks that
  the top's sign-off reads. In run ``release_2_1g`` the least setup was +0.137 ns at ``ul3_q[7]``
  and the least recovery +1.428 ns. The bus inputs into ``u_bus_pipe/first_data`` keep +0.147 ns
  of hold at the slow corner and +0.088 ns at the typical one.
* The top's sign-off passes the checks rtl, equiv, slack (setup +0.084 ns, hold +0.041 ns),
  clocks (34 of 34 items), electrical (19 of 19 items), routing, antenna, structure and crossings
  among its 30. It passes the check levels too, because the partition's sign-off passes, so the
  top signs off (SIGNOFF PASS, 30 of 30 checks passing). The heaviest load is 297.3 fF against
  the limit of 300 fF, on ``input180/X``, the input buffer of ``rx0_data[10]``, and no output
  drives more than 8 loads, the limit.
* The project's scan shift check passes on the final netlists: 13 chains of 15,156 flops in the
  top and 2 chains of 3,364 in the partition, every bit of every chain back (section Scan).
* The bus inputs hold the least hold margin of the top's ports. On ``eco2`` they kept +0.031 ns
  at the fast corner (into ``u_bus_pipe/first_data[59]``), with four of them under the hold
  round's threshold of 0.04 ns. On ``eco3``, after the hold round's five buffers, they keep
  +0.041 ns (section Port budgets).
* The partition signs off (SIGNOFF PASS, 29 of 29 checks passing). Its slack check passes with
  +0.251 ns of setup at the slow corner (into ``u_ebuf_read/capture[127]`` from the SRAM's
  ``B_DOUT[31]``) and +0.011 ns of hold at the fast one (from ``rx_data[20]``), against +0.328
  and +0.029 ns in run ``release_2_1g``. Its 3,364 scan flops lie on its two chains with none
  left without scan (traced in ``deq_port.v``). The top's ``deq_top.v`` has 1,700 scan flops on
  its five own chains and none without scan.
* The partition's utilization on its final database is 56.61% in its sign-off (cells and
  macros over the core), against the specification's 53%.
* Hold buffers take 1.31% of the partition's cell area (640 buffers) and 0.69% of the top's
  (245 buffers), against the limit of 10%.
* The project's strict antenna deck reads 0 markers on the merged GDS of both levels. The spare
  check and the check of the abstracts' antenna areas pass on both levels.
* The scan wires of ``u_hub_ref/repeat_align`` do not cross the middle strip, as they did after
  release 1.1's patch. In the ``eco3`` database it stands at x 637.4 um, and its chain
  neighbours ``u_hub_ref/hub_freq[15]`` and ``u_hub_ref/scaled[9]`` stand 0.13 mm and 0.06 mm
  from it.
* An rx reset that falls within the setup and hold window of a capture edge can still capture
  the cleared rx registers, so LANE and HOP[h] then read 0 until the port relocks (Vacaville-DEQ
  design review, section Release 1.1 changes, DR-R3). Release 2.2 keeps this behaviour.

The caveats of the views are not in ``signoff/pending``, because no check judges a view against
its layout.
