============================
Vacaville-DEQ design review
============================

The plan was reviewed before design work, from the requirements and the plan alone, by working
concrete cases through it: ordinary operation, limits, errors and mode changes, and the area,
timing, clock and power budgets. Only faults shown by a failing case were kept. Each one was
fixed in the plan, and the fix is in the Vacaville-DEQ plan and interface as they stand. Later
changes to the architecture get the same review.

Testbench runs are named by their plusargs (``test=steps``). Flow runs and the project's check
scripts are named by what they check.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-1
     - high
     - The marker was stamped on the write side and the servo error was the target less that
       stamp, which no offset can change. A 2.0 us chain with a 6.0 us target keeps a 4.0 us
       error, the integrator grows about 1.9 samples a hyperframe and overruns the 1,024-word
       buffer in about 9 ms. Slips of 260 ns were not seen by the loop either.
     - The error is the target less the port's actual output time of the marker sample (read time
       on the hub grid, phase in use, fixed latency), so offsets, slips and phase are inside the
       loop. Near a fill limit (52 and 960 words, inside the slip window of 40 to 976) the servo
       stops stepping toward it, the integrator holds while the error pushes that way, and the
       state is reported.
     - ``test=workload``: four chains of different lengths settle to one output time and stay
       there. ``test=slip``: a recovered clock off the hub rate gives counted slips, after which
       the output time is restored.
   * - DR-2
     - high
     - An integer offset of one sample moved the read address by 4 words, but one sample of all
       four carriers is 120 bits (3.75 words). Every later sample in the frame was off by 8 bits
       and the carrier labels rotated. The phase also reached the Farrow about 5 cycles before
       the integer step, so a phase wrap gave one sample per carrier a whole sample early.
     - Integer steps change consumption, never the address: a +1 step holds one sample set and a
       -1 step takes an extra set in spare cycles. Step and phase travel down the pipeline with
       the data.
     - ``test=steps``: integer steps up and down and a phase wrap in mid-traffic, outputs checked
       against the reference model sample by sample.
   * - DR-3
     - high
     - The buffer stored 32 bits without ``rx_k``, the write pointer ran free and nothing told
       the read side where a frame's first word was. After a relock at another word phase the
       read took control words as samples, and a 32-word slip could not repair it.
     - The write address's low five bits equal the frame word index, and the pointer holds while
       the link is out of lock. The marker's write address crosses with the marker toggle.
     - ``test=relock``: loss and regain of lock at another word phase and byte lane, outputs
       correct after the relock.
   * - DR-4
     - medium-high
     - With a frequency-locked link a hyperframe is 9,166 2/3 core cycles, so the marker's
       sampling phase repeats every three hyperframes and the mean stamp is biased by up to
       1.2 ns, depending on fiber length. The byte lane of K28.5 (2.03 ns a lane, up to 6.1 ns)
       was not counted.
     - A continuous arrival phase detector averages the synchronized write pointer against the
       hub word count over 6,875 cycles, and the byte lane is added to the delay.
     - ``test=subword``: chain delays swept in sub-word steps and over all four byte lanes, with
       measured delay differences and output alignment within 0.25 word.
   * - DR-5
     - medium
     - The longest port's own minimum through latency (receive, fill, read pipeline, unpack,
       Farrow look-ahead) was not in the target. With a small guard the servo drove that port's
       fill under the window, and it slipped for ever.
     - Target = longest chain + L_MIN + GUARD, with L_MIN (85 words for the quadratic) set so
       that the lowest fill stays at 54 words or more at every servo phase (DR-14). Steps toward
       a fill limit stop at 52 and 960 words, inside the slip window, and the usable range E_MAX
       is 892 words.
     - ``test=guard0``: GUARD at zero, no slip on the longest port over the whole run.
   * - DR-6
     - high
     - An rx reset in mid-traffic took the Gray write pointer from 683 to 0 at once (nine bits
       change), so the core could read a mixed value and count a false slip, and the marker
       toggle's drop looked like a marker half a hyperframe off. A core reset alone counted a
       repeat slip in its first cycle. A stopped recovered clock repeated a stale frame 3.84
       million times a second with ``ul_valid`` high.
     - A core-side ready flag per port, cleared by the rx reset, loss of lock and a watchdog and
       set through two flops. While it is clear the port ignores its inputs, freezes servo and
       counters, mutes its uplink and leaves the chain compare. Synchronizer histories are loaded
       before use and the read re-centres without a slip. rx status is read from core-side
       copies.
     - ``test=reset_core`` and ``test=reset_rx``: each reset alone in mid-traffic, with a
       register access in the first cycle after it ends. ``test=stop``: a stopped and restarted
       recovered clock. Slip counters and uplinks are checked in all three.
   * - DR-7
     - medium
     - Ports 0 to 2 with 1.0 us chains and port 3 with 9.5 us put every target out of the
       buffer's reach, and one false marker that moved port 3's average by 4.2 us moved every
       port's target.
     - The chain compare qualifies only ready ports with a repeated measurement, and a
       measurement that does not repeat changes neither the average nor the qualification. The
       target moves by at most one sample a hyperframe (DR-11). A port out of reach (D_avg above shortest + E_MAX - GUARD) is held at its own
       limit with a status flag, leaving the other ports alone.
     - ``test=reach``: one port out of reach and one with a corrupted marker, the other ports'
       targets and outputs unaffected.
   * - DR-8
     - high
     - A 96 um middle strip offered about 270 usable Metal3 and Metal5 tracks against 264 to 378
       wires crossing beside the channel, and 11,000 cells would have filled it to 86% before
       repair.
     - The middle strip is 180 um. Side regions of 120 um hold the register port and the
       retiming registers and are not plain channels. Every plain channel stays at most 60 um.
     - Top floorplan run: global route with no overflow in the strip. The floorplan check
       script: channel widths.
   * - DR-9
     - medium
     - The partition core was sized so that synthesized cells and macros made 53%, but the clock
       tree and repair add 15 to 20% of cell area, so the final figure would have been 57 to
       60%. The Farrow was also underestimated: six Booth Wallace multipliers of 15 to 18 by 12
       bits are 5,200 to 6,000 cells without a full-adder cell.
     - The core is sized from the cell area after tree and repair, and utilization is measured
       on the final database. The Farrow estimate is 8,500 cells, and ``INTERP_ORDER`` is set
       from the first synthesis before the floorplan is sized.
     - The first synthesis's cell count per unit. The utilization script on the final
       partition database.
   * - DR-10
     - medium
     - The macro row (2 x 702.83 + 65 um) left 2.7 um in a 1,476 um core, and the top was drawn
       from the partition's core, so any die margin broke either the macro row or the top's
       3:2 outline.
     - Partition die margins in 3:2 proportion, the top outline derived from the partition die,
       and the gap in strip B narrowed to about 50 um.
     - The floorplan check script: partition die and top outline 3:2, macros inside the core
       with clearance.
   * - DR-11
     - high
     - ``hub_ref`` ran freely from core reset and nothing tied it to the framers that launch the
       downlink markers, so round-trip delay had no defined start. With the hub's hyperframe
       12 us after the framers' and chains of 10 and 14 us, the markers are stamped at 64.67 and
       2 us, the compare takes the shorter chain as the longest and asks 62.67 us of the other,
       far beyond the 7.8 us range. Each core reset gives a new offset. The fixed NCO ratio
       against asynchronous clocks moves the fill 123 words a second at 1 ppm. The common
       target also moved in steps of 4 words once a hyperframe and jumped when a longer port
       joined, so ports that were aligned lost alignment at every step until their servos had
       followed it.
     - New input ``tx_hf_sync``, one core cycle per framer hyperframe. ``hub_ref`` aligns to the
       first sync without breaking the strobes' carrier order, tracks phase and rate with a
       gear-shifted PI loop (+-600 ppm), realigns beyond 2 words, and reports loss after two
       hyperframes without a sync. Every alignment clears the chain compare, which holds no
       target until the reference has settled, so all uplinks stay muted. The common target
       moves by 4 LSB a hub basic frame in every case, a joining port included.
     - Reference model: ``test_hub_lock_tracks_rate``, ``test_hub_alignment_keeps_carrier_order``,
       ``test_hub_realigns_on_a_framer_jump``, ``test_hub_sync_loss``,
       ``test_compare_join_moves_smoothly``, ``test_compare_cleared_by_alignment``. Bench: every
       run drives ``tx_hf_sync`` from the framer model, with the framers' rate off nominal in
       some runs, and ``test=reset_core`` covers the relock after a core reset.
   * - DR-12
     - high
     - A port that became ready drove the combiner at once. When port 1 regains lock beside three
       running ports, its read address is re-centred at a fill of about 512 words while 60 are
       right, so its samples leave about 3.7 us late until the servo has moved the fill, which
       takes up to 130 basic frames near E = 0. Tests that check only after settling pass.
     - The servo keeps an aligned flag (PORT_STATUS[6]): 4 measurements in a row within 0.25 word
       with no step owed and the fill inside the servo limits set it, and an error above 1 word, a
       slip, a missing target or a cleared ready flag clears it. The uplink carries samples only
       while the port is ready and aligned. The muted port stays in the chain compare.
     - Reference model: ``test_servo_aligned_rule``, ``test_servo_never_aligned_out_of_reach``.
       Bench: a port that regains lock beside running ports gives no sample until its output
       time is within 0.25 word of the target.
   * - DR-13
     - high
     - The rx reset cleared the ready flag asynchronously and core logic used it directly. With
       ``rst_rx_n`` falling just before a core edge, the read address, servo, slip counter and
       uplink flops could each see a different value or go metastable. The same reset changes
       many Gray pointer bits at once, and that pointer could reach the fill before the flag and
       count a false slip.
     - The flag passes through a two-flop ``deq_sync`` before any use. The pointer gets one more
       register and the marker event three more after its capture, so the cleared flag reaches
       the core logic at least a cycle before anything taken during the reset. The marker edge
       detect needs the lock copy, so the toggle's drop gives no event. The uplink is muted by
       the fifth core edge after ``rst_rx_n`` falls.
     - Bench: ``test=reset_rx``, an rx reset in mid-traffic with no slip counted and the uplink
       muted within 5 core edges.
   * - DR-14
     - medium
     - The servo limits were not shown to keep a held port out of the slip window, and L_MIN was
       taken at servo phase 0. The phase delays the output by up to one sample without moving
       the reads, so a port at E = 0 whose delay needs a phase near one sample settled up to
       4 words lower in fill than L_MIN assumed, close to ``LIMIT_LOW``.
     - The margins are derived in the plan from the fill measured on the RTL: a port held at a
       limit stays 10 words (low) and 8 words (high) inside the window. L_MIN is taken at the
       worst phase and E_MAX follows from it (892 words).
     - Reference model: ``test_servo_equalization_zero_every_phase``,
       ``test_servo_held_at_limit_never_slips``. Bench: a port held at each limit for
       8 hyperframes with no slip, and ``test=guard0``.
   * - DR-15
     - medium
     - A slip could drop or repeat BF 0. The servo takes each frame's number from the read
       address's distance to the write pointer, not from a match with the held marker address,
       so no false output time follows. But a dropped BF 0 leaves a hyperframe without
       ``ul_sof`` and a repeated one gives two.
     - A drop due at the end of BF 255 or a repeat due at the end of BF 0 waits for the next
       frame end. One frame of extra drift is far inside the margins of DR-14.
     - Reference model: ``test_slip_never_takes_marker_frame``. Bench: ``test=slip``, every
       hyperframe with exactly one ``ul_sof`` while the port is aligned.
   * - DR-16
     - medium
     - A hard alignment of the hub still fed its error, saturated to 9.5 words, into the rate
       integrator. A framer jump of 40 words at 0 ppm in stage 0 drove the frequency word to
       -651 ppm, the next sync then forced a second alignment, and about -91 ppm remained three
       hyperframes later. Each extra alignment restarts the count of 6 syncs to a valid
       reference, so the uplinks stayed muted a hyperframe longer for each.
     - A hard alignment leaves the frequency word as it was and clears the proportional term.
       The loop learns a rate only by tracking, and the first sync after an alignment is tracked
       within 7 words, which covers the 600 ppm rate range. The plan bounds the next update
       after a jump and shows that it does not realign.
     - Bench: the ``jump`` case run of ``tests/deq_case_tb.sv``, which will assert no second
       alignment and a bounded rate error after the jump. Reference model:
       ``test_hub_lock_tracks_rate``.

The review also worked these through and found them sound: the SRAM's 5.3 ns clock to output
at the slow corner with read data registered beside the pins, its ``A_DIN`` hold of about 1 ns and
``*_DLY`` tied to 1, the frame arithmetic (30 words carry 32 samples of 30 bits), the read rate of
6144/6875 and 8,936 samples in 10,000 cycles, the buffer depth of 8.33 us, the bus's two stages
with about 3 ns for each 1 mm leg, the 60 um channel for the bus and core clock, the IR split, and
the cost of hold repair at the macros (about 1,350 buffers, a quarter of the allowance).

Centre crossing
---------------

The floorplan change at the centre crossing (Vacaville-DEQ plan, floorplan, centre crossing) was
reviewed in the same way before its first run, from the requirements and the change alone, on a
scratch build of the new floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-C1
     - high
     - The strip was said to give the crossing links a third of its horizontal tracks. The
       change itself expects the internal nets of units on both sides (287 measured) and the
       bus's turn (258 wires) on the same tracks: 300 + 287 + 258 = 845 wires. At the first grid
       straps beside the channel every rail's via stack takes one Metal3 and three Metal5
       tracks, which leaves about 790 usable, so the column overflows.
     - The units are not moved: every way of moving them to one side of the crossing made that
       side overflow at global route (runs/crossing.rst). Instead the grid's via stacks within
       40 um of the channel are removed, which gives the strap columns beside the crossing their
       tracks back, and the crossing carries about 570 nets against about 880 tracks after the
       reserve.
     - Global route of the new floorplan, measured by the crossing script in the same box
       (runs/crossing.rst), and the router's violations counted there.
   * - DR-C2
     - medium
     - Nothing in the flow placed the register port, the chain compare, the hub reference or the
       bus stages. The plan put the register port in the west region, but its cells sat at the
       die centre, up to 1.6 mm away, and taking out the rows does not change where the placer
       puts these units.
     - None in the flow. The units are left where the placer puts them (DR-C1), which is west of
       the crossing for the register port and the hub reference and on both sides for the chain
       compare. The plan now says so, and puts the register port in the strip with its wires
       down the west region.
     - The project's floorplan check on the top's placed and final databases: no row and no cell
       in the crossing.
   * - DR-C3
     - medium
     - The side regions are 158.88 um wide (120 um before) and hold cells only within 150 um
       of the strip, so over about 920 um of their height they carry no cell, wider than the
       60 um allowed for a plain channel.
     - None. With 3:2 partitions the 3:2 outline makes each side region 0.75 x strip - 15 um,
       and a side region of 60 um would need a strip of 100 um, which cannot carry the crossing
       (DR-8). The side regions keep rows and rails over their whole height and hold the
       retiming registers, so they are placement regions. This is listed as a weakness.
     - The project's channel check, which measures the gaps between partitions and the die edge.
   * - DR-C4
     - low
     - The figures in the plan cited a measurement whose script and record were not in the
       change.
     - The crossing script and its record are committed with the first run of the new
       floorplan.
     - runs/crossing.rst
   * - DR-C5
     - low
     - The side regions were computed and never snapped to the 0.48 um grid. A strip of 232 um
       gives side regions of 159.00 um and puts every partition pin 0.12 um off the top's
       vertical tracks without a warning.
     - The die script stops with an error when the side regions are not a whole number of
       tracks wide.
     - The die script run once with a strip of 232 um (runs/crossing.rst).

Release 1.1 changes
-------------------

The two changes of release 1.1 were reviewed in the same way before any layout work, from the
requirements, the plan's sections on the marker crossing and the hub frame reference, and the RTL
change alone, commonest cases first. The change then under review restarted the frequency word at
an alignment that followed another with no tracked sync between them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-R1
     - high
     - The hub is settled at stage 7 with the framers at +500 ppm. One stray one-cycle pulse on
       ``tx_hf_sync`` about 4,000 cycles after a real sync, with the framer timing otherwise
       unchanged, fails the 2-word window and aligns. The next real sync is then about 3,600
       words off, fails the 7-word first window and aligns again, which restarted the word at 0.
       The hub then learnt 500 ppm again from nominal, although a single disturbance must not
       move the word (DR-16).
     - The word restarts only when the first window fails twice in a row, which is the third
       alignment with no tracked sync between them (the second after a core reset). One flop
       (``repeat_align``) remembers that the last alignment already followed one. A stray sync
       then costs two alignments and keeps the word, and the bound on relearning becomes the
       fifth sync (plan, section Relearning).
     - Coverage bench: ``test=stray``. Reference model: the stray-sync and restart tests of the
       hub, ``relearn_sweep``.
   * - DR-R2
     - low
     - The sync-loss timeout is 18,334 cycles, while two hyperframes of slow framers (below about
       -36 ppm) are longer than that, so one missing sync clears ``locked`` there and not at
       faster framers. Under the reviewed change, a single missing pulse in the hyperframe after
       an alignment would also have restarted the word.
     - The restart rule of DR-R1 keeps the word through a loss right after an alignment. The
       timeout is not changed; a single missing sync from slow framers still counts as a loss
       and costs one alignment, which keeps the word.
     - Reference model: the loss-after-alignment test of the hub.
   * - DR-R3
     - low
     - An rx reset that asserts within the clock gate's latch aperture at a capture edge can still
       take the cleared held registers, while the event register next to it misses the enable.
       LANE and HOP[h] then read 0 until the port relocks, as before the change, but only in
       that aperture. The plan said the whole core cycle before the capture edge.
     - The plan now gives the aperture as that of any asynchronous reset against the capture
       clock. No RTL change: a shadow stage behind a flag would close it at the cost of about
       200 more flops in each partition. Listed as a weakness.
     - Access bench ``test=copies`` (an rx reset while the toggle is high, away from a capture
       edge); the aperture itself is not simulated.
   * - DR-R4
     - note
     - The plan charged one core cycle to each of the two syncs for the 7-word window (6.71
       words) but one cycle in total for the error bound after a jump (6,152 units), and the
       745 and 963 ppm limits used a rounded factor.
     - The quantization is stated once (less than one core cycle over the two syncs), and the
       limits follow from it: 745.3 and 963.7 ppm. The 7-word window stays.
     - Reference model: ``relearn_sweep``, ``jump_sweep``.
   * - DR-R5
     - note
     - The plan said that framers beyond the range leave the word at a clamp. Framers more than
       963.7 ppm from nominal never reach the clamp after a restart, since they fail the first
       window every time.
     - The plan says where the clamp sentence stops applying.
     - Coverage bench: ``test=rate`` at 1,140 ppm.

The review also worked these through and found them sound: a single framer jump at the first sync
after an alignment and at a later one, a sync loss at a later stage, framers beyond the range on
both sides and back, the first sync after a core reset, an rx reset while the marker toggle is
high, just after it flipped, with a capture or an event in flight and just before a marker, a false
marker just before an rx reset, the 7-edge marker latency, and the core reset on every marker path.

Release 2.0 changes
-------------------

The area-recovered derivative was reviewed in the same way before its RTL was written, from the
requirements, release 1.1's RTL, the plan's sections Read path and unpack, Farrow interpolator and
Delay convention and servo, and the planned changes alone. The unpacker's shifting store becomes a
ring of sample sets with a base pointer and a clock gate on every entry, the Farrow's multipliers
build only their live columns, and the phase detector's multiplier is flattened so that its constant
folds. The plan reviewed put the multiplier's register after the final adder. For placement it now
holds the carry-save rows over the output columns and the low columns' carry after the tree (plan,
section Area recovery, Farrow registers). The criterion was that every pin of ``deq_port`` and
``deq_top`` carries in every cycle after reset the value of release 1.1, and that scan is kept. No
fault that changes a pin was found in the plan. The findings concern the evidence for that sameness
and the places where the changes meet the rest of the project.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-D1
     - high
     - Sameness of the ring was to be shown by assertions on every testbench run, but no
       testbench reaches the top of the store. In the 27 runs of the four testbenches at order 2,
       ``stored`` never exceeded 25 and no sample was written above position 24, while release
       1.1's counting allows ``stored`` up to 29 and writes up to position 28, the last set of the
       ring. The testbenches run at order 2 only, so at orders 3 and 4 the sums of base and offset
       up to 2 x ``SETS`` - 2 are not reached either. A ring whose write set is wrong only there
       passes every testbench.
     - A unit testbench drives the new unpacker and release 1.1's with the same inputs and
       compares every output at every edge: strobe patterns up to a strobe in every cycle, steps
       at consecutive boundaries, steps raised and withdrawn, drops of ``ready`` aimed at every
       fill and carrier, and core resets, at orders 2, 3 and 4. A run passes only if ``stored``
       reaches DEPTH - 1 and every base and offset is written.
     - ``make unpack-test`` (``tests/iq_unpack_tb.sv``), 12 runs; its bad input, a ring one set
       off only at base + offset = 2 x ``SETS`` - 2, stops every run (``make unpack-test-bad``).
   * - DR-D2
     - low
     - The planned bound ``promised <= target`` is false in normal operation. The target drops by
       one set when a pending step down is withdrawn, while ``promised`` still holds the extra
       set (``promised`` 26 against a target of 25 in a cycle model at order 2).
     - The bound is ``stored <= promised <= DEPTH - 1``, because a two-sample word is requested
       only at ``promised`` = 2 (mod 4) and every target is 1 (mod 4). The RTL asserts it, every
       write at DEPTH - 2 or below and above the consumed sets, the ring offsets, and at every
       consume that the highest tap and the x0 tag lie below ``stored``.
     - The immediate assertions of ``iq_unpack`` (``a_promised_bound`` to ``a_tag_stored``), on
       every testbench run, on the four-state simulation and on ``make unpack-test``, which builds
       with assertions on.
   * - DR-D3
     - low
     - The planned enable of a store entry decoded the carrier from ``stored[1:0]``. Words 16 and
       31 of a frame bring two samples at ``stored[1:0]`` = 2, and the second belongs to carrier 3
       of the same set, so carrier 3 of two sets a frame would keep an older sample and ``ul_i``
       and ``ul_q`` would differ from release 1.1.
     - The carrier 3 line is also asserted when two samples arrive, and its data select takes the
       second sample unless ``stored[1:0]`` is 3.
     - ``make unpack-test`` and ``make lockstep``; ``test=workload`` sample by sample against the
       model.
   * - DR-D4
     - low
     - The phase detector's multiplier was to be flattened, and the Farrow's multipliers mapped
       for area, by the synthesis script. The layout flow of release 1.1 rebuilt the release 1.0
       databases from release 1.0's RTL with the same script, so a step chosen by module name
       would have rebuilt release 1.0 with other cells and register names.
     - The flatten is keyed to an ``inline`` attribute on the instance, never to a module name.
       The build chain of release 2.0 builds both levels from the present RTL and takes nothing
       from the history, so the area mapping applies to every module of the partition. The top
       keeps the platform's delay mapping, chosen by its synthesis step and not by module name,
       because a trial layout of the top with area mapping left the hub's counter chain 2.02 ns
       over the period after the clock tree. Release 1.1 is rebuilt from its own commit with its
       own script.
     - ``make signoff`` from a clean checkout of release 2.0 (run ``release_2_0d``, commit
       ``0c5a02f``, exit 0); release 1.1 from commit 2430cd0 (run ``release_1_1``).
   * - DR-D5
     - low
     - The scan chains change length. The ring has 60 sample flops more than the shifting store at
       order 2, and the Farrow loses 104 flops and ``hop_delay`` 7 (synthesis at order 2). The
       Vacaville-DEQ integration notes, section Scan, and the README give the partition's core
       chain and the scan totals of release 1.1.
     - The chain table and the README figures are restated from the release 2.0 final netlists
       (partition 2 chains of 3,283 flops, top 13 chains of 14,806 flops flat). Every new clock gate is a ``deq_clock_gate`` with its test
       enable on ``scan_en``, so scan replacement, stitching and the scan shift check treat it as
       they treat the other gates.
     - The project's scan shift check on the release 2.0 final netlists, every bit of every chain
       back (run ``release_2_0d``).
   * - DR-D6
     - low
     - The plan said that output starts on a carrier 0 strobe once the windows hold their full
       lead. In the RTL that strobe only sets ``primed``, and the first consume is the next
       strobe. A rewrite that followed the plan would take the first set's measurement a basic
       frame early when that set is set 0, and the servo's steps and then ``ul_*`` would differ
       once the port aligns.
     - The plan says that the first output is the strobe after the one that completes the lead,
       and the unpacker keeps ``primed`` as a register read before its update.
     - ``make unpack-test`` and ``make lockstep``.
   * - DR-D7
     - low
     - The unit equivalence proof replaces each clock gate by the clock AND its enable and steps
       every register at every step, so a gated register is taken to load in every cycle in both
       versions. A register whose gate is renamed and whose enable is tied high proves equal to
       the original in a scratch case. No change touches a gated register, so no pin is affected.
     - Open in the proof: it matches a gate's output net by name, but does not check that every
       gate and its enable exist under the same names in both versions, and its bad inputs change
       constants only. A change to a gated register group is shown by ``make lockstep``, not by
       the proof alone.
     - ``make lockstep``; ``make unit-equiv-bad`` covers changed constants only.

The review also worked these through and found them sound. The ring's write at the base plus the
pre-shift ``stored`` is release 1.1's write at the post-shift position, whatever the shift of the
same cycle. A drop of ``ready``, an rx reset and a core reset in mid-traffic leave stale entries in
both forms, but after ``ready`` rises every tap and the x0 tag read below ``stored``, and the
consume that can still happen in the first cycle without ``ready`` reaches no pin, because
``tap_valid``, ``tap_sof`` and ``meas_valid`` are gated by ``ready`` and the Farrow clears its valid
pipe. Steps at every carrier phase give the same base update as release 1.1's shift, and a step
down is taken only with ``stored`` at least 4 x ``INTERP_ORDER`` + 13. Scan through the new gates
shifts with ``scan_en`` high and captures on enables built from core-domain scan flops. In the
Farrow the latencies stay 6, 9 and 11 cycles, the floor after the multiply keeps the low columns
for their carry, the order 2 tail adds twice x0 before an exact halving, and moving the multiplier
register after the final adder changes no value because the data path has no enable. The
rewritten repeat test and slew of the chain compare are release 1.1's arithmetic.

The multiplier register now holds the carry-save rows after the tree. The same argument applies to
it, since the data path has no enable and the rows and the carry reset to 0, so the product reads
0 in reset as before. At commit d527948 ``make farrow-lockstep`` passes at orders 2, 3 and 4 and
``make booth-proof-ci`` proves the order 2 configurations and the divider, and ``make lockstep``
passed on the commit that moved the register. The proof of the order 3 and 4 configurations on
that RTL is left to ``make signoff``.


Release 2.1 spare cells and views
---------------------------------

The plan's sections Spare cells and Hand-off views were reviewed before layout, from the plan, the
flow scripts, the sign-off configuration and small static timing cases run in ``sta`` on toy
netlists and models. Rows DR-S10 and DR-S11 were found later, in trial runs of the spare stage
on both levels, DR-V8 and DR-V9 in the release attempts, and DR-S12 on the release databases. Each row gives the failing case as
found and the fix as the plan and the flow now have it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-S1
     - high
     - Every spare flop had its clock pin on the group's tie. Static timing reports such a pin as
       an unclocked register pin (``check_setup`` on a tied ``sg13g2_sdfrbpq_1``), which the
       sign-off's constrained check refuses, once for every group at both levels.
     - Each spare flop takes the clock net of the chained ``clk_core`` flop that it is spliced
       in front of, before the clock tree is built, and is left free of ``dont_touch``, since
       the tree builder stops on a ``dont_touch`` sink.
     - ``constrained`` passes, 19 of 19 items, in the partition sign-offs of runs ``release_2_1b`` and ``release_2_1c``, each with 55 clocked spare flops.
   * - DR-S2
     - high
     - The floorplan check (``chains/complete``) and the scan shift check count every scan flop
       against the chains, so one unchained ``sg13g2_sdfrbpq_1`` a group fails
       ``floorplan-check``, ``floorplan-check-final``, ``floorplan-check-top-final`` and
       ``scan-shift`` at both levels, in CI as well.
     - The spare flop is spliced into the ``clk_core`` chain just ahead of the nearest chained
       flop (``flow/spare/spare_scan.tcl``) and takes its scan enable. ``RESET_B`` and D are on
       the group's high tie, since a flop held in reset breaks the shift. The scan checks stay
       as they were, and a spare flop that an ECO puts into use is scanned already.
     - ``floorplan-check-final`` and ``scan-shift`` pass on run ``release_2_1b``, the partition with 3,338 scan flops on its two chains.
   * - DR-S3
     - medium
     - A group placed after detailed placement is not bound by the soft blockage over the strip
       B gap, which binds global placement only, and the band 1 rows beside the gap are the
       partition's congestion hot spot. Each group adds 13 or 14 cells and about 20 tied pins.
     - Blockages, fences and the hot-spot box (x 560 to 880 um, y 745.55 to 858.06 um) take a
       group only where no other place reaches a cell. On release 2.0's placement one group of
       42 fell in such a box.
     - Run ``release_2_1b``: one group of 55 in the box, and no global-route overflow.
   * - DR-S4
     - medium
     - The sizing case put the CTRL[9] flop's reset on the raw ``rst_core_n`` and its data on
       the ``reg_wdata[9]`` port, which bypasses the reset synchronizer and the register port's
       pin register.
     - The case takes ``rst_core_sync_n`` and ``write_data[9]`` of ``reg_port``.
     - Plan text only. No ECO trial was run.
   * - DR-S5
     - medium
     - The plan referred the metal-only ECO to a plan section that does not exist. The flow's
       functional ECO (``make patch-port``, ``make patch-top``) places new cells and removes dead
       ones, so it changes the base layers and never takes a spare.
     - The plan gives the metal-only procedure (spares by name pattern, incremental global
       route, touched nets only, base layers in ``[frozen]``) and says that the patch flow is
       not metal-only.
     - Open: no script maps a patch onto spares, and no trial of the sizing case was run. A
       metal-only trial that splices one spare buffer into a wire of the release partition
       (``make metal-trial-port``) passes ``frozen`` with the base layers unchanged, and
       ``equiv``, ``routing``, ``drc``, ``lvs`` and ``slack`` (runs/metal_trial.rst).
   * - DR-S6
     - low
     - A used spare flop needed a free leaf load on a tree built to the fanout limit of 8.
     - Moot for the flop, which is a tree sink from the start. A spare clock gate put into use
       still needs a free leaf load, which is not counted.
     - None.
   * - DR-S7
     - low
     - One low tie drove every tied input of its group, 25 pins. OpenSTA does not count a tie
       net against the fanout limit, but the sign-off's own count is not known to skip ties.
     - Each tie drives at most eight inputs: two or three low ties and one high tie a group.
     - ``make spare-check`` (at most eight loads a tie).
   * - DR-S8
     - note
     - Spares count as standard cells in the utilization check and the hold-buffer share, and a
       spare ``buf_1`` later used as a hold delay is not named ``hold<N>``.
     - The plan gives the utilization with and without spares. An ECO that uses a spare on a
       hold path renames it into the counted pattern.
     - ``make hold-check``.
   * - DR-S9
     - note
     - The sizing case was counted on the synthesized netlist, where repair may later size or
       split the compare's cells, and it covers framers down to -100 ppm only.
     - The case is read again on the final netlist of the top.
     - ``make spare-sizing-case`` on run ``release_2_1b``: the nearest groups carry each part alone, 88.1 um from the compare's counter and 95.9 um from CTRL's registers.
   * - DR-S10
     - high
     - A group cover of the cells placed by the spare stage leaves out the cells that later stages
       add. In a trial run of the partition, 38 buffers that the clock tree step put among the
       SRAM banks, where no cell stood at placement, lay 123 to 185 um from every group.
     - Both levels cover their whole row area, sampled every 10 um along every row, so that any
       later cell is within reach: 53 groups in the partition at 120 um and, on the top's
       floorplan, 26 at 250 um.
     - ``make spare-check`` on run ``release_2_1b``: both levels pass, the farthest logic cell 111.4 um from a group in the partition and 239.1 um at the top.
   * - DR-S11
     - medium
     - The greedy cover took its candidates from every fourth row object. The top's rows are cut
       into segments by region, and the segments alternate in the database, so every candidate
       fell in the west region, and 160 row points of the east region were out of reach of all
       of them.
     - Candidates are taken from every fourth row by height, in every segment.
     - The top's spare stage in run ``release_2_1b``: 26 groups, every logic cell within reach.
   * - DR-S12
     - medium
     - A spare flop takes the clock net of the chained flop it is spliced ahead of, and that flop
       can sit behind one of the RTL's clock gates. A register bit put into use there loads only
       while the gate is open. In run ``release_2_1g`` 15 of the partition's 55 spare flops are
       behind a clock gate (7 behind ``u_hop_delay/u_capture_gate``, 8 behind the unpacker's
       entry gates), and none of the top's 26. In run ``release_2_2b`` 13 of 55 are, and none of
       the top's 26.
     - Open. An ECO takes a spare flop on a free leaf, or moves the flop's ``CLK`` to a free leaf
       in metal, which adds a load to that leaf. The spare list gives each flop's clock net, and
       the spare check counts the flops behind a gate.
     - ``make spare-check`` (from ``a117f71``) on the databases of runs ``release_2_1g`` (15 of
       55 and 0 of 26 flops behind a clock gate) and ``release_2_2b`` (13 of 55 and 0 of 26).
   * - DR-V1
     - high
     - Each clock-to-output arc was to be written twice, late and early. OpenSTA keeps only the
       first timing group on a pin pair (arcs of 2.0 and 1.0 ns gave 2.00 ns in both analyses,
       and 1.00 ns with the order swapped), so one analysis would read the other's value. The
       parent derates a model's delay arcs itself (2.0 ns read 2.10 late and 1.90 early).
     - One table a pin pair. Its late and early needs differ by under 0.5 ps on the partition,
       since the derate scales both alike, and it is set for setup at the slow and typical
       corners and for hold at the fast one. Delay arcs are moved by the slack difference over
       the parent's derate, check arcs by the difference.
     - ``make liberty-check`` (late and early clock-to-output at both corners).
   * - DR-V2
     - medium
     - The views were written from the flow's ``6_final.spef``, which has no corner scaling.
       Set exactly against it, the partition's slow clock-to-output arcs still read up to
       0.121 ns optimistic against the sign-off extraction, and recovery arcs 0.197 ns.
     - ``make views`` first runs a slack-only sign-off on the views' database and sets every arc
       from that extraction.
     - ``make liberty-check``.
   * - DR-V3
     - medium
     - Check arcs are scalar and are set at one input slew, that of the constraints' driving
       cell (``sg13g2_buf_4``). The setup of ``sg13g2_sdfrbpq_1`` at the slow corner rises from
       0.318 ns at a D slew of 19 ps to 0.739 ns at 2.5 ns, and the inputs carry the kit's
       ``max_transition``, so a slow edge that the view accepts can leave a setup arc optimistic.
     - Open. The arcs hold at the stated drive. The top's sign-off slack at the partition pins
       is compared with flat timing by path group, which shows the effect at the top's real
       slews.
     - ``make top-by-clock``, integration notes, section Changes in release 2.1.
   * - DR-V4
     - medium
     - ``max_capacitance`` was to be the kit's limit less the level's wiring at the pin, but
       OpenSTA adds the pin's own capacitance to the load it checks, so the wire would count
       twice and a long internal wire would fail at any external load.
     - ``max_capacitance`` is the driving cell's own limit.
     - The top's electrical check passes on run ``release_2_1b``, the worst load being a partition output, ``u_port2/scan_out[0]``, at 296.7 fF against 300 fF.
   * - DR-V5
     - low
     - A parent of one instance has no registers, so the port budgets and the clock edges must
       be taken alike on both sides, and rise and fall differ by about 20 ps.
     - The database and the parent are timed in separate sessions with the constraints read
       before the clocks are propagated, rise and fall are set apart, and the check covers the
       slow and fast corners. The typical view is set the same way but not judged.
     - ``make liberty-check``.
   * - DR-V6
     - medium
     - ``ANTENNADIFFAREA`` is one figure a pin, while a diffusion joined only through a higher
       metal protects no wire below it, and the kit checks cumulative ratios, for which LEF 5.8
       gives ``ANTENNAMAXAREACAR`` and ``ANTENNAMAXCUTCAR``.
     - Open. The abstracts carry partial metal and cut areas by layer, gate and diffusion areas
       a pin, and no cumulative ratios. OpenROAD's ``check_antennas`` reads the gate and
       diffusion areas of a block pin but not its partial areas, so the strict antenna deck on
       the merged GDS stays the check of a gate behind a partition pin.
     - ``make antenna-view-check``, ``make antenna-strict``.
   * - DR-V7
     - note
     - The integration notes' caveat table gave clock-to-output arcs 0.09 to 0.28 ns optimistic,
       which is the derate that the parent adds back.
     - The caveats are written again from the release 2.1 views.
     - None.
   * - DR-V8
     - high
     - With the release 2.1 abstract, OpenROAD counted the diffusion that ``ANTENNADIFFAREA`` gives a
       partition output as protecting its net on every layer, so the top's antenna repair left a
       gate beside ``u_port0`` at a cumulative Metal4 ratio of 207 against 200 in the strict deck
       (run ``release_2_1b``, 24 markers).
     - The top's own flow reads ``deq_port_flow.lef``, the abstract without diffusion areas, as
       release 2.0's flow read its abstract. The hand-off abstract keeps them.
     - ``make antenna-strict``: the top's own markers are gone in run ``release_2_1f``, and both
       levels read 0 markers in run ``release_2_1g``.
   * - DR-V9
     - medium
     - The strict deck reads 210 against 200 at two gates inside SRAM banks 0 and 2 behind
       ``A_DIN[20]`` (runs ``release_2_1b``, ``release_2_1c`` and ``release_2_1f``). It counts the
       SRAM's internal metal, of which the SRAM's LEF gives the router 3.91 um2 on that pin, so
       the router's repair, also at a 50% margin, the kit's deck and the sign-off's antenna check
       all pass the net.
     - Every SRAM input that logic drives gets an ``sg13g2_antennanp`` just outside the macro's
       halo beside its pin, after the last timing repair at global route, so that no later buffer
       comes between them (``flow/deq_port/sram_diodes.tcl``, 208 diodes; tie inputs and the clock
       are left out).
     - ``make antenna-strict`` on run ``release_2_1g``: 0 markers in the partition and in the
       top's merged GDS.

Release 2.2 changes
-------------------

Rows DR-M1 and DR-M3 were found on release 2.1's RTL by directed cases at the servo's fill limits
and with a stray framer sync. The mend was worked through against the plan's sections Read path
and unpack, Delay convention and servo, Muting and Lock and alignment before layout, and DR-M2,
DR-M4 and DR-M5 came from that work and from the case bench. Each row gives the failing case as
found and the fix as the RTL now has it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-M1
     - high
     - A target ramped past a port's lower fill limit moves the command from (N, p near 0) to
       (N - 1, p near 4,080). The servo withholds the step at ``fill_low`` but passes the new phase
       at once, and the unpacker loads it with a normal move, so valid samples come out 0.996
       sample late until a measurement over 1 word clears the aligned flag. The upper limit gives
       the same one sample early.
     - The servo presents the command's phase only with the step that brings the applied offset
       to the command, and while no step is owed. Otherwise it presents the phase in use with the
       applied offset (``phase_kept``), which the unpacker loads at every boundary. OFFSET keeps
       showing the command.
     - ``make directed-test`` (``wrap_low``, ``wrap_high``); ``make directed-test-bad`` fails on
       release 1.1's RTL. Reference model: ``test_servo_keeps_the_phase_at_a_limit``, which the
       old model also passes, because the model takes one lowest fill a frame and never owes a
       step at a limit while aligned. It fails on that model with the integrator hold made
       blind to the fill flags.
   * - DR-M2
     - high
     - A step taken at the boundary in which ``fill_low`` rises was not counted, because the servo
       counted ``step_done`` by the request as it stood a cycle later. The applied offset is then
       one sample away from the data path.
     - ``step_done`` is counted by the request that the unpacker saw in the boundary cycle
       (``step_up_q``, ``step_down_q``), and ``phase_kept`` takes the phase presented there.
     - ``make directed-test``.
   * - DR-M3
     - medium
     - A stray sync 16 or 17 edges before a framer sync aligns the hub, and the framer sync is
       captured while the alignment's rest is still withheld. Its error then counts the rest
       twice, and the next framer sync reads 0.95 to 2.13 words off with HUB_FREQ moved by up to
       about 110,000 units.
     - The capture subtracts the rest still owed (``debt``), split into whole words and units
       with a borrow, so the accumulator part keeps its range of -2,341 to 4,533 units.
     - ``make directed-test`` (``stray16``, ``stray17``). Reference model:
       ``test_hub_sync_in_an_alignment_pause``.
   * - DR-M4
     - medium
     - With the phase held, a port that comes from a target below its range sits at its lowest
       step with the fill under ``LIMIT_LOW`` and the phase of that step, and aligns once the
       target reaches it. In the case bench's ``test=rejoin`` port 1 aligned about 2 words of
       target below the range that the plan gives (section Muting) and broke its mute.
     - The aligned flag sets only with the fill inside the servo limits, as it sets only with no
       step pending. A port inside the range of equalization is never at a limit, so its
       alignment is unchanged.
     - Case bench, seven runs, in sign-off's mutants check. Reference model:
       ``test_servo_aligns_inside_the_limits``.
   * - DR-M5
     - low
     - The servo's phase register took a new command in the cycle in which the offset changed,
       a cycle before the step request, so a boundary in that cycle loaded the phase without
       its step.
     - The presented phase is decoded from the registered command, applied offset and request
       of the same cycle.
     - ``make directed-test``; ``make lockstep`` against release 1.1 as mended.
