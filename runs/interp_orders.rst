Interpolator orders 3 and 4
===========================

``INTERP_ORDER`` is 2 in the committed package, and orders 3 and 4 had not been simulated since
the review changes (``runs/review_cases.rst``). Both were run here with the main bench, the case,
access and coverage benches, the Farrow unit test, the model tests and a synthesis of the
partition. Order 2 was run the same way beside them as the reference. The committed order was
not changed.

The first runs were on commit ``3747abe``, whose RTL is that of ``cf2568f``. Two bench runs
failed at order 3 and one at order 4. Both faults lie in the testbench. The scoreboard searched
too narrow a range of base samples, and the rx reset case expected a servo offset that the
specification does not promise. Both were fixed in the bench. The first fix let one mutant
survive at order 2, so ``reach`` gained a check of the settled output time. Meanwhile the bench
work on main made the same scoreboard fix (commit ``050ff15``) and extended the case bench, and
``hub_ref`` changed (commit ``6a2195f``). The branch was brought up to commit ``92c75e0`` and
every bench was built and run again there. Every run passed at all three orders. The later
commits of main up to ``e7487d8``, on which the branch now stands, change no RTL or bench file.

How the orders were run
-----------------------

The order is set in two places: ``rtl/deq_pkg.sv``, and ``tb/deq_tb_pkg.sv``, whose own
``INTERP_ORDER`` selects the bench's reference Farrow and its latency constants (``L_MIN``,
``L_PIPE_OUT``, ``FARROW_LATENCY``). Each was copied to a scratch folder with only the order
changed, and the file lists took the copies in place of the committed files::

   sed -E "s/(parameter int INTERP_ORDER = )2;/\13;/" rtl/deq_pkg.sv > build/order3/deq_pkg.sv
   sed -E "s/(localparam int  INTERP_ORDER = )2;/\13;/" tb/deq_tb_pkg.sv > build/order3/deq_tb_pkg.sv

The Farrow unit test is ``make farrow-test`` with the scratch package. The vectors in
``tests/cases/farrow_vectors.hex`` hold all three orders, and the bench takes those of its
order. They were generated again with ``python3 -m model.gen_farrow_vectors`` and are the same
file::

   verilator --binary --timing -j 2 -Wno-fatal --top-module farrow_tb -Mdir build/order3/farrow/obj \
     build/order3/deq_pkg.sv rtl/booth_mul.sv rtl/farrow.sv tests/farrow_tb.sv
   build/order3/farrow/obj/Vfarrow_tb +vectors=tests/cases/farrow_vectors.hex

The benches were built as the sign-off command builds the bench, from the files of
``designs/deq_top.json`` (main bench) and of each ``[[extra_bench]]`` in ``signoff/deq_top.toml``,
with the kit's SRAM and cell models as in ``make sim``. The runs are those of the main bench
(11), the case bench (7, of which ``settled`` is new on ``92c75e0``), the access bench (3, also
new there) and the coverage bench (5), with the plusargs and seed that the sign-off command
gives them::

   verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --x-initial unique --x-assign unique --top-module deq_top_tb -Mdir build/order3/top/obj \
     $SRAM_DIR/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
     $SRAM_DIR/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v build/kit/verilog/sg13g2_stdcell.v \
     build/order3/deq_pkg.sv rtl/booth_mul.sv ... rtl/deq_top.sv \
     tb/deq_bench_env.sv tb/deq_framer.sv tb/deq_link_source.sv build/order3/deq_tb_pkg.sv \
     tb/deq_top_tb.sv tb/deq_uplink_scoreboard.sv
   build/order3/top/obj/Vdeq_top_tb +verilator+seed+1 +test=steps +period_ns=7.272

The model tests ran with ``model.pkg`` reading the scratch package, and the partition was
synthesized by the commands of ``make synth-port`` with the scratch package in
``SYNTH_FILES``. A bench build took 4 to 20 minutes on one thread, and a synthesis under a
minute.

Results
-------

=============================================  ===============  ===============  ===============
Check                                          Order 2          Order 3          Order 4
=============================================  ===============  ===============  ===============
Farrow unit test, 1,500 vectors                pass, 6 cycles   pass, 9 cycles   pass, 11 cycles
Model tests (``make model-test``)              120 passed       120 passed       120 passed
Main bench, ``3747abe``                        11 of 11         10 of 11         10 of 11
Case bench, ``3747abe``                        6 of 6           5 of 6           6 of 6
Main bench, ``92c75e0`` with the changes       11 of 11         11 of 11         11 of 11
Case bench, ``92c75e0`` with the changes       7 of 7           7 of 7           7 of 7
Access bench, ``92c75e0`` with the changes     3 of 3           3 of 3           3 of 3
Coverage bench, ``92c75e0`` with the changes   5 of 5           5 of 5           5 of 5
``FIGURE ul_samples_per_10k``                  8,936            8,936            8,936
=============================================  ===============  ===============  ===============

The latency in the Farrow row is the one that the unit test measured, and it equals
``FARROW_LATENCY`` at each order. The Farrow unit test and the model tests gave the same results
on both commits. A run on commit ``875d4b3``, between the two, also passed everything with the
changes. By run, for orders 2, 3 and 4:

==============  ====================  ====================
Run             ``3747abe``           ``92c75e0``
==============  ====================  ====================
``workload``    pass, pass, pass      pass, pass, pass
``regs``        pass, pass, pass      pass, pass, pass
``bus``         pass, pass, pass      pass, pass, pass
``reset_core``  pass, pass, pass      pass, pass, pass
``reset_rx``    pass, pass, pass      pass, pass, pass
``steps``       pass, fail, fail      pass, pass, pass
``relock``      pass, pass, pass      pass, pass, pass
``guard0``      pass, pass, pass      pass, pass, pass
``slip``        pass, pass, pass      pass, pass, pass
``reach``       pass, pass, pass      pass, pass, pass
``markers``     pass, pass, pass      pass, pass, pass
``offset``      pass, pass, pass      pass, pass, pass
``rate``        pass, pass, pass      pass, pass, pass
``jump``        pass, pass, pass      pass, pass, pass
``rejoin``      pass, pass, pass      pass, pass, pass
``rx_phase``    pass, fail, pass      pass, pass, pass
``limits``      pass, pass, pass      pass, pass, pass
``settled``                           pass, pass, pass
``release``                           pass, pass, pass
``hub``                               pass, pass, pass
``rx``                                pass, pass, pass
==============  ====================  ====================

The coverage bench's five runs are left out of the table. On ``3747abe`` they ran at orders 3
and 4 with fixes 1 and 2 and passed.

Fix 1: a sample just past a whole source sample
-----------------------------------------------

``steps`` failed at orders 3 and 4 on one output of carrier 0, the same on ports 0 to 3::

   BENCH FAIL uplink arithmetic at 457883.636 ns: port 0 hub word 64040 carrier 0: I 12927 Q 5373 is no interpolator result near source position 1537.9998
   NOTE 4 failures of uplink arithmetic

The output is a correct one. The model's ``farrow.interpolate`` gives exactly I 12927 and
Q 5373 on the taps whose x0 is source sample 1539, at phases 4087 to 4094 (order 3) and 4088 to
4095 (order 4), which is source position 1538.0022 to 1538.0002. The scoreboard places each
output by its angle, here 0.001 to 0.002 sample early, and tries base samples from the floor
of that position up by one, 1537 and 1538. An output just past a whole sample at a phase near
4095 takes its base two above the floor, which was never tried. The servo's phase passes its
wrap in ``steps``, where such outputs occur. Order 2 can meet the same case and did not in these
runs.

The scoreboard now tries the base two above the floor as well. The phase search is unchanged.
It tries the port's last phase first, then phases within 64 of the one that the position gives.
The bench work on main found the same fault in ``rx_phase`` and ``rejoin`` at order 2 and made
the same change (commit ``050ff15``), so the branch carries main's scoreboard.

Fix 2: the offset after an rx reset
-----------------------------------

``rx_phase`` failed at order 3 on ports 0, 1 and 2, in both rounds of rx resets::

   BENCH FAIL rx reset at 654923.637 ns: port 0 OFFSET reads 0fe602d8 after its rx reset, 0fe702d8 before
   BENCH FAIL rx reset at 655127.274 ns: port 1 OFFSET reads 0fc802d8 after its rx reset, 0fc902d8 before
   BENCH FAIL rx reset at 655330.910 ns: port 2 OFFSET reads 0fab02d8 after its rx reset, 0faa02d8 before
   NOTE 6 failures of rx reset

After each rx reset the ports settled with N one away from its value before (-26 for -25) at
the same phase (728), with the output time 0.002 word from the target, no slip and ERROR_NOW
settled. A build with print statements in ``ebuf_read``, ``iq_unpack`` and ``pi_servo`` showed
the cause. The read address re-centred to the same place each time, but the unpacker's first
output came one carrier 0 strobe later after an rx reset than after the first start (times
left out)::

   ... u_port0.u_ebuf_read ready rise: wptr_core 7 read_pointer 512 fill 518 hub_word 111
   ... u_port0.u_iq_unpack primed: hub_word 140 stored 26 tag0 1f0 x0_tag 0f0     (first start)
   ... u_port0.u_iq_unpack primed: hub_word 144 stored 29 tag0 1f0 x0_tag 0f0     (after an rx reset)

Output starts on a carrier 0 strobe once the store holds ``4 * (INTERP_ORDER + 1)`` +
``UNPACK_LEAD`` - 4 samples, 25 at order 3. The ready flag rose in hub word 111 every time, but
the hub grid moves against the links while its rate loop settles (0.138 to 0.389 word from the
framers' grid in this run). The strobe of hub word 140 followed the flag by 33 core cycles at
the first start and by 32 after the rx resets (seen in the order 2 build, whose hub and links
run alike), and after 32 cycles the store held fewer than 25 samples. The restart is thus one
sample set later, and the servo, which restarts from 0, settles one sample lower. At order 2
the threshold is 21, and the store held 25 at every start.

The specification restarts the servo from 0 when the port becomes ready and promises the output
time, not the value of N. The bench now accepts N within one of its value before the reset, with
the phase within 256 as before. On ``92c75e0`` the run sets its target 16 units below a whole
sample, and without this change it still fails at order 3 with the same three ports (N -26 for
-25, -56 for -55, -85 for -86).

Mutants at order 2 and a check of the settled output time
----------------------------------------------------------

The sign-off command's bench and mutant checks were run at order 2 on ``3747abe`` with fixes 1
and 2::

   signoff run signoff/deq_top.toml -j 2 --only lock,design,bench,mutants --out build/signoff/interp_bench

The bench passed (18 of 18 items, 8,936 samples in 10,000 cycles), but the mutants fell under
their bar::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   note: survivor 29 (all): rtl/iq_unpack.sv:290: bit 4 of the value after 'if (consume) begin' inverted, in the logic of u_port3.u_iq_unpack.meas_phase

The same check at commit ``e4105c0``, whose RTL and benches are those of ``3747abe``, had caught
mutant 29 in ``reach`` through the fault of fix 1 alone::

   BENCH FAIL uplink arithmetic at 552785.455 ns: port 3 hub word 74797 carrier 1: I 13733 Q 2714 is no interpolator result near source position 1921.9998

Port 3 runs at phase 0 in that run, and the mutant moves its outputs by 16/4096 sample to just
past whole samples, where the fault of fix 1 lay. What the mutant really does is hold port 3's
output time 1/256 sample (0.0156 word) off its target, which every tolerance of the bench
allowed. The specification holds a settled port to 1/4096 sample of its target. ``reach`` now
measures each port's mean output time over 3,000 cycles on a still target and fails it beyond
0.004 word (``STILL_TOL_WORDS``), which leaves room for the bench's reading of the tone's angle.
The four ports read -0.0006 to +0.0002 word at orders 2, 3 and 4.

The same checks run again with the new check (``--out build/signoff/interp_bench2``) gave 26 of
30 and 19 of 20, as before the fixes. Mutant 29 is now caught by the new check, with 0.0025 word
to spare::

   PASS  bench        18 of 18 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 2004 s
   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   BENCH FAIL settled output time at 767476.364 ns: port 3: mean output time -0.0065 words from its target

The survivors were ``sync_pin`` without reset, two Booth terms, a frame-tag write set, and
``!step_down`` in control. On ``875d4b3`` the same checks (``--out build/signoff/interp_bench3``)
caught 27 of 30 and 19 of 20, the access bench's ``release`` run catching ``sync_pin``. On
``92c75e0``, with main's bench work, they gave the figures that main records::

   PASS  bench        18 of 18 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 1970 s
   all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Mutant 29 is caught there by ``reach`` with the same line as above, and the survivors are 27
and 28 of the 30 and 103 in control, as in ``runs/bench_work.rst``.

Bad inputs
----------

Each changed check was run once on ``3747abe`` on a design that breaks it, at order 3 unless
named, with a scratch copy of one RTL file:

- ``farrow.sv`` with the least bit of ``ul_i`` inverted on every output whose phase is 4,080 or
  more: ``steps`` fails from hub word 64036 on, the outputs around the phase's wrap, and stops
  after 50 failures of uplink arithmetic.
- ``iq_unpack.sv`` with bit 4 of ``meas_phase`` inverted in every port (order 2): ``reach`` fails
  with mean output times of -0.0157 word on ports 0 to 2 and -0.0065 word on port 3.
- ``pi_servo.sv`` with the applied offset set to 4 instead of 0 at every restart after the first:
  ``rx_phase`` fails with 8 failures of rx reset (N -22 for -25, -52 for -55, -81 for -86 and
  -111 for -115).

Synthesis by order
------------------

The partition was synthesized at each order by the commands of ``make synth-port``, on
``3747abe``. The partition's RTL is the same on ``92c75e0``, which changes ``hub_ref`` at the top
alone. Every netlist passed the cell-list check (0 off the approved list) and Yosys's check
(0 problems) and has no latch. Cells include buffers and ties. Areas are of the standard cells,
at the slow corner, and the four SRAMs add 385,067 um2.

=====================  ========  =========  ========  =========  ========  =========
Unit                   Order 2   um2        Order 3   um2        Order 4   um2
=====================  ========  =========  ========  =========  ========  =========
``farrow``              9,961    116,948    18,705    218,339    27,831    326,838
``iq_unpack``           9,908    133,352    10,862    148,181    12,624    166,981
``hop_delay``           3,065     44,153     3,065     44,153     3,090     44,389
``pi_servo``            2,395     27,166     2,339     26,689     2,401     26,910
``ebuf_read``           1,294     26,469     1,301     26,695     1,285     26,603
``rx_frontend``         1,086     23,324     1,104     23,430     1,064     22,981
``port_regs``             804      8,737       804      8,737       804      8,737
``ebuf_write``            195      4,917       195      4,917       195      4,917
other                      89      3,270        89      3,270        89      3,271
Partition              28,797    388,336    38,464    504,411    49,383    631,627
=====================  ========  =========  ========  =========  ========  =========

The row "other" holds the reset synchronizers, the SRAM ties and the pin registers. Without
buffers and ties the partition has 26,903, 35,994 and 46,333 cells. Against order 2, order 3
adds 9,667 cells (+34%) and 116,075 um2, and order 4 adds 20,586 cells (+71%) and 243,291 um2.
The Farrow carries 90% and 87% of the growth and the unpacker's sample store the rest. The other
units differ by less than 60 cells, although outside these two only ``pi_servo``
(``L_PIPE_OUT``) and, at the top, ``chain_compare`` (``L_MIN``) read a constant that follows the
order.

The first synthesis (``runs/synth_first.rst``, RTL before the review changes) gave 9,961,
18,705 and 27,838 Farrow cells and 28,324, 38,282 and 49,084 partition cells. The Farrow counts
are the same within 7 cells, and the partition has grown by 180 to 470 cells with the review
changes.

Timed by OpenSTA with the functional constraints, as ``make timing-port`` does, without wires
and before any buffering (estimates), the worst Farrow register path has +3.17, +2.82 and
+2.37 ns at the slow corner for orders 2, 3 and 4. The worst core register path stays the SRAM
read into the capture registers at +1.33 ns at every order.

Order 2 netlist before and after the bench changes
--------------------------------------------------

The changes are in the testbench alone. The partition at order 2 was synthesized with
``make synth-port`` before them, again after the two fixes, again after the new check, and
again on the branch at ``875d4b3`` and at ``d1cde6f``. The netlists are identical (``cmp`` of the
``deq_port.v`` files, 28,797 cells each).

Mutants at orders 3 and 4
-------------------------

On commit ``c762062`` (the main bench with ``odd_phase`` and the reset checks of
``runs/bench_work.rst``) the top's design, bench and mutants checks were run at orders 3 and 4, as
a release judges them: with the main bench alone, from a scratch configuration that takes the
scratch packages and leaves out the extra benches (``--only design,bench,mutants``, 4 threads,
not committed). The draw follows the RTL of each order.

=====================  ==============================  ==============================
Item                   Order 3                         Order 4
=====================  ==============================  ==============================
design                 14 of 14                        14 of 14
bench                  19 of 19 items, 90 s            19 of 19 items, 98 s
mutants, all modules   28 of 30 (93.3%), 443 s         30 of 30 (100%), 452 s
mutants, control       20 of 20 (100%)                 20 of 20 (100%)
=====================  ==============================  ==============================

The survivors at order 3:

- 29: ``write_set == (COUNT_W-2)`` stuck at 1 in ``u_port2.u_iq_unpack.set_tag``, the frame-tag
  write set that survives at order 2 as well (argument B of ``runs/bench_work.rst``).
- 30: bit 1 of a 33-bit register of the Wallace tree's last level stuck at 0, in the multiplier
  of the last Horner step of port 0's I rail (``g_rail[0].g_step[3]``, ``rtl/booth_mul.sv``
  line 123). It was not analysed: no argument is given and no test yet catches it. Order 2, the
  built order, has no such step.

Gate-level simulation of the partition at orders 3 and 4
---------------------------------------------------------

On commit ``c762062`` the partition was synthesized again at orders 3 and 4 by the commands of
``make synth-port`` with the scratch package: 38,468 and 49,387 cells (4 more than on
``3747abe`` at each order), and 0 instances off the approved list in either netlist. A scratch
partition configuration, taking that netlist as ``files.synth`` and the scratch packages in the
design and bench, was run with ``--only gatesim`` (3 threads, not committed). The main bench's 12
runs passed on each synthesized netlist from three random starts and from all ones (12 of 12
items at both orders, 186 s and 232 s). The final-netlist half of the check could not run, since
no layout exists at these orders, and the check therefore ended in ERROR on that item
(``files.odb: there is no file``); it is not counted as a pass.

What was not run
----------------

- Gate-level simulation of a final netlist, and coverage, at orders 3 and 4, and the coverage
  check at order 2 with the changed bench.
- The sweep that sets ``L_MIN``: the lowest fill at E = 0 over 16 positions of the chain delay
  across one sample. The order 3 and 4 values (91 and 93 words) stand as the specification gives
  them. ``guard0`` and ``limits`` hold the longest port at E = 0 with no guard and saw no slip at
  either order, which shows the values suffice there but not that they are the smallest.
- Synthesis of the top, placement and routing at orders 3 and 4.
