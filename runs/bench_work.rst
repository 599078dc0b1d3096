Bench work: mutant survivors, settled rate loop and framer jumps
================================================================

The top's mutants check left five survivors on the RTL of commit ``3747abe``, and the last whole
partition run (``signoff_pass3``) left seven. Each one now has a better test, or the argument
below shows why no output can show it. Two runs of the case bench changed in scope: ``settled``
is new and holds the design to the specification's own tolerances once the hub's rate loop has
settled, and ``jump`` now checks the rate loop through two framer jumps. The design was not
changed. The bench files changed are ``tb/deq_tb_pkg.sv``, ``tb/deq_bench_env.sv``,
``tb/deq_uplink_scoreboard.sv`` and ``tests/deq_case_tb.sv``. The work was then merged with main
at ``875d4b3``, which brings the ``hub_ref`` of commit ``6a2195f`` (a hard alignment no longer
feeds the rate integrator) and the access and coverage benches as they are now.

Survivors
---------

The survivors are numbered as in ``mutants/mutants.csv`` of each level's run.

=====  ======  ==================================================  =============================================
Level  Number  Change                                              Outcome
=====  ======  ==================================================  =============================================
top    18      ``sync_pin`` in ``deq_top`` never reset             caught by ``offset``
top    21      Booth adder bit ``y[0]`` stuck at 1 in ``x ^ y``    caught by ``rx_phase``
               (``u_port1``, Q rail, first Horner product)
top    27      Booth ``negate`` with ``triplet[1] & triplet[0]``   equivalent, argument A
               stuck at 0 (``u_port3``, I rail)
top    28      ``set_tag`` written at set 7 for every new set      not observable, argument B
               (``u_port2``)
top    103     ``!step_down`` stuck at 1 in ``phase_load``         no check from the specification, argument C
               (``u_port2``, control)
port   16      first-sample write of store entry 8 goes to         not observable, argument D
               entry 10
port   24      ``record_q`` of hop 0 never reset                   caught by ``rx_phase``
port   26      ``marker_delay_q`` never reset                      not observable, argument E
port   27      ``hub_word`` never reset                            not observable, argument F
port   96      ``verify_q`` stuck at 1 in the ``position_q``       not observable, argument G
               logic (control)
port   100     first-sample writes of set 2 never made (control)   not observable, argument D
port   102     offset register loaded in every cycle (control)     caught by ``rejoin``
=====  ======  ==================================================  =============================================

The new tests:

- ``offset``: between its two bring-ups a short core reset is released so that the pin register
  takes ``tx_hf_sync`` at the second core edge after ``rst_core_n`` rises. The interface says that
  such a sync is ignored, so HUB_STATUS and HUB_ERROR must read 0 24 cycles after the release,
  and the hub must lock on the next sync. Without the reset of ``sync_pin`` the hub aligned on the ignored
  sync (HUB_STATUS 1, HUB_ERROR ``fffffda9``).
- ``rx_phase``: after every rx reset the hop registers must be consistent, HOP_COUNT being the
  number of consecutive valid HOP records from hop 0 and HOP_SUM their sum. With ``record_q`` not
  reset, HOP[0] kept the last record while HOP_COUNT and HOP_SUM read 0.
- ``rx_phase``: the manual target puts every port's command 16 units below a whole sample. At the
  end of the run ``ki_shift`` becomes 5 and the target moves up by 4 LSB. The integrator then
  steps by e/32 in its 16 fraction bits, which is nothing once the error is 1/1024 word, so every
  port stops one unit short, at phase 4095 (every port read 4095 with N unchanged). The scoreboard
  then checks every output for one hyperframe against the interpolator at exactly that phase
  (``pin_phase``), where before it searched for any phase that reproduces the output. At phase
  4095 the first Horner product of a tap difference of 1 is -1 modulo 4096, and mutant 21, which
  adds 1 to that product in one rail, failed the pinned check on 19 outputs of port 1.
- ``rejoin``: port 1 runs with ``kp_shift`` 2 and GUARD moves down by 8 LSB just before its rx
  reset, so its servo holds a negative proportional term when the reset falls. The plan says that
  the command restarts from 0 when the port becomes ready. PORT_STATUS is polled back to back until
  ready, and OFFSET must then read 0, within about 20 cycles and before the first measurement. With
  the offset register loaded in every cycle it read ``0fff0000``, the stale proportional term.

Argument A (top 27). Radix-4 Booth recoding gives the code 111 a magnitude of 0, and the correct
``negate`` is 0 for it. The mutant sets ``negate`` for 111 as well. That row's partial product is
then all ones instead of all zeros, and the same ``negate`` adds a 1 at the row's least
significant position, through ``negate_bits`` of the next row or the extra row after the last
group. With the row's sign bit inverted for the sign constant, and A the multiplicand's width and
g the group, the correct row is worth 2^(A+2g) and the mutant row (2^A - 1) x 2^(2g) + 2^(2g),
which is the same. Every sum of the tree
is therefore equal modulo 2^WIDTH for every pair of operands, so the product is identical. No test
can catch it.

Argument B (top 28). Set tags are written when a set's carrier 0 sample lands at the write
position, and they shift down with the samples at each consumed set. The mutant also writes the
newest tag into ``set_tag[7]`` whenever a set starts below set 7. At such a moment set 7 lies above
the write position, so it holds no sample yet. Shifts move the write position and the wrong tag
down together, so the tag stays above the write position, and the set it names is overwritten,
tag included, when its carrier 0 sample arrives. A set that starts at set 7 gets the same tag in
both designs. The tap tag ``x0_tag`` (set 2) is therefore never a wrong one. A scratch probe of the
RTL (not committed) saw no sample written at set 7 while the unpacker was primed, in every run of
the main bench and in the case runs ``offset``, ``rejoin`` and ``rx_phase``.

Argument C (top 103). The mutant loads the new phase at a sample-set boundary where a step of -1
is pending but its extra set has not yet arrived, so the phase changes one or more sets before
the window moves. At such a boundary the store holds fewer than WINDOW + UNPACK_LEAD - 4 samples,
which happens only within about two sets after a previous step of -1 consumed two sets. A new
command comes once a basic frame (8 sets) from one measurement, and while a port is aligned
(error within 1 word, a quarter sample) one update moves the command by less than one sample
whatever the gains, so it asks for at most one step. Two steps of -1 within two sets, with a
phase change between them, therefore occur only with a port that is not aligned, and its uplink
is muted. Over every run of the main bench a scratch probe counted 2,858 steps of -1 and 19,868
boundaries at which one waited, and every wait with a new phase fell while the port was not
aligned. What the mutant changes is the settling
of a muted port (ERROR_NOW while settling and the basic frame in which the port aligns), and the
specification gives settling only to the frame, in round figures. No check from the
specification was found that separates the two designs.

Argument D (port 16 and 100). Store entries 8 to 11 (set 2) take first samples only while the
store fills after the port becomes ready. From then on at least WINDOW samples remain after every
consumed set, so the write position does not fall below 12 (the probe saw at least 12 samples
stored while primed in every run of the main bench). The unpacker primes on a carrier 0
strobe and consumes nothing on it, so the first outputs are carriers 1 to 3 of the oldest window,
and the boundary after carrier 3 shifts set 3 into set 2. Mutant 16 leaves entry 8 stale (the
sample goes to entry 10, which carrier 2 then overwrites), and entry 8 is shifted away before
any carrier 0 output reads it. Mutant 100 leaves entries 8 to 10 stale, which carriers 1 to 3 of
that first set read. Those outputs come right after ready, when the servo has not yet measured,
so the port is not aligned and its uplink is muted. Measurements take only the set tags, which
these mutants leave alone.

Argument E (port 26). ``marker_delay_q`` without its reset keeps shifting while the core is in
reset, and the partition's reset lasts at least two core edges after the pin rises. The pipeline
then holds at most the arrival registered on the last edge before the reset, which gives one
``marker_event`` on the first edge after the reset. Ready cannot set on it, since the lock copy
is reset and needs three more edges. The chain delay is published only while ready. The frame
number at the write pointer that the event loads is loaded again by the next real marker event,
which must come before ready can rise. The event also restarts the marker watchdog two cycles
late, but the next real event restarts it in both designs, and that event comes within 18,334
cycles of the reset (a second missed marker drops the lock), short of the watchdog's 18,432. No
output differs.

Argument F (port 27). ``hub_word`` keeps its old value through a core reset until the first
strobe after it. That strobe carries ``hub_hf_start`` and loads the count to 0 on the sixth core
edge after the pin rises. Before that edge only the phase detector reads it. Its window
starts with the core reset, and a window counts only if the port is ready throughout, which it
cannot be so soon after a core reset. The coarse arrival time is captured from a marker arrival,
which needs the lock copy and so comes after the reload. Servo and unpacker read the count only
while ready.

Argument G (port 96). In the search state the mutant lets ``position_q`` count instead of
holding. Every reader of the position while not locked is gated: the marker hit and the record
enables by ``verify_q || locked_q``, and the write side by ``word_locked``, which follows
``locked_q``. The position is set to 0 on the comma that leaves the search state in both designs
(8,191 + 1 also wraps to 0).

The arguments A to G are reasoning on the RTL, not proofs, and the sign-off command's own proof
did not finish on any of these survivors.

Settled rate loop
-----------------

The plan (Equalization accuracy) promises its accuracy from stage 4 of the rate loop, 30 syncs
after an alignment, and every other run widens TOLERANCE to 0.75 word and allows the scoreboard
0.25 word for the grid's wander. The new case run ``settled`` keeps the default TOLERANCE (0.25
word), runs the framers 25 ppm fast, lets the chain compare qualify all four ports and form the
target on its own, and waits for stage 4. For the next ten hyperframes:

- every sample is held to 0.25 word of its port's target and of the common target, and to
  0.25 word of the other ports, and is never missing
- every D and CHAIN_AVG is within 0.25 word of the true delay on the hub grid, and every D
  difference within 0.25 word of the true difference
- TARGET is within 0.25 word of the longest chain plus L_MIN and GUARD, CMP_STATUS reads
  ``0xF0F``, HUB_STATUS stays locked and valid at stage 4 or later, and no slip or sticky bit is
  seen

======================================  =======================================
Figure (run ``settled``)                Value
======================================  =======================================
stage 4 reached                         hub hyperframe 31.1
samples under the strict checks         80,462 to 80,481 a port
latency error, mean and largest         0.0015 and 0.0176 word
D against the truth on the hub grid     within 0.043 word (40 reads)
D differences against the truth         within 0.020 word
simulated time, CPU time                3 ms, 11 to 18 s
======================================  =======================================

The run takes at most 18 s of CPU time, well under 3 minutes, so it is a case run. It gave the
same figures on both versions of ``hub_ref`` below, and it does not need the widened limits of
the other runs, only the time to reach stage 4.

Framer jumps
------------

Commit ``6a2195f`` changes ``hub_ref`` so that a hard alignment no longer feeds its error into the
rate integrator, and the plan (Hub frame reference, Alignment and the rate loop) now bounds the
rate after a jump. The ``jump`` run makes two jumps: 301.25 words at stage 2, as before, and
40 words two syncs after that alignment, in stage 0. For each jump it asserts that its sync
makes a hard alignment, that HUB_FREQ reads what it read before until the next sync, that the next
sync makes no second alignment, and that HUB_FREQ then lies within 24,608 + 0.56 x abs(F0 - F_f)
units of F0. At the end of the run HUB_STICKY[1] must still be clear.

The run was first simulated on the RTL of ``3747abe`` and on a scratch copy of it with the
``hub_ref.sv`` of ``6a2195f`` from the hub branch:

=======================================  ===========================  ===========================
Check                                    ``hub_ref`` of ``3747abe``   ``hub_ref`` of ``6a2195f``
=======================================  ===========================  ===========================
301.25-word jump: HUB_FREQ at the        -1.45 to -42.14 ppm          -1.45 ppm, unchanged
alignment
301.25-word jump: next sync              -38.99 ppm, no second        -21.02 ppm, no second
                                         alignment                    alignment (bound 61.92 ppm)
40-word jump: HUB_FREQ at the alignment  -38.99 to -651 ppm (clamp)   -21.02 ppm, unchanged
40-word jump: next sync                  second alignment, -307.84    -29.57 ppm, no second
                                         ppm (bound 82.95 ppm)        alignment (bound 72.88 ppm)
verdict                                  BENCH FAIL, 7 errors         BENCH PASS
=======================================  ===========================  ===========================

The older ``hub_ref`` is the bad input here, and the check fails on it as it must. Since the
merge with main this branch carries the newer one, and the run passes.

Bench fault found
-----------------

The scoreboard looked for an output's base sample at the floor of the position that the tone's
angle shows, or one sample later. The base lies up to one sample after the position, so with a
phase near 4096 and a position just below a whole sample the base is two samples after the floor.
Both ``rx_phase`` (phase 4095) and ``rejoin`` (the phase passing 4096 while GUARD moved) then
reported valid outputs as no interpolator result::

   BENCH FAIL uplink arithmetic at 859265.455 ns: port 0 hub word 112964 carrier 0: I -4253 Q -13339 is no interpolator result near source position 1480.9997

The search now covers the floor and the two samples after it.

Marker copies through an rx reset
---------------------------------

The hop consistency check of ``rx_phase`` runs into the finding of ``runs/access_cases.rst``: when
the marker toggle is high at an rx reset, its drop passes the core's edge detect for one cycle and
the core copies of the lane, HOP_COUNT, HOP_SUM and HOP[h] are loaded with the cleared rx
registers. A scratch probe saw this at every rx reset of ``rx_phase`` and ``rejoin``. The copies
are then all 0, which is consistent, so the check passes on the RTL, and it would pass with the
copies held as the interface now asks. Mutant 24 is caught only because of that capture. Once the
RTL keeps the copies through an rx reset, ``record_q`` is loaded at the verify frame before any
capture reads it, and the mutant can no longer reach a register.

What was run
------------

The sign-off runs, each with its own output folder and two threads::

   signoff run signoff/deq_top.toml --only lock,design,bench,mutants --out build/signoff_mut -j 2
   signoff run signoff/deq_top.toml --only design,bench,mutants --out SCRATCH/signoff_mut_top -j 2
   signoff run signoff/deq_port.toml --only design,bench,mutants --out SCRATCH/signoff_mut_port -j 2
   signoff run signoff/deq_top.toml --only lock,design,bench,mutants --out build/signoff_mut_merged -j 2
   signoff run signoff/deq_top.toml --only lock,design,bench --out build/signoff_bench -j 2

=======================================  ====================================================
Run                                      Result
=======================================  ====================================================
top mutants on ``3747abe``, before the   PASS, 26 of 30 and 19 of 20; survivors 18, 21, 27,
new tests                                28 and 103
top mutants, new bench, scratch copy     PASS, 28 of 30 and 19 of 20; survivors 27, 28 and
with the ``hub_ref`` of ``6a2195f``      103
partition mutants, same scratch copy     PASS, 27 of 30 and 18 of 20 (``signoff_pass3``: 26
                                         and 17); survivors 16, 26, 27, 96 and 100
top mutants after the merge with main    PASS, 28 of 30 and 19 of 20; survivors 27, 28 and
                                         103; every run of the four benches passes with no
                                         mutant
lock, design and bench after the merge   lock 2 of 2, design 14 of 14, bench 18 of 18;
                                         ``ul_samples_per_10k`` 8,936; SIGNOFF PARTIAL, as
                                         for any run with ``--only``
case bench, ``hub_ref`` of ``3747abe``   6 of 7 runs pass, ``jump`` fails with 7 errors
case bench, ``hub_ref`` of ``6a2195f``   7 of 7 runs pass
=======================================  ====================================================

The scratch copy was this branch before the merge with the ``hub_ref.sv`` of ``6a2195f`` put in,
not committed. Its coverage bench still expected the older ``hub_ref`` in its ``rate`` run (fixed
on main since, ``runs/cover_rate.rst``), and a mutants check needs every run to pass with no
mutant, so that run was left out of the scratch copy's configuration. The case bench runs without
sign-off were built from the sign-off command's mutated netlist with no mutant on, as its mutants
check builds them. Each mutant that a new test catches was also run alone there, and the run named
above failed on it.

After the merge the case bench takes 44 s of CPU time for its seven runs (``settled`` 11 s), over
the 40 s that the sign-off command's help asks of a bench. The partition's configuration does not
list ``settled`` yet, so the partition's draw was judged without it.

Not run: gate-level simulation, coverage, interpolator orders 3 and 4, and the settled run with
the framers off the nominal rate by more than 25 ppm.

The main bench at a release
---------------------------

At a release the sign-off command counts only the design's own bench, ``deq_top_tb``, for
mutants. In run ``release_1_0`` (commit ``23cdaa0``) that bench caught 25 of the top's 30
mutants, one short of the 85% bar: mutants 16, 18 and 21 were caught only by the case, access
and coverage benches. Commit ``c762062`` puts the tests that catch them into ``deq_top_tb``. The
design is unchanged.

- ``reset_core`` checks that ``bus_out_valid``, ``bus_out_data`` and every uplink pin read 0
  1 ps after ``rst_core_n`` falls, and again in the last cycle of the reset (the interface's
  section Resets: every reset is asserted at once and the uplinks are low). With mutant 16
  (``u_ul_retime.ul_i`` never reset), ``ul_i`` read ``000000008a08000`` 1 ps after the fall, and
  port 1 then drove I 4417 with ``ul_valid`` low.
- ``reset_core`` first makes the case bench's ignored-sync reset: a core reset released so that the
  pin register takes the framers' sync at the second edge after ``rst_core_n`` rises, after which
  HUB_STATUS and HUB_ERROR must read 0 and the next sync must lock the hub. With mutant 18
  (``sync_pin`` never reset), HUB_STATUS read 1 and HUB_ERROR ``fffffda9``.
- The new run ``odd_phase`` is the end of the case bench's ``rx_phase`` on its own: the ports
  settle 16 units below a whole sample, ``ki_shift`` 5 and a target 4 LSB higher leave every port
  at phase 4095 with N unchanged, and every output for one hyperframe is checked against the
  interpolator at that phase. With mutant 21 (a Booth adder bit in port 1's Q rail), port 1's
  outputs failed that check 21 times. The run takes 1.4 s of CPU time.

A scratch configuration, the top's without its three extra benches (not committed, as the release
judges it), was run with ``--only design,bench,mutants`` on commit ``c762062``:

======================  ==============================================================
Item                    Result
======================  ==============================================================
bench                   19 of 19 items passed, 50 s
mutants, all modules    28 of 30 caught, 93.3% (at least 85%), survivors 27 and 28; one
                        more drawn mutant proved equivalent
mutants, control logic  19 of 20 caught, 95% (at least 70%), survivor 103; two more proved
                        equivalent
======================  ==============================================================

Each of the three mutants was also run alone on that run's mutated netlist
(``+signoff_mutant=N``), with the results quoted above; ``odd_phase`` passes with mutant 21 off,
and ``reset_core`` passes with mutant 21 on. The survivors left are those of the sign-off runs,
with arguments A to C above.

After the release
-----------------

Two bench changes came after the release commit ``c762062`` (tag ``v1.0``). The design is
unchanged.

- The partition's bench list (``designs/deq_port.json``, the same ``deq_top_tb`` seen through
  ``u_port0`` to ``u_port3``) now runs ``odd_phase`` too, so the partition's own bench holds its
  interpolator to the exact phase, as the top's does. In the release clone, with its databases
  and this one file changed, ``signoff run signoff/deq_port.toml --release`` passed again
  (SIGNOFF PASS, 29 checks; bench 16 of 16, gate-level simulation 24 of 24, mutants 26 of 30 and
  16 of 20, the same survivors as in ``release_1_0b``).
- ``reset_rx`` checks the hop registers of each port right after its rx reset, as the case
  bench's ``rx_phase`` does: HOP_COUNT must be the number of consecutive valid HOP records from
  hop 0 and HOP_SUM their sum. With partition mutant 24 (``record_q`` of hop 0 never reset) it
  failed on every port (HOP_COUNT 0 and HOP_SUM 0 while HOP[0] still held a valid record).

With both, scratch configurations without the extra benches (as a release judges), run with
``--only design,bench,mutants`` and 14 threads, gave:

=========  ========  ======================================  ==========================
Level      Bench     Mutants, all                            Mutants, control
=========  ========  ======================================  ==========================
deq_port   16 of 16  27 of 30 (90%), survivors 16, 26, 27    16 of 20 (80%), survivors
                                                             90, 96, 100, 102
deq_top    19 of 19  28 of 30 (93.3%), survivors 27, 28      19 of 20 (95%), survivor 103
=========  ========  ======================================  ==========================

The partition's control survivors 90 (``restart`` stuck at 0) and 102 (the offset register
loaded in every cycle) are still caught only by the case bench (``rejoin`` for 102); the main
bench has no free run for them, since it holds the twelve runs that the sign-off command allows.

Release 1.1
-----------

In run ``release_1_1`` the partition's mutant 24 (``record_q`` of hop 0 never reset) survives the
sign-off run, where the case bench caught it in release 1.0. Argument G (reasoning on the RTL, not
a proof): an rx reset no longer captures the rx registers into the core-side copies, the copies
are loaded only at marker events, the first of which comes a hyperframe after lock, and
``record_enable`` writes every record in each hyperframe during verification and lock, so hop 0's
record holds its new value before any copy takes it and no pin can show the mutant. The top's
control survivor of argument C is numbered 104 in this draw.
