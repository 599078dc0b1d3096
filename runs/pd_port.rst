Partition layout: clock tree to GDS
===================================

``deq_port`` went from its placed database through the clock tree, routing, fill and GDS
four times on the netlist of the trial RTL, each pass restarting from the stage that its fixes
changed, and then once more from synthesis on the RTL with the review changes (the final run).
Every pass ran through ``make layout-port`` and ``make views-port`` on six threads.

Passes on the trial netlist
---------------------------

Pass 1 (die 1,643.04 x 1,095.36 um) routed with no global-route overflow, no router violation
and no antenna violation. Its whole sign-off run ended::

   SIGNOFF FAIL deq_port (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim,
   rtl, structure, power, ir, slack, clocks, electrical, record

The bench, coverage, mutants, gatesim, rtl, power and ir items failed because the netlist
was older than the RTL under review. The layout's own misses had these causes:

- Setup -0.173 ns at the slow corner against +0.12 ns in the flow's report. Sign-off scales wire
  capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the flow used nominal RC.
  ``flow/deq_port/wire_rc.tcl`` now applies the same scales in the flow.
- Capacitance over the limit on 19 pins, mostly ``sg13g2_buf_1`` hold buffers driving the SRAM
  write data and address nets (up to 388 fF against 300 fF). The smallest buffer is kept out of
  repair after the clock tree, and load repair runs again after hold repair.
- Clock-pin slew of 186 ps at the typical corner (limit 150 ps) on a register that the tree hung
  straight on a branch crossing strip B, 200 um from its driver. ``cts_repair.tcl`` moves such a
  register to the nearest leaf buffer of the same branch (seven pins moved in pass 3).
- Structure: ``scan_in[0]`` and ``scan_in[1]`` shorted in the written netlist, because the stitch
  hook left a net named after the other scan port. Each scan port net now takes its port's name.

Pass 2 started from the floorplan with ``CELL_GROWTH`` 1.13 (the measured growth from the scan
netlist to the routed cell area), which shrank the die to 1,612.80 x 1,075.20 um. Its whole run
left setup -0.050 ns (2 endpoints), hold -0.003 ns (1 scan path), 2 hold buffers over their load
and clock-pin slew of 196 ps (2 pins). Pass 3 added the clock-pin move and reached, at sign-off
(structure, placement, slack, electrical, clocks, routing and antenna only):

======================  ==========  ==========
Item                    Pass 1      Pass 3
======================  ==========  ==========
Setup, slow, clk_core   -0.173 ns   +0.100 ns
Hold, fast, clk_core    -0.005 ns   +0.069 ns
Hold, fast, clk_rx                  +0.046 ns
Capacitance misses      19 pins     1 pin
Clock-pin slew, typ     186 ps      61.5 ps
Utilization             50.9%       53.42%
Hold-buffer area                    0.74% of cell area
======================  ==========  ==========

The one capacitance miss left is bank 0's ``B_DOUT[13]`` at 64.98 fF against 64 fF: the
placer put bank 0's capture registers 200 to 450 um east of their pins, where the plan has them
beside the pins. A load margin of 30% (pass 4) did not cure it, and the margin went back to 20%.

Final run on the RTL with the review changes
--------------------------------------------

The final run started from synthesis of commit ``cf2568f`` in a clean clone, with the partition
flow of that commit plus the fresh global route ahead of load repair (commit ``8757e46``).
The clock-pin move of pass 3 reached the same commit only after this run's clock tree, so the
final database lacks it. Global routing first stopped in the hook that repairs loads::

   [WARNING EST-0026] Missing route to pin u_iq_unpack/_11838_/A_N in net u_iq_unpack/sample\[17\]\[2\].
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_iq_unpack/fanout3379/X' and
   net 'u_iq_unpack/net3376' at grid (846000, 421200): found route to 7 pins, expected 8

After the flow's incremental rounds and antenna repair some nets lacked a route to a pin that
legalization had moved. A full global route at the start of ``grt_repair.tcl`` (30 s) gives every
net a complete route again, and the stage then passed.

======================  ======================
Stage                   Time (6 threads)
======================  ======================
Synthesis               33 s
Floorplan and grid      22 s
Placement               about 8 min
Clock tree and repair   4.2 min
Global route, repairs   26.3 min
Detailed route          39.7 min
Final report, GDS       3.5 min
Views, three corners    1.5 min
======================  ======================

========================================  ======================================
Figure (flow's final report)              Value
========================================  ======================================
Synthesized cells                         28,797 (28,324 on the trial RTL)
Die                                       1,622.88 x 1,081.92 um
Standard cells, without fill              34,814, 507,992 um2
Macros                                    4, 385,067 um2
Utilization, macros counted               53.00%
Setup, worst, flow's estimate             +0.226 ns
Hold, worst, flow's estimate              -0.017 ns
Global-route overflow                     0
Router violations after antenna rounds    0
========================================  ======================================

The setup repair at global route began at -0.396 ns over 718 endpoints, all in the unpacker's
sample store, against -0.06 ns on the trial netlist. The sign-off figures of this database are
in ``runs/signoff_final.rst``.
