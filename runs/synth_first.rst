First synthesis of both levels
==============================

``deq_port`` and ``deq_top`` were synthesized from the first RTL in which every unit was
implemented, with ``make synth`` (Yosys 0.69 with read_slang, ``flow/synth/synth.tcl``).
Hierarchy is kept, so every count below belongs to one unit instance. Cells are mapped
against the slow corner of the reduced cell list, with ABC aimed at 7,272 ps. The top
takes ``deq_port`` as a black box, so its figures hold only the top's own logic.

Both netlists passed the cell-list check and Yosys's own check::

   check_cells: 1 file(s), 38321 instances, 0 off the approved list
   check_cells: 1 file(s), 7398 instances, 0 off the approved list
   Found and reported 0 problems.

Cells per unit
--------------

Clock gates count as logic. Buffers and ties are counted apart, because the flow removes
or resizes most of them. The plan's figures are its estimates before any synthesis.

.. list-table:: deq_port at INTERP_ORDER 3
   :header-rows: 1

   * - Unit
     - Plan
     - Logic
     - Flops
     - Buffers and ties
     - Cells
     - Area (um2)
   * - ``rx_frontend``
     - 1,200
     - 731
     - 340
     - 33
     - 1,104
     - 23,430
   * - ``ebuf_write``
     - 500
     - 113
     - 76
     - 6
     - 195
     - 4,917
   * - ``ebuf_read``
     - 1,800
     - 843
     - 368
     - 50
     - 1,261
     - 25,518
   * - ``iq_unpack``
     - 800
     - 8,261
     - 1,338
     - 1,158
     - 10,757
     - 148,026
   * - ``farrow``
     - 8,500
     - 16,669
     - 1,162
     - 874
     - 18,705
     - 218,339
   * - ``pi_servo``
     - 2,600
     - 1,964
     - 161
     - 124
     - 2,249
     - 25,874
   * - ``hop_delay``
     - 1,500
     - 2,560
     - 411
     - 128
     - 3,099
     - 44,340
   * - ``port_regs``
     - 1,500
     - 729
     - 47
     - 49
     - 825
     - 9,004
   * - pin registers, reset synchronizers, SRAM ties
     -
     - 12
     - 62
     - 13
     - 87
     - 3,252
   * - Total
     - 18,600
     - 31,882
     - 3,965
     - 2,435
     - 38,282
     - 502,700

The four SRAMs add 385,067 um2 to the area above. All nine clock gates
(``sg13g2_slgcp_1``) are in the netlist, and every flop is ``sg13g2_dfrbpq_1``.

.. list-table:: deq_top, own logic
   :header-rows: 1

   * - Unit
     - Plan
     - Logic
     - Flops
     - Buffers and ties
     - Cells
     - Area (um2)
   * - ``hub_ref``
     - 900
     - 308
     - 48
     - 19
     - 375
     - 5,280
   * - ``chain_compare``
     - 2,500
     - 4,073
     - 568
     - 361
     - 5,002
     - 67,112
   * - ``reg_port``
     - 3,000
     - 947
     - 209
     - 77
     - 1,233
     - 19,577
   * - ``bus_pipe``
     - 700
     - 161
     - 290
     - 0
     - 451
     - 15,716
   * - ``rx_retime``
     - 400
     - 0
     - 144
     - 0
     - 144
     - 7,054
   * - ``ul_retime``
     - 400
     - 0
     - 136
     - 0
     - 136
     - 6,662
   * - reset synchronizers and ties
     -
     - 20
     - 10
     - 10
     - 40
     - 762
   * - Total
     - 8,400
     - 5,509
     - 1,405
     - 467
     - 7,381
     - 122,164

The partition is 2.2 times the requirement's 17,000 cells. Without buffers and ties it has
35,847 cells, 1.05 times the ceiling of 34,000, which the size check allows up to 1.5 times.
Two units carry the excess. Each of the six
Booth multipliers in the Farrow is 1,800 to 2,000 cells, against about 900 in the plan,
and the interpolator's own pipeline and tap registers add 6,900. The unpacker's sample
store and its selection logic take 10,800 cells where the plan had 800. The top is under
its plan, mostly because the register port is smaller than estimated, while the chain
compare is twice its estimate.

Interpolator order
------------------

The order is the plan's sizing parameter. The partition was synthesized once more at each
other order, with only ``INTERP_ORDER`` changed in a scratch copy of the package.

.. list-table::
   :header-rows: 1

   * - INTERP_ORDER
     - ``farrow``
     - ``iq_unpack``
     - Partition cells
   * - 2
     - 9,961
     - 9,551
     - 28,324
   * - 3
     - 18,705
     - 10,757
     - 38,282
   * - 4
     - 27,838
     - 12,562
     - 49,084

Quadratic comes nearest the 17,000 cells of the requirement. Quartic has 46,011 cells
without buffers and ties, within 10% of the size check's bar of 51,000. No order reaches the planned size while the unpacker stays
near 10,000 cells.

Timing estimate
---------------

``make timing-port`` times the partition netlist at the slow corner with the functional
constraints, without wires and before any buffering. These figures are estimates::

   u_ebuf_read/capture[0]$_DFF_P_/D (sg13g2_dfrbpq_1)    6.85    5.52    1.33 (MET)
   u_rx_frontend/byte_stream[32]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    7.69    4.88    2.80 (MET)
   g_bank[0].u_sram/u_macro/A_DIN[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.92    0.30   -0.62 (VIOLATED)

- The worst core register path is the SRAM read into the capture registers, at +1.33 ns.
  The macro's clock to ``B_DOUT`` is most of it. The worst receive path has +2.80 ns.
- Hold misses of 0.62 ns at ``A_DIN`` and 0.34 ns at ``B_ADDR`` come from the macro's own
  hold times and are left to hold repair.
- Reset recovery reads -10.8 ns, because the synchronized resets drive about 2,000 flops
  unbuffered. The placed design buffers these nets.
- ``scan_in`` to ``scan_out`` misses by 1.8 ns in the core and 2.0 ns in the receive domain.
  This is the feedthrough that stands in for the chains until they are stitched, and its
  two port budgets add up to more than a period.

What was checked and what was not
---------------------------------

- ``signoff run --early`` passed on both synthesized netlists (lock, sdc, constrained,
  exceptions). At the top the partitions have no Liberty yet, so paths into them were not
  judged.
- ``signoff run --only crossings,structure,size`` passed on a database linked from the
  partition netlist (``-D odb=``). The crossings were those of the synthesized netlist,
  before scan.
- The bench did not pass on the RTL at the time of this run, so no gate simulation or
  equivalence check was run on these netlists.
- The top was not timed, because the partition has no timing view yet.
