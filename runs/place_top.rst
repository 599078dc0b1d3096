Placement of the top
====================

``deq_top`` was placed around four copies of the placed partition with ``make place-top``
and read with ``make report-top-placed``, ``make floorplan-check-top`` and ``make
picture-top``, first with the partition at ``INTERP_ORDER`` 3 and then at 2
(``place_port.rst``). The partition came in as views written by OpenROAD from its placed database
(``make views-port PORT_VIEW_STAGE=3_place``): an abstract LEF and one Liberty file per
corner, each written in a session of its own from the SDC without ``set_driving_cell``.
Those views have estimated wires and ideal clocks, so every top figure below is an estimate.

Floorplan
---------

``die.tcl`` reads the partition's size from its LEF and derives the side regions from the
3:2 condition::

   Partition 1643.04 x 1095.36 um, side regions 120.00 um, die 3586.08 x 2390.72 um

``u_port0`` and ``u_port1`` are placed R0 in the north row and ``u_port2`` and ``u_port3``
MX in the south row, so the four inner edges face the 180 um middle strip. The channel
between the columns is 60 um, and the north and south margins are 10 um. Hard placement
blockages keep the channel legs and the margins free of cells.

With the larger partition the die was 3,848.16 x 2,565.44 um. The first attempts failed in
three ways, each fixed in the scripts:

- The placeholder removal in ``scan_stitch.tcl`` took any driver of a ``scan_out`` port
  whose input saw a ``scan_in`` port, and at the top that deleted the partitions
  (``Removing placeholder u_port2 on scan_out[10]``). It now removes only a standard cell
  between ``scan_in[i]`` and ``scan_out[i]`` of a chain that the level stitches itself.
- ``DPL-0036 Detailed placement failed`` on the input buffers of ``bus_in_data``. Global
  placement leaves them in the north channel leg, which has no rows, and the middle strip
  is a partition height away. ``DETAIL_PLACEMENT_ARGS = -max_displacement 1500`` lets
  legalization take them there.
- With the core equal to the die, the Metal1 rails reached the die edge and became 1,358
  supply pins on Metal1 (``FAIL pins/supply: supply pins on Metal1 TopMetal2``). The core
  now stops 4.80 um and 3.78 um short of the die edge.

Pins
----

The receive links are on the east edge and the uplinks on the west edge, each in four
groups around the middle strip with port 0 to the north. ``bus_in`` enters over the north
channel leg with ``clk_core`` and ``rst_core_n`` beside it, and the register port over the
west region. ``bus_out`` leaves over the south channel leg.

The test ports first sat at the west end of the south edge. From there the scan pins of
``u_port1`` and ``u_port3`` in the middle strip are about 3 mm away, and these paths were
the worst in the receive domains. The test ports now sit beside ``bus_out`` and reach the
middle strip through the channel. Both runs below used the larger partition.

.. list-table:: Worst setup slack at the slow corner, after the trial repair
   :header-rows: 1

   * - Clock
     - Test ports at the south-west corner
     - Test ports beside ``bus_out``
   * - ``clk_core``
     - -0.917 ns (``u_port1/scan_in[0]``)
     - -0.141 ns (``u_chain_compare/rise[19]``)
   * - ``clk_rx0`` to ``clk_rx3``
     - -0.681 ns (``scan_out[8]``)
     - +0.480 ns (``u_port3/scan_in[1]``)

Timing and congestion
---------------------

The figures from here on are those of the smaller partition. Setup is read as for the
partition, in functional mode, with the trial repair in the report's own session. As
placed, ``clk_core`` is at -2.707 ns on a chain compare path of 25 stages, of which nine
``sg13g2_buf_1`` fanout buffers take 4.1 ns of the 9.39 ns arrival. The trial repair resized
31 cells and inserted 5 buffers::

   SETUP repaired slow  clk_core    -0.001 ns  u_chain_compare/move[18]$_DFF_PN0_/D
   SETUP repaired slow  clk_rx1      0.494 ns  u_port1/scan_in[1]
   SETUP repaired slow  clk_core     0.805 ns  u_port1/rst_core_n
   tns max -0.00

A trial global route on Metal2 to TopMetal1 found no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          280772         53434           19.03%             0 /  0 /  0
   Metal3          330158         78823           23.87%             0 /  0 /  0
   Metal4          281277         35277           12.54%             0 /  0 /  0
   Metal5          321795         59436           18.47%             0 /  0 /  0
   TopMetal1        52039           665            1.28%             0 /  0 /  0

Flow gate
---------

``place_gate.tcl`` stops the top after detailed placement::

   [ERROR FLW-0922] 8 unconstrained endpoints

They are ``rst_core_n`` and ``rst_rx_n`` of the four partitions. The partition views turn
the recovery checks behind those pins into ``setup_rising`` arcs, while the top drives the
pins from its reset ports, which carry only ``set_max_delay -ignore_clock_latency``.
``report_checks`` times the path to ``u_port0/rst_core_n`` against that bound (2.44 ns of
slack), yet ``check_setup`` lists the pin. The constraints must change before the top
passes its gate. The database above was made with ``POST_DETAIL_PLACE_TCL=`` on the
command line, which skips the gate for that run only. The partition's views now carry those
arcs as recovery and removal arcs, and the top passes its gate (``place_top_gate.rst``).

``make floorplan-check-top`` passed: outline 3:2, channel 60 um, margins 10 um, strip 180
um, side regions 120 um, no cell in a plain channel, pins on their edges and in port order,
five chains on ``clk_core`` and ``clk_rx0`` to ``clk_rx3``, supply pins on TopMetal2 only.

In the picture (``deq_top_place.png``) most of the top's 8,612 cells sit in the middle of the
strip, around the channel. The register port is placed in the strip beside the partitions'
``cfg_*`` pins rather than in the west region, where the plan put it. Only its pin
registers stay at the north-west corner.

Open
----

- The top is timed through views of the placed partition, not the routed one. Flat timing
  was not run.
- No clock tree, no hold, and no power grid analysis yet. The TopMetal2 straps (5 um at
  75.6 um) are not yet checked against the 0.8% drop of the top.
- The register port is not held in the west region.
