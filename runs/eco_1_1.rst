Release 1.1 ECO
===============

Release 1.1 changes the partition's marker crossing and the hub's rate loop (Vacaville-DEQ plan,
sections Crossings and Relearning). Both are made as a functional ECO on the release 1.0
databases: the partition's hold-ECO variant ``eco`` and the top's ``eco3``, which ``make
signoff`` rebuilds from commit ``c762062``'s RTL (taken from the repository's history) with the
flow of today. The patched databases are variant ``eco11`` of each level.

Method
------

``flow/eco/netlist_patch.py`` compares the release 1.0 synthesis with the new one.

* Both netlists are flattened. Only register outputs, the pins of black boxes (SRAMs, clock gates,
  partitions) and ports keep their names, and Yosys ``equiv_make`` and ``equiv_simple -seq 1``
  then prove each register's next state equal, with asynchronous resets folded into it
  (``async2sync``). A register left unproven has a changed next state. Black-box outputs are cut
  points, which the proof cannot decide and takes as equal in every other proof.
* For each changed register the pins whose fan-in structure differs are patched. Each gate of the
  new cone is reused where the start netlist has the same structure over the same registers and
  ports and its cell is still in the database; synthesis buffers are looked through. The rest are
  copied as new cells (``eco11_cell*``), and a new register keeps its synthesized name.

``flow/eco/apply_patch.tcl`` makes the edits on the routed database in one OpenROAD session:

* fillers out and ``global_route -start_incremental``;
* the new cells and connections, and removal of the cells that the patch leaves without a load,
  back through the old cone;
* a start location for each new cell at the mean of its pins;
* a new register as the scan flop of the flow's scan replacement, on the clock leaf of the nearest
  register of its module with the same clock and room for a sink, and spliced into that
  register's scan chain just ahead of it;
* ``repair_design`` with every start cell and start net held by ``dont_touch``, so that only the
  patch's own nets get buffers, and a split by place, behind buffers, of any new net still over a
  fanout of 8;
* ``detailed_placement`` with every other cell locked;
* wires destroyed on the touched nets only, ``global_route -end_incremental``, ``detailed_route``,
  ``check_antennas`` (and ``repair_antennas`` with another detailed route if needed), fill.

The flow's ``do-6_report`` and ``do-gds`` then write the final database, netlist, parasitics and
GDS. In the top, a round of the top's own ECO (``flow/deq_top/eco.tcl``, variant ``eco11`` after
the patch's variant ``patch11``) then mends what a sign-off slack run finds over the load or slew
limit, and the hand-off views are written from the final databases.

Figures
-------

From the patch reports (``build/deq_*/reports/ihp-sg13g2/deq_*/eco11/eco_patch.rpt``) and the
sign-off ``frozen`` check of each level. The router's figure counts the nets outside the touched
set whose wiring differs from the start database.

=====================================  ============================  ============================
Figure                                 ``deq_port``                  ``deq_top``
=====================================  ============================  ============================
registers with a changed next state    4 (the marker crossing's      31 (the frequency word,
                                       two synchronizer stages,      ``hub_freq`` and ``integral``)
                                       edge detect, capture enable)  and 1 new (``repeat_align``)
pins patched                           4 (``RESET_B``)               31 (``D``), and the new
                                                                     register's
cells added by the patch               0                             336: 316 of the new cone,
                                                                     the new register, 16
                                                                     buffers from ``repair_design``
                                                                     and 3 from the fanout split
cells removed                          0                             254 (the old cone)
cells resized, cells moved             0, 0                          0, 0
largest legalization move              none                          87.0 um
nets rerouted (touched)                5                             500
other nets the router changed          33                            167
router violations after the patch      0 (4 iterations)              0 (5 iterations)
antenna violations after the patch     0                             0
closing round of the top's ECO         none                          1 repeater (``rst_rx0_n``)
sign-off ``frozen`` figures            cells_added 0, removed 0,     cells_added 337, removed
                                       resized 0, moved 0,           254, resized 0, moved 0,
                                       nets_rerouted 34              nets_rerouted 882
=====================================  ============================  ============================

The partition's patch needs no new cell: the four reset pins join the gate that already forms
the ready flag's reset from the core reset and ``rst_rxc_n``. The proof also leaves the SRAM
outputs and the clock-gate outputs unproven, since they are black boxes, and their input pins
are unchanged. In the top, synthesis of the changed ``hub_ref`` restructured the whole adder and
saturation cone of the frequency word, so none of its gates matched the start netlist, and the
patch is the whole cone. The router rewired some neighbours of the touched nets, among them two
clock nets of the partition (``capture_clk`` and a record gate's clock) and ports of the top's
register bus; the ``frozen`` check's clock tree (cells, places and sinks) is unchanged on both
levels, and sign-off timing passes.

The new register is on the leaf ``clknet_leaf_153_clk_core_regs``, the clock leaf of
``u_hub_ref/hub_strobe``, and in that register's scan chain just ahead of it, so the top's flat
chains hold 14,831 scan flops against 14,830.

First attempts
--------------

The first form of the stage copied the cones with the fanout of synthesis and the new register as
a plain flop. On the release 1.0 databases its top passed ``frozen``, ``equiv``, ``rtl``,
``slack``, ``routing`` and ``antenna``, but sign-off's ``electrical`` check found seven of the
patch's outputs over the fanout limit of 8 (up to 23 loads) and the input buffer of ``rst_rx0_n``
at 300.8 fF against 300 fF (296.9 fF in release 1.0; the net itself was not rerouted, so the rise
is coupling to the new wires beside it), and the project's scan-shift check found the new register
on no chain. ``repair_design`` alone left one new net of 22 loads over the limit, for a
reason not analysed, which the fanout split then mended. The release run begun
on that first form was stopped before the top was patched.

Release run
-----------

The release run ``release_1_1`` (runs/release_1_1.rst) made the same patch from its own rebuild of
the release 1.0 databases: the same figures in its patch reports, and DEF of the patched
partition, the top's ``patch11`` and the final top with the same checksums as the scratch ECO
on the databases of ``release_1_0b``. Its sign-off runs pass ``frozen`` (partition: placement,
pins, pin order, outline and clock tree with no change; top: the same with the 254 removed cells
and the new register allowed by the listed exceptions) and ``equiv`` against the release 1.1
RTL's synthesis. The patch runs took 11 minutes for the partition (with its views) and 14 for the
top (patch, closing round and views).

The hold round of release 1.0 was not run again: after the patch, hold slack is +0.006 ns in the
partition and +0.042 ns in the top at the fast corner, and flat timing across the levels holds
+0.038 ns, so no endpoint needed it.
