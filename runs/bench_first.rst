First testbench and mutant runs
===============================

The twelve runs of the top-level testbench ran on the whole RTL as it landed, first at
``INTERP_ORDER`` 3 and then at 2, and then ``signoff run signoff/deq_top.toml --only
lock,design,bench,mutants``. The bench was written from the specification. Four of its
first failures were faults of the design or of the specification, each fixed before the
figures below.

Faults found
------------

- Every DELAY, CHAIN_AVG and TARGET read 1.788 words low while the differences between ports
  were exact::

     BENCH FAIL chain delay at 411047.274 ns: port 0 DELAY reads 38.5117 words, the link is 40.3000 words late (lane 0)

  The partition's hub count trails the ``hub_ref`` grid by two core cycles (1.787 words), which
  ``C_SYNC`` left out. ``C_SYNC`` went from 1354 to 896, and D now reads within 0.002 word.
- ``ul_sof`` sat at source position -0.19 with any non-zero phase. The interpolator evaluates
  its newest tap delayed by the phase, so the specification now states the position as
  -p/4096 samples.
- Before the chain compare held a target, a port's servo chased a target of 0 to the bottom of
  its window (ERROR_NOW +574.6 words, FILL 48). The servo now takes no measurement while
  ``chn_target`` is 0.
- The slip window (40 to 976 words) and the PORT_CTRL reset (0x011F) of the RTL differed from
  the first issue of the specification (64 to 960, 0x0162). The specification follows the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, 12 runs
     - 19 of 19 items passed, 86 s including the build
   * - ``test=workload``
     - ``FIGURE ul_samples_per_10k 8936`` (goal at least 8,936)
   * - mutants, all modules, first draw
     - 25 of 30 caught (83.3%, bar 85%), one proved equivalent and replaced
   * - mutants, all modules, with the better tests
     - 26 of 30 caught (86.7%)
   * - mutants, control logic
     - 17 of 20 caught (85%, bar 70%)

The survivors over all modules::

   survivor 8 (all): rtl/hub_ref.sv:58: bit 5 of the value after 'basic_frame <= basic_frame + 8'd1;' inverted
   survivor 20 (all): rtl/booth_mul.sv:112: ... g_adder[1].y[0] stuck at 1 in 'x ^ y'
   survivor 25 (all): rtl/booth_mul.sv:73: 'triplet[1] & triplet[0]' stuck at 0 in '~(triplet[1] & triplet[0])'
   survivor 26 (all): rtl/iq_unpack.sv:229: 'write_set == (COUNT_W-2)'(s)' stuck at 1
   survivor 30 (all): rtl/iq_unpack.sv:193: u_port2.u_iq_unpack.stored_next[5] stuck at 0

Survivor 8 reorders the hub's basic-frame count without changing its period of 256, so the
hyperframe counter advances 32 basic frames early and HUB_TIME reads one hyperframe high during
basic frames 224 to 255. ``test=reach`` now reads HUB_TIME at basic frames 16 and 240 and
catches it. ``test=steps`` moves the target nine times instead of four, so every port settles
at ten phases under the bit-exact check. The second draw caught 26 of 30 over all modules and
17 of 20 in control logic, which meets both bars.

Of the survivors that remain, 25 inverts a Booth partial product that is zero only for the code
111, and the inverted row with its sign fix and carry sums to the same value, so the product is
unchanged for every operand. Survivor 20 adds 1 to a Horner product only when that product is -1
modulo 4096, which needs an odd phase, while a settled servo's phase is a multiple of 4 because
targets move in 1/256-word steps. Survivors 26 and 30 need unpacker states (deep lead, steps in
quick succession) that no run reaches yet.

Not run: coverage, gate-level simulation, BFN rollover (150 hyperframes), the marker
watchdog's 18,432-cycle limit, scan and ``test_mode``, and slips at a realistic 100 ppm (the
slip run uses 8,000 ppm to act within its length).
