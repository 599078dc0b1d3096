Placement of the partition
==========================

The synthesized ``deq_port`` went through the floorplan, the power grid and placement
with ``make place-port``, and the result was read with ``make report-port-placed``, ``make
floorplan-check`` and ``make picture-port``. Every stage left its database under
``build/deq_port/results/ihp-sg13g2/deq_port/base``. The partition was placed twice: on the
first netlist in which every unit was implemented (``INTERP_ORDER`` 3, 38,221 cells) and on
the netlist that followed at ``INTERP_ORDER`` 2 (28,324 cells). A run takes six to seven and
a half minutes on four threads, most of it in global placement, repair and legalization.

Floorplan
---------

``die.tcl`` sizes the core from the netlist as read, with every flop at the size of its scan
twin and every tied pin given its own tie cell. For the second netlist::

   Cells 426995 um2 with scan flops, ties 19900 um2, macros 385067 um2, core 1730871 um2 at 0.53
   Die 1643.04 x 1095.36 um, core 1612.32 x 1075.20 um
   Strip B gap 206.29 um, band 2 112.51 um, band 1 684.18 um

The rows round the 10.08 um north and south margins up to 11.34 um, which leaves the core at
1,612.32 x 1,073.52 um (ratio 1.502). The macros stay flush with the west and east core
edges, so the die being wider than the plan's 1,517 um widens the strip B gap from about
50 um to 206 um. The soft blockage covers the whole gap.

Check of the power grid on the placed database::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Every macro, in both orientations, has 120 Metal4 to Metal5 vias on VDD within 50 um of its
lower edge and 120 within 50 um of its upper edge, so the Metal5 stripes reach both
``VDD!`` and ``VDDARRAY!``.

Before the netlist existed, the scripts were tried on a throwaway netlist of the four
macros and 6,500 flops. It showed two faults that the scripts now handle:

- With a core only 25 um wider than the macro row, pdngen stopped with ``PDN-0179 Unable to
  repair all channels``. ``die.tcl`` now stops the floorplan when the strip B gap would be
  under 40 um (``MIN_STRIP_GAP``).
- ORFS buffers every port before global placement, which hid the placeholder path from
  ``scan_in`` to ``scan_out``. The chains are therefore stitched after the placement that
  ignores the pins, and the pins are placed by ``PRE_IO_PLACEMENT_TCL`` afterwards.

Scan
----

``scan_replace`` swaps every flop before the grid is built. ``execute_dft_plan`` makes one
chain per clock and numbers them in its own order, so the hook reconnects the port pairs::

   Chain 0: clk_core, 2850 flops, ends on u_farrow/g_rail\[0\].coefficient_q\[1\]\[10\]$_DFF_P_
   Chain 1: clk_rx, 418 flops, ends on u_rx_frontend/hop_records\[87\]$_DFF_PN0_

On an earlier netlist the core chain ended on ``u_hop_delay/hop_record[126]``, whose data
comes from the receive domain. The hook moved the last ordinary flop behind it, and the
floorplan check fails a chain that ends on such a flop.

Timing and congestion
---------------------

Setup is read in functional mode (``func_case.sdc`` ahead of ``deq_port_func.sdc``) with
wires estimated from placement, ideal clocks, the specification's uncertainty and 5%
derates. The flow repairs setup only after the clock tree, so ``report_place.tcl`` also
runs ``repair_timing -setup`` in its own session and writes nothing back.

.. list-table:: Placed partition, slow corner
   :header-rows: 1

   * - Figure
     - ``INTERP_ORDER`` 3
     - ``INTERP_ORDER`` 2
     - Goal
   * - Die (um)
     - 1,774.08 x 1,182.72
     - 1,643.04 x 1,095.36
     -
   * - Cells after repair_design
     - 42,959
     - 32,411
     -
   * - Utilization, cells and macros over the core
     - 47.72%
     - 48.31%
     - at most 53%
   * - ``clk_core`` setup, as placed
     - -7.530 ns
     - -5.558 ns
     -
   * - ``clk_core`` setup, after the trial repair
     - -0.194 ns
     - +0.010 ns
     - -0.36 ns
   * - ``clk_rx`` setup, as placed and repaired
     - +1.853 ns
     - +1.954 ns
     - -0.41 ns
   * - Trial global route, total usage and overflow
     - 19.78%, 0
     - 18.78%, 0
     -

On the second netlist the worst placed path runs from ``u_iq_unpack/primed`` through the
unpacker's sample select to ``u_iq_unpack/sample[1][19]``. It has 30 stages, and 13 of them
are ``sg13g2_buf_1`` fanout buffers that ``repair_design`` added for the fanout limit of 8
(it inserted 3,187 buffers in 684 nets). They take 6.9 ns of the 12.24 ns arrival. The
trial repair resized 501 cells, removed 41 buffers and inserted 124, for 0.3% of area, and
left no endpoint failing::

   SETUP repaired slow  clk_core     0.010 ns  u_iq_unpack/sample[4][29]$_DFFE_PP_/D
   SETUP repaired slow  clk_rx       1.954 ns  scan_out[1]
   tns max 0.00

On the first netlist the repaired worst path ran from ``u_ebuf_read/ready`` to the slip
counter ``slip_repeat[14]`` (-0.194 ns), where 1.3 ns was still the buffered fanout of
``ready``.

The trial global route on Metal2 to Metal5 of the second netlist::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          254625         74374           29.21%             0 /  0 /  0
   Metal3          300045        107798           35.93%             0 /  0 /  0
   Metal4          256311          8253            3.22%             0 /  0 /  0
   Metal5          301037         18372            6.10%             0 /  0 /  0

The picture (``deq_port_place.png``, made by ``make picture-port`` with
``flow/deq_port/picture.py``) shows the logic in band 1, the capture registers and tie cells
along both macro rows in band 2, and the empty strip B gap.

Checks
------

``make place-port`` ends with ``place_gate.tcl`` after detailed placement: both supplies
connected, every object named in the SDC found, no unconstrained endpoint. It passed.
``make floorplan-check`` passed on ``3_place.odb``: utilization 48.31% against at most 53%,
and 53.29% if the cells other than ties grow by the planned 1.2. On global placement alone
the check had found 1,016 tie cells inside the macro halos, which detailed placement then
moves out, so the check reads the legalized database. Its failing run on a spoiled copy is
in ``place_check.rst``.

Open
----

- Only the flow's own repair after the clock tree counts for setup. Hold was not read.
- The utilization of the final database is not known yet. The placed design meets 53% only
  if the tree and repair add the planned 20% of cell area.
- The flow SDC leaves ``scan_en`` and ``test_mode`` free and times them into the receive
  domain as core-clock inputs (-9.8 ns), which the flow's repair would chase.
- No ``signoff run --early`` was run on these databases here.
