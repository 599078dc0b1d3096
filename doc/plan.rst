==================
Vacaville-DEQ plan
==================

Vacaville-DEQ is the cascade delay equalizer of a four-port DAS hub. Each port takes the raw
32-bit word stream of one cascade chain on that link's recovered clock, measures how far the
chain's hyperframe markers lag the hub frame reference, and delays the chain's uplink samples so
that all four uplinks reach the combiner at one latency. Coarse delay is held in an SRAM elastic
buffer and fine delay is applied by a Farrow interpolator. A chain compare at the top picks the
common latency from the longest chain.

The block is built on IHP SG13G2 with the yield-approved cell list, at 137.5 MHz core. We harden
one partition, ``deq_port``, and place it four times (``u_port0`` to ``u_port3``) in the top,
``deq_top``. Each partition contains four two-port SRAMs, so the block has sixteen.

What is seen at the pins and registers is specified in the Vacaville-DEQ interface. Figures in
this document that rest on estimates are marked as such.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 52 12

   * - Unit
     - Level
     - Clock
     - Function
     - Cells (synthesis)
   * - ``rx_frontend``
     - port
     - rx
     - pin registers, byte-lane alignment, K28.5 search and lock, frame word index, hop records
     - 1,100
   * - ``ebuf_write``
     - port
     - rx
     - write address and data to the four macros, Gray write pointer, marker registers
     - 195
   * - ``ebuf_read``
     - port
     - core
     - read address, bank decode, read capture, bank mux, fill, slip control, port ready
     - 1,233
   * - ``iq_unpack``
     - port
     - core
     - payload words to 30-bit samples, carrier windows, integer steps
     - 9,551
   * - ``farrow``
     - port
     - core
     - Farrow interpolator, I and Q in parallel, carriers time-shared
     - 9,961
   * - ``pi_servo``
     - port
     - core
     - output-time error, PI filter, integer offset and 12-bit phase
     - 2,274
   * - ``hop_delay``
     - port
     - core
     - arrival phase detector, chain delay, hop records
     - 3,098
   * - ``port_regs``
     - port
     - core
     - port registers and status crossings
     - 825
   * - ``hub_ref``
     - top
     - core
     - sample NCO, slot, basic-frame, hyperframe and BFN counters
     - 375
   * - ``chain_compare``
     - top
     - core
     - qualification and averaging of chain delays, targets
     - 5,022
   * - ``reg_port``
     - top
     - core
     - register port, global registers, links to the partitions
     - 1,213
   * - ``bus_pipe``
     - top
     - core
     - pass-through bus, two flop stages
     - 458
   * - ``rx_retime``
     - top
     - rx
     - one register stage for each receive link
     - 144
   * - ``ul_retime``
     - top
     - core
     - one register stage for each uplink
     - 136

The cell counts are those of the first synthesis at ``INTERP_ORDER`` 2 (``runs/synth_first.rst``),
which replaced the plan's estimates. A partition is 28,324 cells with its pin registers and
reset synchronizers, against the requirement's 17,000, and the top's own logic is 7,388 against
11,000. The interpolator order (2 to 4, in ``deq_pkg``) is the sizing parameter. The first
synthesis gave 28,324, 38,282 and 49,084 cells a partition at orders 2, 3 and 4, so order 2,
nearest 17,000, was chosen before the floorplan was sized. The Booth multipliers of the Farrow
and the unpacker's sample store carry most of the excess, and no size is reached by padding.

Every arithmetic unit finishes in a fixed number of cycles whatever its operands, and every
multiplier is ``booth_mul`` (radix-4 Booth partial products, Wallace tree, final adder), as in
*A Floating Point Arithmetic Unit for a Static Scheduling and Compiler Oriented Multiprocessor
System ASCA*, section II. The Farrow has ``INTERP_ORDER`` of them a rail, which is 4, 6 and 8
for orders 2, 3 and 4, and the phase detector has one (17 by 14 bits, one stage) for its division
by 6,875. The servo and the chain compare have none, because their gains and quarter steps are
shifts.

Time units and frame format
===========================

All delays are counted in words of the link.

=====================  ==========================================================
Quantity               Value
=====================  ==========================================================
Word time Tw           1/122.88 MHz = 8.138 ns
Core cycle             1/137.5 MHz = 7.273 ns, so one word is 6875/6144 core cycles
Time format            unsigned 13.8 words, 21 bits, LSB Tw/256 = 31.79 ps
Range of 13.8          0 to 8191.996 words, one hyperframe
Basic frame (BF)       32 words = 260.4 ns
Hyperframe (HF)        256 BF = 8,192 words = 66.67 us
Carrier sample period  4 words (30.72 Msps)
=====================  ==========================================================

A basic frame carries two control words (words 0 and 1) and 30 payload words. The 960 payload
bits hold 32 samples of 30 bits. Payload bit b lies in word 2 + b/32 at bit b mod 32, and sample
n (0 to 31) occupies payload bits 30n to 30n+29, with I in the upper 15 bits and Q in the lower
15 bits, both in two's complement. Sample n belongs to carrier n mod 4 and to sample set n/4, so
each carrier has eight samples a basic frame.

Byte j of a word is bits 8j+7 to 8j, and byte 0 is first in time. The hyperframe marker is
K28.5 (8'hBC with its K flag) in byte 0 of control word 0 of BF 0. No other byte has a K flag in
normal traffic.

Hop records
-----------

Every remote of a chain writes its own hop delay into control word 1 of one basic frame. BF 1 to
BF 8 of a hyperframe carry the records of hops 0 to 7, and hop 0 is the remote nearest the hub.

=======  ==================================================
Bits     Field of control word 1 in BF h+1
=======  ==================================================
31       valid
30:21    zero
20:0     delay of hop h, 13.8 words
=======  ==================================================

The hop count k is the number of consecutive valid records from hop 0 (0 to 8). The accumulated
hop delay is the sum of records 0 to k-1, held in 24 bits so that eight full records fit. All
other control-word bits have no meaning for this block. The hop records are reported in the port
registers and do not enter the equalization, which uses the measured round trip.

Data flow of a port
===================

Receive
-------

The receive side runs on ``clk_rx``. The word and its K flags are registered at the pins, and the
byte lane L (0 to 3) is the byte position of K28.5 in the raw word. The aligned word is the four
bytes of the byte stream that start at that position, so K28.5 becomes byte 0 of word 0.

Lock uses three states:

* SEARCH: a K28.5 in any lane starts a candidate with lane L and a word counter.
* VERIFY: a K28.5 in lane L exactly 8,192 words later moves to LOCKED, and none at that position
  returns to SEARCH. A K28.5 anywhere else restarts the candidate there.
* LOCKED: a K28.5 in lane L at each expected marker position is a hit. No K28.5 there, or one in
  another lane, is a miss, and the wrong lane is also reported as a false marker. Two consecutive
  misses return to SEARCH, which is a loss of lock. A K28.5 at any other position is ignored and
  reported as a false marker.

The marker toggle flips only for a K28.5 found at the expected position while locked, and the
marker that completes the lock does not flip it.

While locked, each aligned word carries its frame word index (0 to 31) and BF number (0 to 255),
and the records of BF 1 to BF 8 are collected.

Write and elastic buffer
------------------------

The buffer holds 1,024 words in four macros banked by address bits 9 and 8. The write pointer is
10 bits, and its low five bits always equal the frame word index of the word written at it. Every
basic frame therefore starts at a multiple of 32, and the read side knows each word's place in
the frame from its address. While the link is not locked the pointer holds and nothing is
written. After lock, writing resumes with the first word whose index equals the pointer's low
five bits, and from then on one word is written every rx cycle without back-pressure. Only the
addressed bank has its enables raised.

When the marker word is written, the rx side loads held registers with the marker address, the
lane and the eight hop records of the previous hyperframe, and flips a marker toggle. These
registers stay stable for a whole hyperframe.

Crossings
---------

=========================  ===========================  ======================================
Signal                     Crossing                     Core-side result
=========================  ===========================  ======================================
write pointer              Gray code, two flops         ``wptr_core`` (binary)
marker toggle              two flops and edge detect    ``marker_event`` pulse
marker registers           held, captured on the pulse  marker address, lane, hop records
``rx_locked``              two flops                    locked copy
false-marker toggle        two flops and edge detect    sticky status bit
``rst_rx_n``               reset synchronizer on core   ``rst_rxc_n``, asserted at once
=========================  ===========================  ======================================

Every synchronizer is a ``deq_sync`` and every reset synchronizer a ``deq_reset_sync``. Register
reads of rx status come from these core-side copies, so a read never waits on a stopped clock.

Arrival phase detector and chain delay
--------------------------------------

In every core cycle the detector takes d = (``wptr_core`` - hub word count) mod 1024. A window
runs from one hub phase 0 to the next, 6,875 cycles. Because 6144 and 6875 share no factor, the
NCO phase takes every value 0 to 6874 exactly once in a window, so the sampling phases cover a
word evenly and a frequency-locked link gives no bias. Each sample is taken relative to the
window's first one and must lie within -8 to +7 words of it. A window with a sample outside that
range is discarded, not clamped, because a ready port moves both pointers together and stays
within 3 words. The 17-bit sum is multiplied by 4881/2^25 (2^25/6875 is 4880.6, and the error is
at most 0.15 LSB), and the window result is::

    Delta = sum / 6875 - 6874 / 13750        (13.8 words, mod 1024, rounded half up)

Delta is updated 3 cycles after its window closes. The marker then places it in the hyperframe::

    Dfine = (marker_addr - Delta) mod 1024 + L / 4 - C_SYNC

``C_SYNC`` = 896 (3.5 words) is the fixed latency from the partition's rx pin register to the
pointer that the detector compares, less the lag of the partition's hub grid. The Gray pointer
passes the marker address 3 words after the pin register takes the marker, sampling a stepping
pointer adds half a word, and ``wptr_core`` trails the first synchronizer flop by two core cycles,
5.287 words in all. The partition's registered hub count trails ``hub_ref`` by two core cycles,
1.789 words, and that is taken off. The hub word count at ``marker_event``, less the known
crossing latency, is a coarse arrival time that resolves the 1,024-word ambiguity. The chain
delay D is the value congruent to Dfine mod 1024 nearest the coarse one.

D is measured from the start of hub word 0 of a hub hyperframe, on the hub grid of ``hub_ref``,
to the ``clk_rx`` edge at which the partition's pin register captures the raw word that carries
the K28.5, plus L/4 word. It is published with ``chn_delay_valid`` 2 cycles after each marker
event while the port is ready. The marker toggle reaches ``marker_event`` 4 core edges after it
flips, and the held registers are captured a cycle before the event, so the marker address is
valid with it. The marker that completes a lock is not passed on, so the first event comes one
hyperframe after lock. Hop count and sum are built in the rx domain as the records arrive, and
the core captures them directly from the rx registers, which hold from the marker until word 1
of BF 1. Chain delays are compared as unsigned numbers, so every chain must have D + L_MIN +
GUARD below one hyperframe.

Read path and unpack
--------------------

The hub sample strobe paces the output. Each strobe outputs one sample of carrier (slot mod 4).
The unpacker asks for words so that it holds every carrier's window and ``UNPACK_LEAD`` = 13
samples beyond it, counting each requested word's samples in advance so that the lead never
overshoots. Reads average 32 words a basic frame, 0.8937 of the core cycles. Control words (index
0 and 1, known from the read address) are read and dropped, and payload words are unpacked in
order. Each carrier keeps a window of INTERP_ORDER + 1 consecutive samples for the Farrow, and
output starts on a carrier 0 strobe once the windows hold their full lead.

The read pipeline has a fixed latency in every stage:

=================================================================  ===============
Stage                                                              Core cycles
=================================================================  ===============
read address register, wired straight to ``B_ADDR`` (bank decode
the only gate after it), macro, capture beside ``B_DOUT``, bank
mux register (word request to word valid)                          4
word into the sample store                                         2
``hub_strobe_q`` to the taps                                       1
Farrow to the ``ul_*`` pin registers (FARROW_LATENCY)              6, 9 or 11
=================================================================  ===============

From ``hub_strobe`` at the partition pin the sample reaches the ``ul`` pins FARROW_LATENCY + 1
cycles after the pin register takes the strobe, 10 cycles for the cubic. The top adds one
register at each end, so a sample is at the ``deq_top`` pins FARROW_LATENCY + 3 cycles after the
``hub_ref`` update that made its strobe. ``wptr_core`` trails the Gray register by 3 core cycles.

An integer step never moves the read address. A step of +1 (one more sample of delay) holds
consumption for one sample of every carrier, which is four strobes, and the windows are used
again. A step of -1 waits until the extra sample set is stored, consumes it in spare cycles
(cycles without a strobe, 10.6% of all), and each window advances by two at its next output.
There is at most one step a sample set. The step and the phase travel down the pipeline with the
data, so a window move and a phase change fall on the same output sample.

Farrow interpolator
-------------------

The taps are 15-bit signed and go to the Farrow newest first: for the cubic xm1 = x[n+1],
x0 = x[n], x1 = x[n-1] and x2 = x[n-2] of one carrier. On these taps the polynomial in +mu gives
the value mu samples before x0, so the output is the value at n - m/4096 and the Farrow phase m
is the servo's delay phase p itself. Arithmetic shifts (>>>) round toward minus infinity, and the
phase enters each product as a 13-bit signed operand. The cubic (``INTERP_ORDER`` = 3)::

    k3 = -xm1 + 3*x0 - 3*x1 + x2
    k2 = 3*xm1 - 6*x0 + 3*x1
    k1 = -2*xm1 - 3*x0 + 6*x1 - x2
    h1 = (k3 * m) >>> 12
    h2 = ((h1 + k2) * m) >>> 12
    h3 = ((h2 + k1) * m) >>> 12
    y  = x0 + ((h3 * 21845) >>> 17)

The quadratic (``INTERP_ORDER`` = 2) uses taps x0 = x[n], x1 = x[n-1] and x2 = x[n-2]::

    k2 = x0 - 2*x1 + x2
    k1 = -3*x0 + 4*x1 - x2
    h1 = (k2 * m) >>> 12
    h2 = ((h1 + k1) * m) >>> 12
    y  = x0 + (h2 >>> 1)

The quartic (``INTERP_ORDER`` = 4) uses taps xm1 = x[n+1] to x3 = x[n-3], scaled by 24, in the
same Horner pattern, with y = x0 + ((h4 * 5461) >>> 17). Its weights on the taps xm1, x0, x1, x2
and x3 are:

============  ===========================
Coefficient   Weights
============  ===========================
k4            1, -4, 6, -4, 1
k3            -6, 20, -24, 12, -2
k2            11, -20, 6, 4, -1
k1            -6, -20, 36, -12, 2
============  ===========================

In every order y is saturated to 15 bits signed, and the final constant is a shift-add.

=====  =====================  ================  ===================================
Order  Multiplier inputs      Products (bits)   Arithmetic error against the
       (bits, by step)                          exact polynomial (LSB)
=====  =====================  ================  ===================================
2      17, 18                 29, 30            -2.0 to 0
3      18, 19, 19             30, 31, 31        -2.06 to +0.56
4      19, 21, 21, 22         31, 33, 33, 34    -3.56 to +2.39
=====  =====================  ================  ===================================

For a 12,000 LSB tone the cubic's error stays within 2.69 LSB at 1/128, 3.10 LSB at 1/32 and
9.29 LSB at 1/16 cycle a sample.

Delay convention and servo
--------------------------

The servo's command is a delay in carrier samples, d = N + p/4096, with N the signed integer
offset and p the 12-bit servo phase (register OFFSET). A larger d is more delay. In carrier c's
sample slot k, counted along the hub grid, the port outputs the interpolated source value at
position k - d. The base tap x0 is source sample k - N and the Farrow phase is p, so the output
lies from 0 to just under one sample before x0. ``ul_sof`` is high on the output whose x0 is
carrier 0, set 0 of BF 0 (the marker's sample).

The error is measured at the output once per basic frame, on the output whose x0 is carrier 0,
set 0 of a basic frame, which is tagged down the pipeline with its BF number b. Its output time
is the time at which source position 32b passes the partition's ``ul`` pins::

    output time = (W - 32*b) mod 8192 + 4*p/4096 + L_PIPE_OUT        (13.8 words)

W is the hub word count of the slot in which that output is taken into the taps, counted in the
partition after its ``hub_*`` pin registers. ``L_PIPE_OUT`` is FARROW_LATENCY core cycles plus the
mean lag of a strobe edge behind its slot::

    L_PIPE_OUT = (FARROW_LATENCY x 6144 + 3071.5) / 6875 words
               = 8.488 words (2173) cubic, 5.809 (1487) quadratic, 10.277 (2631) quartic

The partition's hub count trails the ``hub_ref`` grid by two core cycles, so on that grid an
output reaches the partition's ``ul`` pins 1.787 words after its output time, the same for every
port. The error is e = target - output time, taken signed mod 8192 and clamped to +-512 words.
Counted in 1/1024 word it is already in 1/4096 sample. The filter updates::

    I <= I + e * 2^-ki_shift          (16 fraction bits)
    C  = I + e * 2^-kp_shift          (12 fraction bits: N and p)

kp_shift = 15 turns the proportional path off. The defaults are kp_shift = 15 and ki_shift = 1
(PORT_CTRL reset 0x11F). The plant is a pure delay of one measurement, so the integrator alone
halves the error every basic frame, and a proportional term only adds ringing. The integrator,
the command and the applied offset count modulo 4,096 samples and wrap, because slips move the
delay without a step and only the gap between command and applied offset matters. A new offset
is out 4 cycles after the measurement. The applied offset follows the command one step at a time.

The servo stops stepping toward a fill limit while the fill is below ``LIMIT_LOW`` = 52 or above
``LIMIT_HIGH`` = 960 words, and reports that as the at-limit status. The integrator holds only
while the error pushes toward a step still owed or toward a flagged limit. An error the other way
is integrated, which frees a step left waiting after the target has moved. When the port becomes
ready the integrator, the command and the applied offset restart from 0. While ``chn_target`` is
0 the chain compare holds no target yet, and the servo takes no measurement.

The step rates bound the settling time whatever the gains. Steps of +1 can follow one a sample
set (30 words of fill a basic frame), while steps of -1 are limited by the spare cycles to about
0.9 a basic frame (3.4 words). With the defaults the RTL settles as follows:

====================================================  =============================
Case                                                  Settling
====================================================  =============================
target step of +10 samples                            error halves every BF, none
                                                      left after about 15 BF
target step of -10 samples                            below 1 sample after 12 BF,
                                                      zero after about 22 BF
re-centring, E = 450 words                            12 BF to 0.01 sample
re-centring, E = 896 words                            15 BF
re-centring, E = 0                                    130 BF (34 us)
====================================================  =============================

No case overshoots. Once settled the output time is within 1/4096 sample of the target, and two
ports on one target have the same N and phase, so the arithmetic adds no misalignment.

A fixed target cannot be held against a recovered clock that is off frequency. Slips keep the
buffer bounded, and the latency is restored only when the target follows that port's own delay,
for example when it is the longest chain.

Slip control
------------

The fill is (``wptr_core`` - read address) mod 1024, registered once. Its window is
``FILL_MIN`` = 40 to ``FILL_MAX`` = 976 words. A slip is decided while word 31 of a basic frame is
read. Below the window the next read starts 32 words earlier (a repeat slip), and above it 32 words
later (a drop slip), so the unpacker always receives whole frames. Slips happen, and are counted,
only while the port is ready and its slip enable is set.

Port ready
----------

Each port has a core-side ready flag. It is cleared by ``rst_rx_n`` (asynchronously, through
``rst_rxc_n``), by a loss of lock, and by a watchdog when ``wptr_core`` has not changed for 8 core
cycles or no marker event has arrived for ``MARKER_TIMEOUT`` = 18,432 core cycles. That is above
the gap of 18,333 cycles that one missed marker leaves, so a single miss does not fire it. The flag
rises 3 core edges after a marker event seen while the link is locked and the pointer moving, and
the read address is re-centred on that edge to the frame boundary nearest ``wptr_core`` - 512,
without counting a slip. ``chn_ready`` is the flag through one more register.

While the flag is clear the port ignores its pointer, marker and fields, freezes its servo and
slip counters, mutes its uplink (every ``ul_*`` output 0) and shows ``chn_ready`` low, so the top
drops it from the chain compare. The marker and false-marker synchronizers are cleared by the rx
reset seen in the core, so the toggle's drop during an rx reset never looks like a marker.

Hub frame reference
===================

``hub_ref`` keeps a 13-bit NCO accumulator, reset to 0. In every core cycle s = acc + 6144, and
when s >= 6875 the accumulator becomes s - 6875 and a strobe is given, otherwise it becomes s.
Strobes thus average 6144 in 6875 cycles, the 122.88 MHz word rate. ``hub_phase`` is the
accumulator after the update, and acc/6875 is the fraction of a word by which the strobe lags
its ideal slot time.

Each strobe advances the slot (0 to 31), at its wrap the BF number (0 to 255), then the
hyperframe (0 to 149) and the BFN (0 to 4095). The counters reset to 0 and hold the position of
the next strobe, so the first strobe after reset is slot 0 of BF 0 of hyperframe 0, and
``hub_hf_start`` marks slot 0 of BF 0. The hub word count is BF * 32 + slot. Slot 4k + c carries
carrier c's sample set k. The update register of ``hub_ref`` drives ``hub_*`` to all four
partitions, so every port sees the same hub timing.

Outputs are counted on this slot grid. The jitter of up to one core cycle of a strobe against its
ideal slot time is common to all ports.

Chain compare
=============

The chain compare serves the four ports with one datapath in a fixed round of 16 cycles. For each
port, on ``chn_delay_valid``:

* The measurement is repeated when it differs from the port's previous one by at most
  TOLERANCE (default 64, 0.25 word). The first measurement after the port becomes ready has no
  previous one and is never repeated.
* The first repeated measurement loads the average D_avg, and later ones update
  D_avg <= D_avg + (D - D_avg) >>> 2, which rounds down and can stay up to 3 LSB below the latest
  measurement.
* A measurement that is not repeated changes neither the average nor the qualification. It only
  becomes the previous measurement, so one corrupted marker changes nothing.
* A port is qualified while it is ready, enabled (``CTRL.port_en``) and has an average. A port
  that is not ready loses its history, so after it returns its first repeated measurement loads
  D_avg again.

The reference is the shortest qualified D_avg. A qualified port is out of reach when
D_avg > shortest + E_MAX - GUARD. It is flagged, left out of the longest, and given its own target
D_avg + L_MIN, which is the limit of its range. GUARD is subtracted because the shortest port's
equalization is the spread plus GUARD, and it must stay within E_MAX.

The raw target is the longest D_avg of the qualified ports in reach, plus L_MIN and GUARD, or
TARGET_MANUAL in manual mode. The common target moves as follows:

* When no target is held yet, it loads the raw target directly.
* When a port joins the qualified set and the raw target is more than 4 words above the common
  target, the common target takes the raw target at once, because slewing up would hold the
  joining port below its own minimum latency.
* Every other move (drift, GUARD, TARGET_MANUAL or CTRL changes, a port leaving) is slewed by
  4 words (one carrier sample) at each hub hyperframe start, and the target takes the raw value
  once it is within 4 words.
* With no qualified port in reach and manual mode off, the common target holds.

All four ``chn_target`` update on the same edge. A port's ``chn_target`` is the common target,
or its own limit when it is out of reach. A port that is not qualified still receives the common
target. With a target the servo drives the port's output time, so a port's equalization E
follows from::

    target = D + L_MIN + E,    0 <= E <= E_MAX

Pass-through bus
================

The downlink broadcast from the head-end interface (north) to the transmit framers (south) is 128
bits plus valid on the core clock. ``bus_pipe`` captures it in stage 1 and stage 2 drives the
outputs, so a word appears on ``bus_out`` exactly two cycles after it was on ``bus_in``, inside
the three-cycle budget. The valid flops always clock. The data flops are clock-gated by
``deq_clock_gate`` on valid, so ``bus_out_data`` holds the last word while ``bus_out_valid`` is low.
Gating 256 data flops on valid saves most of the bus's clock power when the broadcast is sparse.

Memories
========

Each partition has four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um, 96,267 um2,
metal up to Metal4, every signal pin on one long edge) behind the wrapper ``deq_sram_2p``. Port A
writes on ``clk_rx`` and port B reads on ``clk_core``. The wrapper ties the BIST inputs inactive,
the bit masks to all ones and ``A_DLY`` and ``B_DLY`` to 1. The macro has no conflict handling,
which the slip window covers.

========================================  ==================  ==================
Macro timing (from the kit's Liberty)     slow 1.08 V 125 C   fast 1.32 V -55 C
========================================  ==================  ==================
``B_CLK`` to ``B_DOUT``                   5.25 to 5.50 ns     (not limiting)
``A_DIN`` hold                            1.03 ns             0.40 ns
========================================  ==================  ==================

With 5.3 ns of clock to output, 7.272 - 5.3 - 0.22 leaves about 1.7 ns for the route and setup of
the capture registers, so read data is captured beside the pins and the bank mux follows in the
next cycle. Hold repair at ``A_DIN`` costs about 1,350 buffers (estimate),
a quarter of the hold-buffer allowance. The kit's fast model is characterized at -55 C, not at
the -40 C of the cell corner, so fast-corner figures at the macros are estimates.

Main sizes and margins
======================

Buffer depth
------------

1,024 words x 8.138 ns = 8.33 us of raw frame words, which is 32 basic frames.

Slip window and equalization range
----------------------------------

The macros do not resolve a read and a write of one address on unrelated clocks, so one basic
frame (32 words) is kept between the read and write addresses at each end of the window. Within a
frame the fill ripples by about +-2 words, and ``wptr_core`` lags the write pointer by about
3 words, which makes the true fill larger than the measured one. We add 8 words at the low end
and 16 at the high end::

    FILL_MIN   = 32 + 8          = 40 words
    FILL_MAX   = 1024 - 32 - 16  = 976 words

The servo stops stepping toward a limit before the slip decision can see it::

    LIMIT_LOW  = FILL_MIN + 12   = 52 words
    LIMIT_HIGH = FILL_MAX - 16   = 960 words

At E = 0 the lowest fill of a frame is 54 words, 2 words above ``LIMIT_LOW``, and the fill moves
by about 6 words within a frame. At E = 896 words it peaks at 956, below ``LIMIT_HIGH``::

    E_MAX = 896 words = 7.29 us

Minimum through latency
-----------------------

L_MIN is the output time minus D of a port whose equalization E is zero, with the lowest fill of
a frame at 54 words. The RTL measures 93 words (757 ns) for the cubic, 87 for the quadratic and
95 for the quartic, and ``deq_pkg`` holds these values. The parts of the cubic figure are
approximately:

==============================================================  =============
Part                                                            Words
==============================================================  =============
rx pin register to ``wptr_core`` on the partition's hub grid    3.5
lowest fill at E = 0                                            54
samples held ahead of x0 (one newer tap and the lead of 13),
with the control words among them                               about 19
word request to the sample store (6 core cycles)                5.4
strobe to taps and Farrow to the ``ul`` pins (``L_PIPE_OUT``
and one core cycle)                                             9.4
total                                                           about 91
==============================================================  =============

The 2-word gap to the measured 93 is the ripple of the fill and of the lead within a frame. A
value that is too small makes the longest port's fill reach ``LIMIT_LOW`` with a GUARD of zero.

Equalization accuracy
---------------------

The detector sees every hub phase once a window, so its own resolution is 1/6875 word (1.2 ps).
The result is rounded to 13.8, within 1/512 word. A sample whose core edge falls in the aperture
of a synchronizer flop near a write edge may resolve either way, which moves the mean by at most
the aperture over Tw, about 0.012 word for 100 ps. The byte lane adds an exact quarter word. A
frequency offset f of the recovered clock moves the pointer by 9,216 x f words between the
centre of a window and the latest marker that uses it, 0.09 word at 10 ppm. The clock insertion
delays of the four partitions differ by well under 0.2 ns (estimate, 0.025 word). The sum stays
below 0.15 word, and the specification promises, for links within 10 ppm of the hub word rate:

* The difference between two ports' chain delays D, and the change of one port's D when its
  chain changes, is within 0.25 word (2.03 ns) of the true value.
* Once settled, every port's output time is within 0.25 word of its ``chn_target``, so two ports
  with the same target output the same source position within 0.25 word in every hub slot.

On the RTL with frequency-locked clocks the measured D is within -0.0025 to +0.0015 word of the
true delay (0.0013 rms) over the four byte lanes, four rx clock phases and D from 3 to 8,190
words, which is within 1 LSB. At 100 ppm the Delta in use is 25 to 75 us old, and D is off by 0.3
to 0.9 word.

With the 7.272 ns core period of simulation, a recovered clock is frequency-locked at
7.272 x 6875/6144 = 8.1372 ns. The nominal 8.138 ns is then 97 ppm slow, which moves D by 0.8 word
a hyperframe and breaks the first promise.

Throughput
----------

While a port is ready, ``ul_valid`` is high exactly in the cycles of the hub strobes, delayed by a
fixed latency, through steps and slips alike. That is 6144/6875 = 0.8937 samples a core cycle
(122.88 Msps), or 8,936.7 in 10,000 cycles. Any 10,000 consecutive cycles hold 8,936 or 8,937
strobes, and the goal is at least 8,936 for the least of the four ports.

Slip rate
---------

A recovered clock that is f away from the hub word rate changes the fill by 8,192 x f words a
hyperframe (0.82 word at 100 ppm). At a window limit, one slip follows every 32/(8,192 x f)
hyperframes, which is 39 hyperframes (2.6 ms) at 100 ppm.

Clocks, modes, resets and scan
==============================

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 12 20

   * - Clock
     - Top port
     - Partition port
     - ``func``
     - ``shift``
     - Uncertainty setup / hold
   * - core
     - ``clk_core``
     - ``clk_core``
     - 7.272 ns (137.5 MHz)
     - 40 ns
     - 0.22 / 0.05 ns
   * - recovered, one a port
     - ``clk_rx0`` to ``clk_rx3``
     - ``clk_rx``
     - 8.138 ns (122.88 MHz)
     - 40 ns
     - 0.25 / 0.05 ns

The recovered clocks are asynchronous to the core and to each other, so five clock domains meet
in the block and every crossing goes through a ``deq_sync``. There is no clock mux and no
divided clock. In ``shift`` the tester drives every clock port at 25 MHz with ``scan_en`` and
``test_mode`` high. Clock gates are ``deq_clock_gate`` (kit cell ``sg13g2_slgcp_1``) with the
test enable driven by ``scan_en``.

Each clock domain has its own asynchronous, active-low reset (``rst_core_n``, ``rst_rx0_n`` to
``rst_rx3_n`` at the top, ``rst_core_n`` and ``rst_rx_n`` in the partition). A reset is asserted
at once and released through a two-flop ``deq_reset_sync`` in its own domain, which ``test_mode``
bypasses. The top passes its reset pins unchanged to the partitions, and every level synchronizes
them itself, so the top and the four partitions leave core reset on the same edge. What a reset
of one domain alone does is given in the Vacaville-DEQ interface.

Scan is full scan with ``sg13g2_sdfrbpq`` flops and one chain for each clock domain at each
level, 13 in all. No chain crosses a domain, so no lockup latch is needed (latches are off the
approved list), and no chain ends on the first stage of a synchronizer. Chains are stitched by
location after global placement. The RTL carries the scan ports with ``scan_out`` = ``scan_in``,
and scan insertion replaces that.

Every partition signal port is a register right behind its pin. The top registers the rx links
and uplinks again at its own pins and takes ``hub_*``, ``chn_*`` and ``cfg_*`` through registers in
its units, so every top route between two registers has a whole period. The longest, about 1.7 mm
for a link that crosses the other column, has 8.138 - 0.25 = 7.9 ns. Flat timing of the four
partitions and the top, by our own script, is the final judge.

Floorplan
=========

Partition
---------

The partition core is sized at 53% utilization on the final database, with the four macros
counted, from the cell area after clock tree and repair (about 1.2 times the synthesized area).
At the present estimate of 330,000 um2 synthesized::

    core area = (1.2 x 330,000 + 4 x 96,267) / 0.53 = 1,473,700 um2
    core      = 1,487 x 991 um (3:2)
    die       = core + 15 um east and west + 10 um north and south = 1,517 x 1,011 um

The margins are in the same 3:2 proportion, so the die is 3:2 as well. These figures are
estimates and are corrected from the first synthesis, after ``INTERP_ORDER`` is set.

All signal pins sit on the inner edge, a long edge, with the rx pins at its east end, the uplink
pins at its west end and ``hub_*``, ``chn_*``, ``cfg_*``, clocks, resets and scan between. The
partition is built in bands away from that edge:

=============  ============  ========================================================
Band           Depth (um)    Contents
=============  ============  ========================================================
band 1         about 600     receive, phase detector, servo, hop delay, Farrow,
                             registers, along the inner edge
strip B        136.97        two macros flipped so their pins face band 2, with a
                             gap of about 50 um for about 125 links to band 2
band 2         about 110     write data and address fan-out, read address register,
                             capture registers and bank mux, between both pin rows
strip A        136.97        two macros along the outer edge, pins facing band 2
=============  ============  ========================================================

The bands add up to 984 um in the 991 um core. A macro row is 2 x 702.83 + 50 = 1,456 um, which
leaves 31 um of clearance in the 1,487 um core. Partitions route signals on Metal1 to Metal5.
Their grid is on Metal5 and TopMetal1, with the supply pins on TopMetal1, and Metal5 straps cross
the macros' Metal4 supply pins.

Top
---

The top is a 3:2 outline, wider than tall. The partitions form a 2 x 2 array, ``u_port0``
north-west, ``u_port1`` north-east, ``u_port2`` south-west and ``u_port3`` south-east. The north
pair is placed R0 and the south pair MX, so every inner edge faces a middle strip that runs the
full width, and every partition keeps its rx pins at its east end.

=================  ============  =========================================================
Region             Size (um)     Contents
=================  ============  =========================================================
middle strip       180 high      ``hub_ref``, ``chain_compare``, both ``bus_pipe`` stages,
                                 ``hub_*``, ``chn_*`` and ``cfg_*`` links, rx and uplink routes
vertical channel   60 wide       pass-through bus north and south of the strip, core clock
west region        120 wide      ``reg_port`` and its pin registers at the north end,
                                 ``ul_retime`` beside the uplink pins
east region        120 wide      ``rx_retime`` beside each link's pins
north, south       10 high       plain channels
=================  ============  =========================================================

With 3:2 partition dies the outline is 3:2 only if channel + 2 x side region = 1.5 x (middle
strip + 2 x margin). A 60 um channel, 10 um margins and a 180 um strip give side regions of
120 um, and at the present estimate::

    width  = 2 x 1,517 + 60 + 2 x 120 = 3,334 um
    height = 2 x 1,011 + 180 + 2 x 10 = 2,222 um

The middle strip is sized by its wires. Beside the channel it is crossed by the rx links of the
west column and the uplinks of the east column (144 wires) and, further out, by the far column's
links, 264 to 378 wires in all. Metal3 and Metal5 have a 0.48 um pitch, so 180 um gives 750
horizontal tracks, and between half and two thirds of them (375 to 500) are usable for crossing
wires once cell pins and vias are served. Only the largest wire count exceeds the lower figure,
by three tracks. If the requirement's 11,000 top cells sat in the strip alone it would be about 46%
dense, and the side regions take the register port and the retiming out of it.

The side regions and the middle strip hold logic and are not plain channels. Every plain channel
is at most 60 um wide. The vertical channel carries 129 bus wires and the core clock on Metal2
and Metal4 (0.42 um pitch, 142 tracks each). The register port enters on the north edge at the
west end and stays in the west region, so the north channel carries only the bus and the core
clock. The top routes to TopMetal1, and TopMetal2 is power only.

=============  =========================================================================
Edge           Pins
=============  =========================================================================
east           receive links ``rx0`` to ``rx3`` with their clocks and resets, port 0 at the north
west           uplinks ``ul0`` to ``ul3``, port 0 at the north
north          ``bus_in_*`` over the channel, ``clk_core`` and ``rst_core_n`` beside it,
               register port at the west end
south          ``bus_out_*`` under the channel, scan and test pins
=============  =========================================================================

=================  ==================  =====================
Interface          External delay      Left inside (setup)
=================  ==================  =====================
receive links      3.3 ns input        4.59 ns
uplinks            3.3 ns output       3.75 ns
register port      3.6 ns each way     3.45 ns
pass-through bus   4.0 ns each side    3.05 ns
=================  ==================  =====================

The figure left inside is the period less the external delay and the setup uncertainty. Every
such path ends or starts at a register beside its pin, except the bus. Each bus leg runs about
1.1 mm from its edge to the middle strip, where both stages sit, and needs buffering at about
3 ns a millimetre.

Power and IR drop
=================

The supply nets are ``VDD`` and ``VSS``, and the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` join
them. Because the drops of the two levels add, the static IR-drop limit of 2% a rail is shared:

=========  ====================================================  ========  ===============
Level      Measured from                                         Limit     At 1.20 V
=========  ====================================================  ========  ===============
partition  its TopMetal1 supply pins to every cell and macro     1.2%      14.4 mV
top        TopMetal2 feed points to the partitions' TopMetal1    0.8%      9.6 mV
=========  ====================================================  ========  ===============

The partition grid has Metal1 rails, Metal5 straps and TopMetal1 straps that are also its supply
pins. The top's TopMetal2 straps cross those pins and feed the top's own regions through
TopMetal1. Static IR drop is computed with the activity of the sustained workload.

Constants set from the RTL
==========================

These ``deq_pkg`` values follow from the pipeline and are verified against the RTL.

======================  ==============================================  ================================================
Name                    Meaning                                         Value
======================  ==============================================  ================================================
``FILL_MIN``            slip window, low end                            40 words
``FILL_MAX``            slip window, high end                           976 words
``LIMIT_LOW``           servo stops stepping down                       52 words
``LIMIT_HIGH``          servo stops stepping up                         960 words
``E_MAX``               usable equalization range                       896 words (229,376)
``L_MIN``               output time minus D at E = 0                    87, 93, 95 words
``L_PIPE_OUT``          output slot to the partition's ``ul`` pins      5.809, 8.488, 10.277 words (1487, 2173, 2631)
``C_SYNC``              rx pin register to the detector's pointer       3.5 words (896)
``MARKER_TIMEOUT``      watchdog on marker events                       18,432 core cycles
``UNPACK_LEAD``         samples held beyond the taps                    13
FARROW_LATENCY          taps to the ``ul`` pin registers                6, 9, 11 cycles
L_UL                    ``hub_ref`` update to the top's ``ul`` pins     9, 12, 14 cycles
kp_shift                reset value of PORT_CTRL[3:0]                   15 (proportional path off)
ki_shift                reset value of PORT_CTRL[7:4]                   1
======================  ==============================================  ================================================

Where three values are given they are for ``INTERP_ORDER`` 2, 3 and 4, and values in parentheses
are the 13.8 codes.
