==================
Vacaville-DEQ plan
==================

Vacaville-DEQ is the cascade delay equalizer of a four-port DAS hub. Each port takes the raw
32-bit word stream of one cascade chain on that link's recovered clock, measures how far the
chain's hyperframe markers lag the hub frame reference, and delays the chain's uplink samples so
that all four uplinks reach the combiner at one latency. Coarse delay is held in an SRAM elastic
buffer and fine delay is applied by a Farrow interpolator. A chain compare at the top picks the
common latency from the longest chain.

The block is built on IHP SG13G2 with the yield-approved cell list, at 137.5 MHz core. One partition,
``deq_port``, is hardened and placed four times (``u_port0`` to ``u_port3``) in the top,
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
     - Cells (2.0 synthesis)
   * - ``rx_frontend``
     - port
     - rx
     - pin registers, byte-lane alignment, K28.5 search and lock, frame word index, hop records
     - 920
   * - ``ebuf_write``
     - port
     - rx
     - write address and data to the four macros, Gray write pointer, marker registers
     - 164
   * - ``ebuf_read``
     - port
     - core
     - read address, bank decode, read capture, bank mux, fill, slip control, port ready
     - 1,102
   * - ``iq_unpack``
     - port
     - core
     - payload words to 30-bit samples, carrier windows, integer steps
     - 4,187
   * - ``farrow``
     - port
     - core
     - Farrow interpolator, I and Q in parallel, carriers time-shared
     - 5,995
   * - ``pi_servo``
     - port
     - core
     - output-time error, PI filter, integer offset and 12-bit phase
     - 1,904
   * - ``hop_delay``
     - port
     - core
     - arrival phase detector, chain delay, hop records
     - 1,585
   * - ``port_regs``
     - port
     - core
     - port registers and status crossings
     - 565
   * - ``hub_ref``
     - top
     - core
     - sample NCO, slot, basic-frame, hyperframe and BFN counters, lock to ``tx_hf_sync``
     - 3,468
   * - ``chain_compare``
     - top
     - core
     - qualification and averaging of chain delays, targets
     - 4,918
   * - ``reg_port``
     - top
     - core
     - register port, global registers, links to the partitions
     - 1,393
   * - ``bus_pipe``
     - top
     - core
     - pass-through bus, two flop stages
     - 441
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

The cell counts are those of the release 2.0 synthesis at ``INTERP_ORDER`` 2 (``make synth`` at
commit d527948), with the partition's cells mapped for area and the top's for delay. A partition is
16,507 cells with its pin registers, reset synchronizers and macro wrappers, against the
requirement's 17,000, and the top's own logic is 10,541 cells against 11,000. The interpolator order
(2 to 4, in ``deq_pkg``) is the sizing parameter, and order 2 is the order nearest 17,000 cells. The
first synthesis of release 1.0 (``runs/synth_first.rst``) mapped cells for delay and gave 28,324
cells a partition. How release 2.0 came down from there, unit by unit, is given in section Area
recovery. No size is reached by padding.

Every arithmetic unit finishes in a fixed number of cycles whatever its operands, and every
multiplier is ``booth_mul`` (radix-4 Booth partial products, a Wallace tree with Dadda's column
heights, final adder), as in *A Floating Point Arithmetic Unit for a Static Scheduling and
Compiler Oriented Multiprocessor System ASCA*, section II. The Farrow has ``INTERP_ORDER`` of them
a rail, which is 4, 6 and 8 for orders 2, 3 and 4, and the phase detector has one (17 by 14 bits,
one stage) for its division by 6,875. That one is marked ``(* inline *)`` and flattened into its
parent by synthesis, so that its constant operand folds into the Booth recoding. The servo and
the chain compare have none, because their gains and quarter steps are shifts.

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

=========================  ==============================  ======================================
Signal                     Crossing                        Core-side result
=========================  ==============================  ======================================
write pointer              Gray code, two flops, two       ``wptr_core`` (binary)
                           registers
marker toggle              two flops, edge detect, four    ``marker_event`` pulse
                           registers
marker registers           held, captured on the edge      marker address, lane, hop records
                           detect
``rx_locked``              two flops                       locked copy
false-marker toggle        two flops and edge detect       sticky status bit
``rst_rx_n``               reset synchronizer on core      ``rst_rxc_n``, asserted at once
port ready flag            two flops                       ``ready``, the only copy in use
=========================  ==============================  ======================================

Every synchronizer is a ``deq_sync`` and every reset synchronizer a ``deq_reset_sync``. Register
reads of rx status come from these core-side copies, so a read never waits on a stopped clock.

An rx reset changes the Gray pointer, the marker toggle and the held registers at once, and it
clears the port ready flag asynchronously through ``rst_rxc_n``. The flag is therefore
synchronized like any other crossing, and the data crossings are delayed so that a clearing flag
always reaches the core logic first:

* Let ``rst_rx_n`` fall in the cycle that ends at core edge 1. The flag's synchronizer output is
  low by edge 3, even if its first flop resolves late, so logic sees the flag low from edge 4 on.
* A changed pointer can enter the first synchronizer flop at edge 1. ``wptr_core`` takes it at
  edge 4 and logic sees it from edge 5 on.
* A capture of the held registers at edge 1 or later can hold cleared values. The event that
  goes with it is loaded three edges after the capture, so logic sees it from edge 5 on.

The false-marker toggle only sets a status bit, and its synchronizer is cleared by ``rst_rxc_n``
so that the toggle's drop in an rx reset is not taken for a false marker. The marker toggle's
synchronizer, its edge detect and the register that enables the capture are cleared the same
way, by ``rst_rxc_n`` as well as the core reset. The toggle and the core copy of ``rx_locked``
cross through synchronizers of their own, so their drops in one rx reset can reach the core logic
in either order; clearing the toggle's path at once, before either drop is seen, is what keeps
the drop from being taken for a marker (section Arrival phase detector and chain delay).

Arrival phase detector and chain delay
--------------------------------------

In every core cycle the detector takes d = (``wptr_core`` - hub word count) mod 1024. A window
runs from one hub phase 0 to the next, 6,875 cycles. Because 6144 and 6875 share no factor, the
NCO phase takes every value 0 to 6874 exactly once in a window, so the sampling phases cover a
word evenly and a frequency-locked link gives no bias. Each sample is taken relative to the
window's first one and must lie within -8 to +7 words of it. A window with a sample outside that
range is discarded, not clamped, because a ready port moves both pointers together and stays
within 3 words. A window also counts only when the port is ready from its first cycle to its
last. The 17-bit sum is multiplied by 4881/2^25 (2^25/6875 is 4880.6, and the error is at most
0.15 LSB), and the window result is::

    Delta = sum / 6875 - 6874 / 13750        (13.8 words, mod 1024, rounded half up)

Delta is updated 3 cycles after its window closes. The marker then places it in the hyperframe::

    Dfine = (marker_addr - Delta) mod 1024 + L / 4 - C_SYNC

``C_SYNC`` = 1125 (4.394 words) is the fixed latency from the partition's rx pin register to the
pointer that the detector compares, less the lag of the partition's hub grid. The Gray pointer
passes the marker address 3 words after the pin register takes the marker, sampling a stepping
pointer adds half a word, and ``wptr_core`` trails the first synchronizer flop by three core
cycles, 6.181 words in all. The partition's registered hub count trails ``hub_ref`` by two core cycles,
1.789 words, and that is taken off. The hub word count at ``marker_event``, less the known
crossing latency, is a coarse arrival time that resolves the 1,024-word ambiguity. The chain
delay D is the value congruent to Dfine mod 1024 nearest the coarse one.

D is measured from the start of hub word 0 of a hub hyperframe, on the hub grid of ``hub_ref``, to
the ``clk_rx`` edge at which the partition's pin register captures the raw word that carries the
K28.5, plus L/4 word. It is published with ``chn_delay_valid`` 2 cycles after each marker event
while the port is ready, once a window has counted since the port became ready. The marker toggle
reaches ``marker_event`` 7 core edges after it flips, and the held registers are captured 3 cycles
before the event, so the marker address is valid with it. The edge detect passes a flip only while
the core copy of ``rx_locked`` is high, and the toggle's synchronizer, the edge detect and the
capture enable are cleared by ``rst_rxc_n`` as the rx reset asserts, so the toggle's drop in an rx
reset gives neither an event nor a capture: the core copies of the marker address, lane and hop
registers keep their values through an rx reset until the first marker event after the port
relocks. Only an rx reset that asserts in the core cycle that ends at a capture edge can still meet
the capture, as any asynchronous reset can meet a clock edge. The marker that completes a lock is
not passed on, so the first event comes one hyperframe after lock. Hop count and sum are built in
the rx domain as the records arrive, and the core captures them directly from the rx registers,
which hold from the marker until word 1 of BF 1. Chain delays are compared as unsigned numbers, so
every chain must have D + L_MIN + GUARD below one hyperframe.

Read path and unpack
--------------------

The hub sample strobe paces the output. Each strobe outputs one sample of carrier (slot mod 4).
The unpacker asks for words so that it holds every carrier's window and ``UNPACK_LEAD`` = 13
samples beyond it, counting each requested word's samples in advance so that the lead never
overshoots. Reads average 32 words a basic frame, 0.8937 of the core cycles. Control words (index
0 and 1, known from the read address) are read and dropped, and payload words are unpacked in
order. Each carrier keeps a window of INTERP_ORDER + 1 consecutive samples for the Farrow. The
carrier 0 strobe that finds the windows holding their full lead only primes the unpacker, and the
first output is taken at the strobe after it (carrier 1).

The windows are held in a ring of ``SETS`` sample sets, 8, 9 and 10 at orders 2, 3 and 4. A set
has one entry for each carrier, a 30-bit I/Q pair, and a 9-bit tag with the frame start flag and
the frame number. A sample is never moved once it is written. Window set s is ring set
``base + s`` (mod ``SETS``), so the window move at the boundary after carrier 3 only steps the set
pointer ``base`` by 0, 1 or 2 sets (step up, normal, step down). The core reset clears ``base``,
and a drop of ``ready`` keeps it. The word requests, the ``stored`` and ``promised`` counts, the
word gearbox, the step decision, priming and the tap registers are those of release 1.1.

Each sample is written once, into the entry of its window position. Position ``stored`` counted
from the old base is position ``stored - consumed`` counted from the new one, so the write set
``base + stored[5:2]`` does not depend on a window move in the same cycle. Both terms are below
``SETS``, and one conditional subtraction wraps the sum. Carriers 0 to 2 load the first sample of
the word. Carrier 3 loads the second sample of a two-sample word (words 16 and 31) and the first
sample otherwise, so the carrier 3 entry is also written when two samples arrive at
``stored[1:0]`` = 2. A set's tag is written with its carrier 0 sample when that sample starts a set.

Every entry and every tag set loads through its own ``deq_clock_gate`` in place of a hold mux. The
enable is made from the write set and carrier lines, which come from core-clock registers and
``ready``. The gate's test enable is the partition's ``scan_en``, so scan shift clocks every entry
and scan replacement puts every entry flop on the core clock's chain. On a consume the carrier is
picked in every set by a one-hot AND-OR, and each tap then picks its set with the one-hot decode of
``base`` turned by the tap's offset: tap j reads set ``base + INTERP_ORDER - j``, and the x0 tag
is read from the set of x0. The turns are wiring, so the pointer costs its register, its update
and one decoder.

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
``hub_ref`` update that made its strobe. ``wptr_core`` trails the Gray register by 4 core cycles.

An integer step never moves the read address. A step of +1 (one more sample of delay) holds
consumption for one sample of every carrier, which is four strobes, and the windows are used
again. A step of -1 waits until the extra sample set is stored, consumes it in spare cycles
(cycles without a strobe, 10.6% of all), and each window advances by two at its next output.
There is at most one step a sample set. The phase is loaded at the window boundary, with the step
when there is one, and both travel down the pipeline with the data (section Delay convention and
servo).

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

The coefficients are registered one cycle after the taps. Each Horner step then takes two cycles. In
the first, Booth select and the Wallace tree reduce the product by the phase to two carry-save rows,
which the multiplier's only register takes. In the second, the final adder (a Sklansky prefix) adds
the two rows, and the next coefficient is added to its sum. Each multiplier builds only the product
columns below its result's top bit (the product modulo 2^(12 + S_W), where S_W is the width of the
step's result), so its register holds the two rows over the S_W output columns and the carry into
column 12, which a short add of the low columns gives in the first cycle. At order 2 the last step
adds 2 x0 one bit wider in its second cycle, so the halving is exact and the tail cycle holds only
the halving and the saturation before the pin registers. At orders 3 and 4 the tail adds x0 x 2^17
to the scaled sum and registers only its bits above 2^17. The latency stays 6, 9 and 11 cycles
(FARROW_LATENCY). Every register and the reason for its place are listed in section Area recovery.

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
partition after its ``hub_*`` pin registers, and p is the phase in use on that output.
``L_PIPE_OUT`` is FARROW_LATENCY core cycles plus the mean lag of a strobe edge behind its slot::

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

The servo keeps the phase with its step. The unpacker takes a step at a window boundary on the
request that it sees there and raises ``step_done`` in the next cycle, and the servo counts the
step by that request. At every window boundary the unpacker loads the phase that the servo
presents, except while a step down waits for its extra set, when it keeps the phase in use. The
servo presents the command's phase with the step that brings the applied offset to the command,
and at every boundary while no step is owed. While a step is owed and not requested (at a fill
limit, or in the cycle in which the command moves), it presents the phase in use with the applied
offset. A window move and its phase change therefore fall on one output sample, and every valid
sample lies at its true position. While a step waits at a fill limit the output time holds as the
target moves on, and the port mutes at 1 word of error. OFFSET shows the command N + p/4096.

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
re-centring, E = 892 words                            15 BF
re-centring, E = 0                                    130 BF (34 us)
====================================================  =============================

No case overshoots. Once settled the output time is within 1/4096 sample of the target, and two
ports on one target have the same N and phase, so the arithmetic adds no misalignment.

A fixed target cannot be held against a recovered clock that is off frequency. Slips keep the
buffer bounded, and the latency is restored only when the target follows that port's own delay,
for example when it is the longest chain.

Alignment and muting
--------------------

A port's samples reach the combiner only while its output time is known to match its target.
The servo keeps an aligned flag (PORT_STATUS[6]) from its per-frame measurements:

* It sets after ``ALIGN_COUNT`` = 4 measurements in a row with \|e\| <= ``ALIGN_SET`` = 64
  (0.25 word), each taken with no integer step pending and with the fill inside the servo limits.
* It clears on a measurement with \|e\| > ``ALIGN_CLEAR`` = 256 (1 word), on a slip, while
  ``chn_target`` is 0 and while the port is not ready. A cleared flag also restarts the count.

The uplink carries samples only while the port is both ready and aligned, and is muted otherwise
(every ``ul_*`` output 0). The Farrow pipeline is flushed while either flag is low, so the first
sample after alignment reaches the ``ul`` pins FARROW_LATENCY + 1 cycles after its strobe, as any
other. A slip moves the output time by a whole frame, so the flag is cleared when the slip is
decided, about a frame before the moved samples reach the taps, and no sample leaves at the moved
latency. Between 0.25 and 1 word the flag holds its state, so the slow moves of the target
(4 words a hyperframe) and the servo's tracking of them do not mute an aligned port.

A muted port still takes part in the chain compare, because ``chn_ready`` follows the ready flag
alone. A port held at a servo limit cannot reach its target, so it stays muted until the target
comes within its range. At E = 0 the lowest fill is 55 to 58 words against LIMIT_LOW = 52, so a
port can align with a target up to about 6 words below its D + L_MIN.

Muting follows the servo's settling. After the port becomes ready the read address is re-centred
at a fill of about 512 words, and the uplink stays muted for the settling time in the table above
plus four frames. On the RTL the flag set 12 basic frames after the first target at E = 450
words, 28 at E = 892 words and 128 to 132 (34 us) at E = 0.

Slip control
------------

The fill is (``wptr_core`` - read address) mod 1024, registered once. Its window is
``FILL_MIN`` = 40 to ``FILL_MAX`` = 976 words. A slip is decided while word 31 of a basic frame is
read. Below the window the next read starts 32 words earlier (a repeat slip), and above it 32 words
later (a drop slip), so the unpacker always receives whole frames. Slips happen, and are counted,
only while the port is ready and its slip enable is set.

A slip never drops or repeats BF 0, the frame that holds the marker and the sample marked by
``ul_sof``. A drop due at the end of BF 255 would skip BF 0, and a repeat due at the end of BF 0
would read it twice, so either is postponed to the next frame end, where the fill is tested
again. The frame number of the word being read is the frame number at ``wptr_core``, which
each marker event sets from the marker address, less the read address's distance to
``wptr_core`` in frames. It is the same number that tags the frame for the servo. A postponed slip adds one frame of drift to the fill, 0.003 words at 100 ppm, which the margins
below cover.

Port ready
----------

Each port has a ready flag register in the core domain. It is cleared by ``rst_rx_n``
(asynchronously, through ``rst_rxc_n``), by a loss of lock, and by a watchdog when ``wptr_core``
has not changed for 8 core cycles or no marker event has arrived for ``MARKER_TIMEOUT`` = 18,432
core cycles. That is above the gap of 18,333 cycles that one missed marker leaves, so a single
miss does not fire it. The register sets 3 core edges after a marker event seen while the link is
locked and the pointer moving.

Because the rx reset clears the register at any time, no logic reads it directly. It passes
through a two-flop synchronizer, and its output ``ready`` is the port's ready flag everywhere
else, so ``ready`` rises 5 core edges after the marker event. The order of this flag against the
pointer and marker crossings is given under Crossings. While ``ready`` is low the read address
follows the frame boundary nearest ``wptr_core`` - 512, so it is re-centred there when ``ready``
rises, without counting a slip. ``chn_ready`` is ``ready`` through one more register.

While ``ready`` is low the port ignores its pointer, marker and fields, freezes its servo and slip
counters, mutes its uplink (every ``ul_*`` output 0) and shows ``chn_ready`` low, so the top drops
it from the chain compare. The watchdog status pulse is given when a watchdog cause appears while
``ready`` is high.

Hub frame reference
===================

The hub frame reference gives the ports one grid of word slots, and that grid follows the
downlink hyperframes of the transmit framers. Round-trip delays are measured on it, so a chain's
delay D counts from the instant t_hf at which the framers start a hyperframe (the start of the
K28.5 of BF 0 on their output) to the marker's arrival.

NCO and counters
----------------

``hub_ref`` keeps an NCO accumulator with 13 integer and 16 fraction bits, reset to 0. In every
core cycle s = acc + 6144 + F, where F is the loop's rate correction in 2^-16 units. When
s >= 6875 the accumulator becomes s - 6875 and a strobe is given, otherwise it becomes s. With
F = 0 the strobes average 6144 in 6875 cycles, the 122.88 MHz word rate.

Each strobe advances the slot (0 to 31), at its wrap the BF number (0 to 255), then the
hyperframe (0 to 149) and the BFN (0 to 4095). The counters reset to 0 and hold the position of
the next strobe, so the first strobe after reset is slot 0 of BF 0 of hyperframe 0, and
``hub_hf_start`` marks slot 0 of BF 0. The hub word count is BF * 32 + slot. Slot 4k + c carries
carrier c's sample set k. The update register of ``hub_ref`` drives ``hub_*`` to all four
partitions, so every port sees the same hub timing.

The hub position at a clock edge is w + acc/6875 words, where w is the word of the latest
strobe and acc the integer part of the accumulator after that edge's update. Hub word w
therefore starts acc/6875 of a word before the edge whose update makes its strobe. Outputs are
counted on this grid, and the jitter of up to one core cycle of a strobe against its slot is
common to all ports.

``hub_phase`` is not the accumulator. It is a separate 13-bit count that steps by 6144 modulo
6875 in every cycle from core reset, and it only marks the phase detector's windows, which then
stay exactly 6,875 cycles long whatever the rate correction and alignment do. Within such a
window the accumulator still covers a word evenly. At 600 ppm of correction the mean of acc/6875
over a window is within 0.0005 word of 6874/13750, which the detector assumes.

Framer sync
-----------

The framers take the pass-through bus on ``clk_core`` and give their hyperframe start on the same
clock. ``tx_hf_sync`` comes from a ``clk_core`` flop in the framers and is high for one core
cycle per downlink hyperframe, the cycle that begins at the first ``clk_core`` edge after t_hf.
The pin register of ``deq_top`` takes it at the edge that ends that cycle, the sync edge, which
lies 1 to 2 core cycles after t_hf. Line and core clocks are asynchronous, so the sub-cycle phase
spreads evenly and the mean lag is 1.5 cycles, 9,216 NCO units (1.3405 words). A sync is a cycle
in which the pin register is high after a cycle in which it was low.

The phase error of a sync is the hub position at the sync edge less 9,216 units, taken signed
modulo 8,192 words. It is positive when the hub grid leads the framers. ``hub_ref`` reads the
position in the cycle after the sync edge and acts at the sixteenth edge after it, once the
serial steps below are done. A sync within those 15 cycles is ignored.

Lock and alignment
------------------

After a core reset ``hub_ref`` is unlocked. It runs at the nominal rate with F = 0, and no target
is formed (section Chain compare), so every uplink stays muted. The loop then goes through these
steps:

* The first sync makes a hard alignment and sets ``locked``.
* While locked, a sync whose error lies within the tracking window updates the rate loop. The
  window is 7 words (48,125 units) in magnitude at the first sync after an alignment and 2 words
  (13,750 units) at every later one.
* While locked, a sync with an error outside the window makes a hard realignment and sets
  HUB_STICKY[1].
* When 18,334 core cycles (two nominal hyperframes) pass after a sync without another,
  ``locked`` clears and HUB_STICKY[0] sets. The frequency word keeps its value, the proportional
  term returns to 0, and the next sync makes a hard alignment as after reset.
* A hard alignment restarts the frequency word at the nominal rate, I = 0, when the first window
  has failed twice in a row. The exact condition is that the loop was still at stage 0 with no
  update both at this alignment and at the previous one. After tracking, that is the third
  alignment with no tracked sync between them. The first alignment after a core reset counts as
  one made in that state, and a sync loss itself changes nothing. Section Relearning gives the
  reason and the bound.

A hard alignment removes the whole error. It moves the word count by a multiple of 4 words and
pauses the NCO for the rest, less than 4 words (at most 4 withheld updates and one short one).
Each withheld update counts as 6,144 units of the rest, so the rate correction of up to 4 withheld
updates stays in the grid. The first of them still runs at the proportional term of the last
tracked sync, so this is at most 16 units (0.0023 word) after an alignment from the unlocked state
and at most 22 units (0.0032 word) at a realignment. The partitions label each strobe's carrier by counting strobes from ``hub_hf_start``, and a move by a
multiple of 4 keeps that order, with no strobe lost or repeated. A partition's own word count is
wrong by the move until the next ``hub_hf_start``. The hyperframe and BFN counters are not moved.
After the alignment hub word 0 starts at t_hf on average. A sync taken while the NCO is still
paused is measured on the grid as it will stand after the pause, at the hub position less the
rest still to be withheld.

Alignment and the rate loop
---------------------------

A hard alignment takes its whole error out of the grid, so none of that error may reach the rate
loop. At the alignment the frequency word I keeps its value, which is the rate learnt so far (0
after a core reset, the last value after a sync loss), unless the first window has failed twice
in a row, which restarts I at 0 (section Relearning). The proportional term P returns to 0 and
the loop restarts at stage 0, so the NCO runs at F = I >>> 12 from edge k + 18 until the next
update. HUB_FREQ reads the same value before and after a single alignment.

The loop therefore learns a rate offset only by tracking. The first sync after an alignment
measures the rate error over one hyperframe from an aligned grid, and its window is sized from
the rate range. The alignment removes the error of its own sync, and both that sync edge and the
next lie 1 to 2 core cycles after their t_hf (section Framer sync). The next error therefore
carries less than one core cycle of quantization in all, 6,144 units (0.894 word), or 6,152
units with the rounding of the position. This is the quantization used below and in section
Relearning. A rate error d (in 2^-16 NCO units a cycle) adds its drift over the 9,166.7 cycles
of a hyperframe, 9,166.7/65,536 = 0.13987 units for each unit of d. At 600 ppm that is 4.92
words, 5.81 words with the quantization, and the window of 7 words (48,125 units) still holds it
with one more core cycle of sync jitter (6.70 words). A tracked error is at most 48,125 units,
which fits the loop's 17 bits without saturation. A framer jump of 2 to 7 words that falls on
exactly this sync cannot be told from a rate offset and is tracked as one, so the loop pulls it
in at stage 0 (in the model a 6-word jump there moves HUB_FREQ to -387 ppm and is followed by one
more alignment). A larger jump at that sync, and a jump of more than 2 words at any later sync,
is removed by the alignment alone.

Two limits on d follow from the window. The sync after an alignment is tracked whenever
6,152 + 0.13987 x d <= 48,125, that is for d up to 300,080 units (745.3 ppm). It fails the
window at every alignment whenever 0.13987 x d - 6,152 > 48,125, that is for d beyond 388,050
units (963.7 ppm). With one more core cycle of sync jitter, as in the sweeps of section Rate
loop, the quantization is two core cycles (12,296 units) and the limits become 636 and 1,073
ppm.

The rate error after a jump is bounded as follows. Let the hub be locked with HUB_FREQ at F0 and
the framers at the rate F_f, both in 2^-16 NCO units a cycle, when a jump forces an alignment.

* From the alignment until the next sync acts, HUB_FREQ reads exactly F0.
* The next sync's error is the quantization plus the drift of the rate error, so
  abs(e1) <= 6,152 + 0.13987 x abs(F0 - F_f) units. This is inside the first window for any
  abs(F0 - F_f) up to 745.3 ppm, so no second alignment follows.
* That sync is a stage 0 update, which moves I >>> 12 by exactly -4 x e1. Hence
  abs(HUB_FREQ - F0) <= 24,608 + 0.56 x abs(F0 - F_f) units after it, which is 61 ppm for a hub
  settled to the framers' rate.

The later updates of stages 0 and 1 follow as after the first alignment from reset. In the model,
with the framers at 0 and +-100 ppm and jumps of every size from 9 to 301 words either way at
syncs 7, 12 and 40 after the first alignment, every jump makes exactly one alignment and no
restart, and over the next 30 syncs HUB_FREQ stays within 56 ppm of F0 and within 46 ppm of the
framers' rate (``jump_sweep`` of the model, seeds 5 and 6, 5,274 runs each with a random start
phase and no sync jitter beyond the sub-cycle phase). The bound above assumes that sync. With one
more core cycle of sync jitter the bound on abs(e1) becomes 12,296 + 0.13987 x abs(F0 - F_f)
units. In the same sweep with that jitter, 74 and 51 of the runs realign once or twice more in
stages 0 and 1, none restarts the word, and HUB_FREQ moves up to 146 ppm from F0.

Every hard alignment clears the reference-valid flag and restarts the rate loop at stage 0. The
flag sets when the loop enters stage 2, 6 syncs (0.4 ms) after the alignment if none of them
realigns. In stages 0 and 1 the sync jitter moves the grid between hyperframes by more than the
chain compare's repeat tolerance, and every chain delay moves with the grid. In the model the phase
error of consecutive syncs differs by more than 0.25 word in half of the syncs at stage 1, 10% at
stage 2, 0.3% at stage 3 and none from stage 4 on (30 syncs, 2 ms), where the largest step is 0.13
word. A step over the tolerance only makes that measurement a non-repeated one, which delays a
qualification by a hyperframe, and it moves every port's average alike. By the time the flag sets,
every partition counts hub words correctly again, which it does from the first ``hub_hf_start``
after the alignment, and its detector windows lie after that. The stage returns to 0 only at an
alignment, so the flag stays set through a sync loss and the uplinks run on until the next sync,
with the hub at the rate of its frequency word (section Lock and alignment). While the flag is
clear the chain compare holds no target.

Relearning
----------

Learning only by tracking has one trap. A word more than 963.7 ppm from the framers' rate puts
the first sync after every alignment outside the 7-word window (section Alignment and the rate
loop), so the hub would align at every sync and never learn the rate again. Between 745.3 and
963.7 ppm it may or may not. Framers that run beyond the +-600 ppm range leave the word at a
clamp (+-651 ppm), and framers that come back inside the range can then lie more than 963.7 ppm
from it. The word therefore restarts at 0 when the first window has failed twice in a row
(section Lock and alignment), and the loop goes on from stage 0 as after a core reset.

The clamp is reached only by tracking. After a restart, framers more than 963.7 ppm from the
nominal rate (1,073 ppm with one more core cycle of sync jitter) fail the first window every
time, so the hub realigns at every sync with I at 0 and the word never reaches a clamp.

One or two alignments in a row leave I as it was. A single framer jump makes one alignment
within the rate range (DR-16). A single stray sync, one misplaced ``tx_hf_sync`` pulse with the
framers' timing otherwise unchanged, makes two. The stray sync fails the 2-word window, the next
real sync fails the 7-word window a fraction of a hyperframe later, and the sync after that is
tracked as a first update with the word kept. In the model a stray sync 4,000 cycles after a
real one, with the framers at 150 ppm, gives exactly these two alignments and HUB_FREQ keeps its
value through both (``test_hub_stray_sync_keeps_the_word``).

The settling is bounded as follows, with the framers at a rate F_f within the rate range and the
word at F0, abs(F0 - F_f) of any size:

* Any sync that the loop tracks moves the word toward the framers.
* An alignment that follows a tracked sync is followed by a tracked sync if
  abs(F0 - F_f) <= 745.3 ppm. Otherwise the first window may fail, and a second failure in a row
  restarts the word at 0.
* From a restart, the framers lie within 600 ppm of the word. The next sync's error is at most
  5.81 words (6.70 words with one more core cycle of sync jitter), inside the first window, so
  it is tracked, and from there the loop locks as after a core reset at the same rate.
* Hence, once the framers are back inside the range, the hub tracks again by the fifth sync. At
  worst that is a tracked sync, an alignment, an alignment at a failed first window, an
  alignment at the second failed first window that restarts the word, then a tracked sync.
  HUB_FREQ reads 0 from the restart until that tracked sync acts.

A word within 745.3 ppm of the framers is never restarted by a rate offset alone (636 ppm with
one more core cycle of sync jitter). The learnt rate is lost only where the first window fails
twice in a row for another reason, for example a stray sync in the hyperframe after a framer
jump (``test_hub_stray_sync_keeps_the_word``). The loop then learns again from the nominal rate
with the same bound. With the word at the upper clamp and framers at -94 to 0 ppm (651 to 745 ppm
away), no start restarted the word, with one more core cycle of sync jitter or without it
(``relearn_sweep``, seed 10, 1,000 starts each).

The model's ``relearn_sweep`` gives the settling. Framers at +-700 ppm, beyond the rate range,
first drive the word to its clamp. At a random point of a hyperframe that starts with HUB_FREQ at
the clamp (one of hyperframes 40 to 99), the framers move to a rate drawn evenly from the band of
the table. Every start has a random start phase, one core cycle of sync jitter and 600
hyperframes after the change, and syncs and hyperframes are counted from the change. The first
tracked sync is the first sync that is tracked right after an alignment, after the restart if
there is one.

=======================================  =================  =================  ===================
Quantity                                 More than 963 ppm  745 to 963 ppm     Upper clamp,
                                         from the word      from the word      framers at -350 ppm
=======================================  =================  =================  ===================
starts (``relearn_sweep`` seeds)         2 x 1,000 (3, 4)   2 x 1,000 (6, 7)   1,000 (5)
first tracked sync                       1 to 5, sync 5 in  1 to 5, sync 5 in  1 to 5, sync 5 in
                                         32%                10%                32%
starts with a restart                    97%                25%                96%
realignments after first tracked sync    none in 55%, at    none in 22%, at    none in 75%, at
                                         most 4             most 4             most 4
phase error within 0.25 word             from HF 232        from HF 212        from HF 218
HUB_FREQ error after 20 and 60 HF        22.7 and 2.7 ppm   24.3 and 3.1 ppm   18.4 and 2.4 ppm
=======================================  =================  =================  ===================

The first two columns join the upper clamp with framers from -600 to -312 ppm (or -312 to -94
ppm) and the lower clamp with the mirrored rates. In the first and last columns, most starts
without a restart had an alignment at the last sync before the rate change, so sync 1 was tracked
as a first update over part of a hyperframe and moved the word only part of the way. In the
middle column the first window often holds, and three quarters of the starts learn the rate
without a restart.

Without the extra sync jitter, at -350 ppm from the upper clamp (seed 5) and at +350 ppm from the
lower clamp (seed 8), 1,000 starts each, the first tracked sync is sync 5 at the latest (in 333
and 339 starts). The 965 and 960 starts with a restart have no realignment after it, and the 35
and 40 without one realign one to three times. Every start that realigns after its first
tracked sync had an alignment at one of the two syncs before the rate change.

Rate loop
---------

The loop is a PI filter on the phase error e (NCO units) of each tracked sync. A tracked error is
at most 7 words (48,125 units), so it fits in 17 bits. The integral part is the frequency word I,
signed, 31 bits in 2^-28 units a cycle, reset to 0 and saturating. The proportional part P is
held from one sync to the next. At each tracked sync::

    I <= I - e * 2^(28 - ki_shift)
    P  = -floor(e * 2^(16 - kp_shift))
    F  = (I >>> 12) + P

The gains start high after every hard alignment, to pull in the rate within a few hyperframes,
and drop by steps so that the sync jitter of one core cycle is filtered once the loop has
settled:

=======  ===============  ==========  ==========
Stage    Syncs in stage   kp_shift    ki_shift
=======  ===============  ==========  ==========
0        2                13          14
1        4                14          16
2        8                15          18
3        16               16          20
4        32               17          22
5        64               18          24
6        128              19          26
7        from then on     20          28
=======  ===============  ==========  ==========

Stage 0 is near deadbeat (N x 2^-13 = 1.12 for the N = 9,166.7 cycles of a hyperframe), and each
later stage halves the proportional gain and quarters the integral gain, which keeps the damping.
HUB_FREQ reads I >>> 12, the rate correction in 2^-16 NCO units a cycle. One unit is
1/(6144 x 65536) of the nominal rate, 0.0024835 ppm, and the saturation of I allows +-651 ppm.

The gains were chosen with the reference model, which runs the loop at every edge against a
framer train with a rate offset and a sync edge that falls anywhere in a core cycle. The figures
below are from 60 starts within +-200 ppm and 156 within +-600 ppm, each with a random start
phase, one core cycle of sync jitter and 600 hyperframes (``lock_sweep`` of the model, seeds 1
and 2):

=====================================================  ===================================
Quantity                                               Model
=====================================================  ===================================
rate range, framers against the nominal core ratio     +-600 ppm
hard realignments after the first                      none within +-200 ppm, none in 78%
                                                       of starts and at most 2 within
                                                       +-600 ppm
phase error within 0.25 word                           from HF 101 (6.7 ms) on, from HF 209
                                                       (14 ms) within +-600 ppm
steady-state phase error (from HF 300 on)              0.038 word rms, 0.12 word peak, 0.043
                                                       and 0.17 within +-600 ppm
=====================================================  ===================================

Near the ends of the rate range the first update after an alignment leaves up to about 140 ppm
of the offset to the slower later stages, which is why the phase settles later there.

The loop can only average the sync edge over the sub-cycle phases that it actually sees. With
clocks whose ratio repeats after a few hyperframes, as with fixed periods in simulation, the mean
lag is not 1.5 cycles. At the exact nominal ratio a hyperframe is 9,166 2/3 cycles, the sync
edge takes three phases, and the hub grid settles up to 1/6 cycle (0.15 word) from t_hf,
depending on the start phase. Every port sees the same offset, so alignment between ports is not
affected, only D measured against t_hf.

HUB_ERROR reads the latest phase error in 13.8 words, signed, within 1 LSB of e x 256/6875.

None of this needs a multiplier. The stage's shifts are made one or two bits a cycle in a fixed
7 cycles, whatever the stage. HUB_ERROR is the word part times 256 plus
floor((floor(acc part x 4881 / 2^13) + 8) / 16), where the inner product is built one bit of
4881 a cycle from the least significant, over 13 cycles. The product of the word part and 6875
that the loop needs is a table of the word errors from -10 to +9, which covers the 7-word
window. Whether the error lies in the window is registered in the cycle after the capture, since
the error and the stage hold until the action. The sequence takes 15 cycles, which is why the hub
acts 16 edges after the sync edge.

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
  D_avg again. A change of ``chn_ready`` is used within 28 core cycles, the compare's next round,
  and the common target moves from the next hub basic frame start.

The reference is the shortest qualified D_avg. A qualified port is out of reach when
D_avg > shortest + E_MAX - GUARD. It is flagged, left out of the longest, and given its own target
D_avg + L_MIN, which is the limit of its range. GUARD is subtracted because the shortest port's
equalization is the spread plus GUARD, and it must stay within E_MAX. An out-of-reach port is
aligned to its own target and is not muted, so its samples reach the combiner at its own latency,
as the plan requires of a port held at the limit. CMP_STATUS[7:4] flags it, and the combiner must
leave it out while the flag is set.

The raw target is the longest D_avg of the qualified ports in reach, plus L_MIN and GUARD, or
TARGET_MANUAL in manual mode. The common target moves as follows:

* When no target is held, it loads the raw target directly. This happens for the first
  qualified set after a core reset or a hard alignment of the hub. The load waits until every
  ready and enabled port is qualified, so that ports that start together start on one target,
  but for no more than two hub hyperframe starts after the first port qualified. Manual mode
  loads at once.
* Afterwards it moves toward the raw target by 4 LSB (1/64 word) at each hub basic frame start,
  and takes the raw value once it is within 4 LSB. That is 4 words a hyperframe.
* A port that joins the qualified set moves the target in the same way, without a jump.
* With no qualified port in reach and manual mode off, the common target holds.

The servo follows a target that moves by 4 LSB a basic frame with an error of a few LSB, so ports
that are aligned stay aligned, and unmuted, while the target moves. A port whose chain needs more
than the target gives, a longer chain joining for example, stays at its servo limit, not aligned
and muted, until the target reaches it. A chain 4 us longer than the others waits 123
hyperframes (8.2 ms).

The chain compare runs only while the hub reference is valid (section Hub frame reference).
While it is not, every port's previous measurement and average are cleared, no target is held
and every ``chn_target`` is 0, so every servo waits and every uplink is muted. The flag clears at
each hard alignment, so the ports requalify from new measurements on the new grid.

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
frame (32 words) is kept between the read and write addresses at each end of the window. The
window and the servo limits are set in the measured fill (register FILL). The true fill at the
macros is larger by the lag of ``wptr_core``, 4.4 to 6.2 words, which only helps at the low end.
The fill, measured on the RTL (``INTERP_ORDER`` 2, frequency-locked link):

===================================================  ===========================
Case                                                 Measured fill (words)
===================================================  ===========================
settled, anywhere in the range                       moves by 3 within a frame
held at ``LIMIT_LOW`` for 8 hyperframes              50 lowest, no slip
held at ``LIMIT_HIGH`` for 8 hyperframes             968 highest, no slip
E = 0, 16 positions across one sample                55 to 58 lowest
E = 892 words                                        952 highest
===================================================  ===========================

A port held at a limit passes it by the set that a step reads ahead or holds back (4 words),
less the part that the two-cycle lag of the limit flags and the ripple cancel. The window and the
limits then leave these margins:

* ``FILL_MIN`` = 40. A repeat slip is due with the fill at 39 or less, and within that frame it
  falls at most 3 more, so the read address stays more than a frame (32 words) behind the write
  address.
* ``FILL_MAX`` = 976. A drop slip is due at 977 or more, and the true fill reaches at most
  976 + 3 + 6.2 = 985 words, 7 words short of the frame kept in front of the write address.
* ``LIMIT_LOW`` = 52. A port held there stays 10 words above ``FILL_MIN``.
* ``LIMIT_HIGH`` = 960. A port held there stays 8 words below ``FILL_MAX``.

Each margin exceeds the fill's ripple and a step's set together (7 words), so the constants
stay as they were. A postponed slip waits one more frame, in which a link within 100 ppm moves
the fill by 0.003 words, so no margin is added for it.

The range of equalization follows from the fill at E = 0. The servo phase p delays the output by
up to one sample (4 words) without moving the reads, so the lowest fill at E = 0 depends on where
the chain's delay falls within a sample. L_MIN is set so that it is at least 54 words at every
phase, 2 above ``LIMIT_LOW``, and the RTL gives 55 to 58. The highest fill at E is then at most
58 + 3 + E, and it must stay 4 words below ``LIMIT_HIGH`` for the fill's sampling::

    E_MAX = 960 - 4 - 3 - 58 = 895, taken as 892 words = 7.26 us

Minimum through latency
-----------------------

L_MIN is the output time minus D of a port whose equalization E is zero. It is the smallest
whole number of words that keeps the lowest fill of a frame at 54 words or more at every servo
phase. A value taken at one phase only can let a port at E = 0 with another phase settle with
its fill under ``LIMIT_LOW``, where it cannot finish its last step and stays muted. The RTL at
``INTERP_ORDER`` 2 gives 85 words (692 ns), with the lowest fill at 55 to 58 words over 16
positions of the chain delay across one sample. The cubic and quartic values, 91 and 93 words,
add the longer Farrow pipeline and the one newer tap of those orders, as the earlier measurement
of all three orders gave them, and were not simulated again. A value that is too small makes the longest port's fill reach ``LIMIT_LOW`` with a GUARD of zero.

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

On the RTL of one partition, with a frequency-locked recovered clock and hub inputs from a nominal
NCO, the measured D is within -0.0025 to +0.0009 word of the true delay (0.0012 rms) over the four
byte lanes, ten rx clock phases across a word, two detector window phases and D from 300 to 5,631
words, which is within 1 LSB. In ``deq_top`` the grid of ``hub_ref`` follows the rate loop, and D
measured against that grid is within 0.025 word of the true delay at every marker from the
fortieth hyperframe on, with the framers at the nominal ratio or up to 35 ppm off it. In the
first ten hyperframes after an alignment with the framers 100 ppm off, the grid lies up to 0.45
word from t_hf and D against the grid is within 0.2 word, because the grid still moves between a
detector window and the marker that uses it. The Delta in use is 25 to 75 us old, so a recovered
clock 100 ppm off the hub rate puts D off by 0.3 to 0.9 word.

These promises hold once the rate loop has settled (stage 4 and later, 30 syncs or 2 ms after an
alignment). In stages 2 and 3, when the reference is already valid, the grid moves every D by up
to a few tenths of a word between hyperframes and lies up to 0.8 word from t_hf at 100 ppm. All
ports share the grid, so their differences and their alignment to one another are unaffected, but
with the default TOLERANCE of 0.25 word a port can take several hyperframes to qualify in this
period. The testbench sets TOLERANCE to 0.75 word to keep its runs short.

With the 7.272 ns core period of simulation, a recovered clock is frequency-locked at
7.272 x 6875/6144 = 8.1372 ns. The nominal 8.138 ns is then 97 ppm slow, which moves D by 0.8 word
a hyperframe and breaks the first promise.

Throughput
----------

While a port is ready and aligned, ``ul_valid`` is high exactly in the cycles of the hub strobes,
delayed by a fixed latency, through integer steps and phase wraps alike. A slip mutes the port until
the servo has aligned it again. That is 6144/6875 = 0.8937 samples a core cycle
(122.88 Msps), or 8,936.7 in 10,000 cycles. Any 10,000 consecutive cycles hold 8,936 or 8,937
strobes, and the goal is at least 8,936 for the least of the four ports.

Slip rate
---------

A recovered clock that is f away from the hub word rate changes the fill by 8,192 x f words a
hyperframe (0.82 word at 100 ppm). At a window limit the servo steps the fill back to its limit
after each slip, so one slip follows every 8 to 11 words of drift, (8 to 11)/(8,192 x f)
hyperframes, which is 10 to 13 hyperframes (0.65 to 0.9 ms) at 100 ppm.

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
partitions and the top, by the project's own script, is the final judge.

Floorplan
=========

Partition
---------

The partition's die is 1,512.00 x 1,008.00 um (1,524,096 um2), derived at 53% utilization
(section Area recovery, Outline). The core is given inside margins of 15.36 um east and west and
10.08 um north and south, and its rows fall on the 3.78 um grid from the die's origin, so the
placed core is 1,481.28 x 986.58 um (261 rows) from y 11.34 um.
The die height is a multiple of 6.72 um, so that both sides fall on the 0.42 um and 0.48 um track
grids and a mirrored copy keeps its tracks. Rows are 3.78 um high.

All signal pins sit on the inner edge, a long edge, with the rx pins at its east end, the uplink
pins at its west end and ``hub_*``, ``chn_*``, ``cfg_*``, clocks, resets and scan between. The
four macros stand in two strips across the core, as in release 1.x (macro plan ``strips``). In
each strip the two macros are flush with the west and east core edges. Strip A lies against the
outer edge with its pins facing the inner edge, and strip B lies one band 2 nearer the inner edge,
mirrored so that its pins face strip A. The partition is built in bands away from the inner edge:

=============  ============  ========================================================
Band           Depth (um)    Contents
=============  ============  ========================================================
band 1         597.24        receive, phase detector, servo, hop delay, unpacker,
                             Farrow, registers, along the inner edge
strip B        136.97        banks 0 and 1 (MX), pins facing band 2, with a gap of
                             75.25 um between them for the links to band 2
band 2         112.51        address and write data fan-out and the read capture
                             registers of the four macros, between both pin rows
strip A        136.97        banks 2 and 3 (R0) along the outer edge, pins facing
                             band 2
=============  ============  ========================================================

Band 2 is set to 110 um (``BAND2_HEIGHT``) and lands at 112.51 um on the row grid. A soft
blockage keeps global placement out of the strip B gap, so that the gap carries the links between
band 1 and band 2, and repair buffers may still go there. The macros block the vertical layers,
so the gap carries the whole vertical capacity across strip B. The die script refuses an outline
that leaves a gap under 70 um (``MIN_STRIP_GAP``), so the strips need a core of 2 x 702.83 + 70 um
and a die at least 1,008.00 um high. In the present die the macros stand on the 0.48 um site grid
with a gap of 75.25 um.

Placement trials (``make report-port-placed`` with ``MACRO_PLAN`` and ``DIE_HEIGHT`` set, slow
corner, after the trial setup repair) gave the setup slack below, each with no global-route
overflow. The trials with the register after the final adder placed the netlist from before the
multiplier register moved (section Area recovery, Farrow registers), and the others the present
netlist:

==========  ======================  ==========  ===========
Macro plan  ``booth_mul`` register  Die height  Worst slack
==========  ======================  ==========  ===========
column      after the final adder   1,001.28    -0.314 ns
column      after the final adder   987.84      -0.686 ns
column      after the final adder   974.40      -0.401 ns
column      after the final adder   947.52      -0.641 ns
column      after the tree          974.40      -0.110 ns
strips      after the tree          1,001.28    -0.146 ns
strips      after the tree          987.84      +0.015 ns
==========  ======================  ==========  ===========

Die heights are in um. The strips at 987.84 um, the smallest die with a 40 um gap, were the only
trial that met setup, but a release attempt there stopped in global routing: the repair after the
clock tree ran the 45.01 um gap over its vertical capacity (GRT-0232, run record Release 2.0
synthesis and layout trials). The derived die, with its 75.25 um gap, is used.

The column plan is kept in the macro script as an option for smaller dies, and is not used.
It stands the four macros in one column against the outer edge, centred between the west and east
core edges, as two pairs, each a macro placed R0 and one placed MX around its own band 2, with the
lower pair under the upper one and their halos touching. Band 1 then surrounds the column on three
sides. The column is 4 x 136.97 + 2 x 110 + 2 x 10 = 787.88 um high, so it holds dies down to
860.16 um. The stacked pairs put the bank mux about 400 um from half of its macros. A routed trial
of the column plan (die 1,501.92 x 1,001.28 um, release 1.1's unpacker, area mapping) missed setup
by 1.14 ns from the bank select ``u_ebuf_read/stage_bank`` to the word register
``u_ebuf_read/word_data``, through wires of 219 and 257 fF between the stacked pairs.

Every macro keeps a 10 um halo free of rows. The macros keep the orientations of release 1.x, so
their Metal2 pins are reached along Metal2 as before. Partitions route signals on Metal1 to Metal5.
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
middle strip       231.84 high   ``hub_ref``, ``chain_compare``, ``reg_port``, both
                                 ``bus_pipe`` stages beside the crossing, ``hub_*``,
                                 ``chn_*`` and ``cfg_*`` links, rx and uplink routes
vertical channel   60 wide       pass-through bus and core clock over the full die height,
                                 crossing the middle strip with no rows
west region        158.88 wide   ``ul_retime`` beside the uplink pins, the register port's
                                 wires from its pins at the north end
east region        158.88 wide   ``rx_retime`` beside each link's pins
north, south       10 high       plain channels
=================  ============  =========================================================

With 3:2 partition dies the outline is 3:2 only if channel + 2 x side region = 1.5 x (middle
strip + 2 x margin). A 60 um channel, 10 um margins and a 231.84 um strip give side regions of
158.88 um (331 tracks of 0.48 um, so the partitions' pins stay on the top's vertical tracks).
With the partition die of 1,512.00 x 1,008.00 um::

    width  = 2 x 1,512.00 + 60 + 2 x 158.88 = 3,401.76 um
    height = 2 x 1,008.00 + 231.84 + 2 x 10 = 2,267.84 um
    area   = 7,714,647 um2, under the specification's ceiling of 7,950,000 um2

The side regions do not depend on the partition's size, so they keep 158.88 um in release 2.0.
The requirements fix both 3:2 shapes and the 60 um channel, so a side region can narrow only with
the strip. A 60 um side region would need a strip of 100 um, and the strip's height is set by the
wires that cross beside the channel and by the top's cells (section Centre crossing), neither of
which changes, because the top's RTL and its links to the partitions stay those of release 1.1.
The side regions keep rows and rails over their whole height and hold the retiming registers, so
they are placement regions and not plain channels.

Centre crossing
---------------

The bus channel meets the middle strip at the centre of the die. Every horizontal link that
joins the two columns crosses the channel there (the rx links of ports 0 and 2 from the east
region, the uplinks of ports 1 and 3 to the west region, the ``cfg_*``, ``chn_*`` and ``hub_*``
links of the far column), the bus turns out of the channel into its two register stages, and the
rx pins of ports 0 and 2 and the uplink pins of ports 1 and 3 sit at the channel's ends. With the
first strip of 180 um and rows under the channel, the detailed router left its violations in
this box in every pass. Global route of that floorplan, measured over the channel and 100 um on
each side for the strip's height (runs/crossing.rst), gave these figures:

* Metal3 used 85% of its free tracks, with 126 of 962 gcells over capacity, and Metal5 75%. The
  global router saw no overflow, because the horizontal layers had been given nearly all their
  tracks. Metal2 was over capacity in 73 gcells at cell pins. Metal4 used 19% and TopMetal1 3%.
* 1,346 cells (31,845 um2, 68% of the box) sat there: the bus stages, the chain compare, port
  buffers and clock buffers.
* 569 nets crossed the channel inside the strip, 287 of them internal nets of the chain compare
  and the register port, whose cells the placer had spread over both sides.
* Each rail under a TopMetal1 strap carried a via stack from Metal1 to TopMetal1, 160 in the box,
  each taking tracks on Metal2 to Metal5.

The crossing is therefore kept free of cells. The channel runs on through the strip with no rows,
so only wires cross it, no rail runs under it and no grid via lands in it. The rows under every
plain channel are removed as well, since their rails serve no cell.

The units stay where the placer puts them. The chain compare serves all four ports and sits on
both sides of the crossing, so about 160 of its nets cross the channel, and the hub reference and
the register port fall west of it. Moving the three units to one side of the crossing was tried
at global route and made that side overflow, because the placer's spread is what holds the strip
near its density target (runs/crossing.rst).

The bands beside the crossing, the channel and 100 um on each side, are held to 35% density
during global placement, and no cell sits within 40 um of the strip's edges there. The rx pins of
ports 0 and 2 and the uplink pins of ports 1 and 3 come out of the partitions' edges beside the
channel, so these pin fields get free tracks, and the bus registers sit in the middle of the strip's
height, where the bus turns out of the channel into them. Left free, the placer put the bus
registers and their buffers along the strip's edges, the bus turned through the pin fields, and
the router's last 43 violations sat there (runs/crossing.rst).

The strip height is set by the wires that cross the first grid strap columns beside the channel
(24.56 um west and 28.84 um east of it), where each rail's via stack takes one Metal3 track and
three Metal5 tracks. Metal3 and Metal5 run at a 0.42 um pitch, so 231.84 um gives 552 tracks on
each, 1,104 in all and about 880 after the usual 20% reserve. About 570 nets cross the channel:
about 300 links (72 rx wires of ports 0 and 2 and their repeaters, 68 uplink wires of ports 1 and
3, the far column's ``cfg_*``, ``chn_*`` and ``hub_*`` links, clocks and resets), the chain
compare's and the register port's own nets, and the bus wires that turn into their registers.
That is 65% of the tracks after the reserve, so the grid's via stacks within 40 um of the
channel are removed, which gives back one Metal3 and three Metal5 tracks at every rail in those
columns. Those rails are fed from the next straps out, at most about 100 um away, which costs well
under a millivolt of drop. In the crossing the vertical layers carry only the bus, 129 wires north
of the registers and 129 south of them, on Metal2 and Metal4 at 0.48 um (125 tracks each). The
strip is 52 um taller than the first one, which the outline's ceiling allows (at most 279.61 um),
and it holds the top's cells at a lower density.

The side regions and the middle strip have rows and hold logic, and are not plain channels. Every
plain channel is at most 60 um wide. The side regions are as wide as the 3:2 outline makes them
(0.75 x strip height - 15 um), and most of their height holds no cell. Left free, the placer
draws the retiming registers into the strip next to their pins and leaves the side regions empty,
so they are fenced into the side regions beside the strip, up to 150 um deep: links 0 and 1 north
of the strip and links 2 and 3 south of it, receive links in the east region and uplinks in the
west region. The vertical channel carries 129 bus wires and the core clock on Metal2 and Metal4
(0.48 um pitch, 125 tracks each). The register port enters on the north edge at the west end and
its wires run down the west region to the strip, so the north channel carries only the bus and
the core clock. The top routes to TopMetal1, and TopMetal2 is power only.

=============  =========================================================================
Edge           Pins
=============  =========================================================================
east           receive links ``rx0`` to ``rx3`` with their clocks and resets, port 0 at the north
west           uplinks ``ul0`` to ``ul3``, port 0 at the north
north          ``bus_in_*`` over the channel, ``clk_core`` and ``rst_core_n`` beside it,
               register port at the west end
south          ``bus_out_*`` under the channel, ``tx_hf_sync`` beside it, scan and test pins
=============  =========================================================================

=================  ==================  =====================
Interface          External delay      Left inside (setup)
=================  ==================  =====================
receive links      3.3 ns input        4.59 ns
uplinks            3.3 ns output       3.75 ns
register port      3.6 ns each way     3.45 ns
pass-through bus   4.0 ns each side    3.05 ns
framer sync        3.64 ns input       3.41 ns
=================  ==================  =====================

The figure left inside is the period less the external delay and the setup uncertainty. The
requirements give no budget for ``tx_hf_sync``, so it takes the half period that the limits
give every other functional port. Every such path ends or starts at a register beside its
pin, except the bus. Each bus leg runs about 1.0 mm from its edge to the middle strip, where both
stages sit, and needs buffering at about 3 ns a millimetre.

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

Area recovery
=============

Release 2.0 is an area-recovered derivative of release 1.1. Function, pins and latency are those of
release 1.1 cycle for cycle: from the same inputs, in both modes, every output pin of ``deq_top``
and of ``deq_port`` carries in every cycle after reset the value that release 1.1 gives. The
register map, scan and test pins and every constant of section Constants set from the RTL stay. The
outlines shrink to a partition die of at most 1,560,000 um2 and a top of at most 7,950,000 um2.

Units
-----

Every figure in this section comes from ``make synth`` at commit d527948 and ``INTERP_ORDER`` 2
unless another run or order is named. Area is the standard-cell area with plain flops, and the
partition's four macros (385,067 um2) are left out. Release 1.1 was synthesized with its own script,
which mapped cells for delay. The present script maps the partition for area and the top for delay
(section Cell mapping). The floor is a count from the RTL: its register bits, and logic from the
data path widths at 4 cells a bit for a ripple adder (the list has no full adder), 2 for a magnitude
compare, 1 for an equality, a 2:1 mux or the enable of a flop, and 3 for a 4:1 mux, at 9.0 um2 a
logic cell and 48.99 um2 a flop. Where the count came out above release 1.1's synthesis, the unit is
marked as at its floor. The target of a unit that was not reworked is its release 1.1 figure.

=================  ======  =====  =======  ===========  ===========  ======  =====  =======
Unit               1.1     1.1    1.1      Floor        Target       2.0     2.0    2.0
                   cells   flops  um2      cells, um2   cells, um2   cells   flops  um2
=================  ======  =====  =======  ===========  ===========  ======  =====  =======
``rx_frontend``    1,086   340    23,324   932,         1,086,       920     340    22,030
                                           21,985       23,324
``ebuf_write``     195     76     4,917    166,         195,         164     76     4,561
                                           4,533        4,917
``ebuf_read``      1,294   383    26,469   at floor     1,294,       1,102   383    25,384
                                                        26,469
``iq_unpack``      9,500   1,179  129,261  3,743,       4,300,       4,187   1,260  89,232
                                           86,400       95,000
``farrow``         9,961   648    116,948  6,700,       6,700,       5,995   544    80,842
                                           79,000       79,000
``pi_servo``       2,395   164    27,166   1,462,       2,395,       1,904   164    22,873
                                           19,716       27,166
``hop_delay``      3,110   414    44,614   1,597,       2,021,       1,585   407    30,486
                                           30,929       34,497
``port_regs``      804     47     8,737    419,         804,         565     47     7,292
                                           5,651        8,737
wrappers, pins     89      62     3,269    at floor     89, 3,269    85      62     3,211
partition          28,434  3,313  384,706                            16,507  3,283  285,910
``hub_ref``        3,442   312    42,425   2,667,       3,442,       3,468   312    42,130
                                           36,480       42,425
``chain_compare``  5,188   571    69,908   3,302,       5,098,       4,918   570    66,792
                                           52,552       68,277
``reg_port``       1,393   211    20,820   817,         1,393,       1,393   211    20,820
                                           15,791       20,820
``bus_pipe``       443     290    15,655   at floor     443,         441     290    15,669
                                                        15,655
``rx_retime``      144     144    7,054    at floor     144, 7,054   144     144    7,054
``ul_retime``      136     136    6,662    at floor     136, 6,662   136     136    6,662
reset, own cells   41      11     811      at floor     41, 811      41      11     811
top                10,787  1,675  163,336                            10,541  1,674  159,938
=================  ======  =====  =======  ===========  ===========  ======  =====  =======

The wrappers of the partition are its two reset synchronizers, the four SRAM wrappers with their
ties, and its pin registers. The targets of the reworked units come from the counts below, and
those of the phase detector and the chain compare are the figures their rework reached with
release 1.1's mapping. Two top units whose RTL is release 1.1's come out slightly above their
targets with the delay mapping: ``hub_ref`` by 26 cells (its area is under target) and
``bus_pipe`` by 14 um2. The same ``hub_ref`` RTL gave 3,440 cells in the run of the middle column
below, so the difference is the mapper's, not the RTL's.

About half of the partition's saving comes from the cell mapping alone. The middle column is a
synthesis of release 1.1's RTL (``ref/rel11``) through the present script at commit d527948, which
maps the partition for area and the top for delay:

=====================  ================  ================  ================
Level or unit          1.1 RTL, 1.1      1.1 RTL, present  2.0 RTL, present
                       script            script            script
=====================  ================  ================  ================
partition cells        28,434            21,241            16,507
partition um2          384,706           330,275           285,910
``iq_unpack``          9,500, 129,261    7,721, 118,124    4,187, 89,232
``farrow``             9,961, 116,948    6,548, 89,085     5,995, 80,842
``hop_delay``          3,110, 44,614     2,258, 37,778     1,585, 30,486
top cells              10,787            10,785            10,541
top um2                163,336           163,267           159,938
``chain_compare``      5,188, 69,908     5,188, 69,908     4,918, 66,792
=====================  ================  ================  ================

In the partition the area mapping saves 54,431 um2 and the RTL a further 44,365 um2, 98,796 um2
(26%) in all. The top is mapped for delay in all three columns, so its saving of 3,398 um2 is the
RTL's (3,329 um2, of which the chain compare gives 3,116 um2), apart from 69 um2 between the two
scripts.

Cell mapping
------------

Synthesis maps the partition with the project's ABC script, which uses area mapping (``amap``)
in place of the platform's delay mapping. In a balanced adder tree nearly every node lies close to
the critical path, so the delay mapping built most XOR functions from NAND gates and upsized
them, at about twice the cells of the hand count. The area mapping costs the partition's worst
synthesized data paths about 0.8 ns before wires, where each of them had more than 2 ns in hand,
and leaves the macro capture paths as they were.

The top keeps the platform's delay mapping (``SYNTH_ABC_SCRIPT`` of its synthesis step). A trial
layout of the top with area mapping left the hub's counter chain from ``debt[11]`` to
``hub_bfn[11]`` at -2.02 ns after the clock tree, through 45 levels of o21ai gates and inverters,
and the repair of that path then left one global-route overflow. With the delay mapping the top's
own logic is 10,541 cells, against 10,787 in release 1.1, inside the requirement's 11,000.

Unpacker
--------

The shifting store of release 1.1 moved every sample down by one or two sets at each boundary,
with a hold and a shift mux on every bit. The ring (section Read path and unpack) never moves a
sample, so each entry has only its clock gate. The count uses cells of the approved list only
(no 4:1 mux and no four-input gate), one buffer for every 8 loads of a wide net, and release
1.1's RTL for the control that stays:

=============================================  ===============  ================  ================
Part                                           Order 2          Order 3           Order 4
=============================================  ===============  ================  ================
Sample flops (30 x 4 x ``SETS``)               960              1,080             1,200
Tag flops (9 x ``SETS``)                       72               81                90
Clock gates (5 x ``SETS``)                     40               45                50
Write steering (set decode, entry enables,     258              290               310
carrier 3 mux, buffers)
Tap selection (carrier, set, x0 tag, buffers)  1,661            2,285             2,572
Pointer (register, update, decoder)            22               33                35
Control kept from release 1.1                  730              795               860
Count                                          3,743 cells      4,609 cells       5,117 cells
                                               86,400 um2       101,300 um2       113,500 um2
Target (count + 15% cells, + 10% area)         4,300 cells      5,300 cells       5,900 cells
                                               95,000 um2       111,500 um2       125,000 um2
Synthesis                                      4,187 cells      5,435 cells       5,933 cells
                                               89,232 um2       105,736 um2       117,702 um2
=============================================  ===============  ================  ================

The storage is 30 bits for each carrier entry and 9 for each set's tag, 1,032 bits at order 2 in
place of 972 in release 1.1, because the ring has 8 whole sets. The store flops are about 58% of the
count's area at order 2, so the unit's area margin is narrower than its cell margin. The unit meets
its area target at every order and its cell target at order 2, and is 135 cells over at order 3 and
33 cells over at order 4 (orders 3 and 4 synthesized from a scratch copy of ``deq_pkg`` with the
order changed, at commit d527948). The control kept from release 1.1 is larger than its count,
chiefly the gearbox, whose 15-way select of a 30-bit sample was counted at about 200 cells and takes
about 650. The tap registers could take one clock gate on ``consume`` in place of their hold muxes
(about 2,200 um2 at order 2), which is left for a later release because it changes the control.

Multipliers
-----------

Each Horner step multiplies its operand by the phase, a 13-bit signed operand ({0, m}), and keeps
the product from bit 12 up, wrapped to the width S_W of the step's result. ``booth_mul`` builds
only the product modulo 2^(12 + S_W). Columns 0 to 11 are summed for their carry alone, and no
column above the result's sign is built. The seven radix-4 Booth rows use the sign-extension
encoding ({~s, s, s} on the first row, {1, ~s} on the others, and each row's negate bit in its
lowest column) in place of a constant row. The tallest column holds 8 bits, so the tree has four
levels of full and half adders, with the adders of each column set by Dadda's heights 6, 4, 3
and 2. The multiplier's only register follows the tree. It holds the two carry-save rows over the
S_W output columns and the carry into column 12, which a short add of the two rows over columns 0
to 11 gives in the first cycle. A Sklansky prefix adder, with half the nodes of the Kogge-Stone
tree that the flow gives a plain add, sums the registered rows and the carry in the second cycle.

The count takes 4 cells a Booth group, 2 a select bit, 5 a full adder, 2 a half adder, 3 a
carry-only column and about 10 a result column of the final adder, two flops a result column and
one for the low carry, and 5% buffers. A is the width of the multiplier's other operand, and the
synthesis of orders 3 and 4 is that of section Interpolator order:

=====  ==  ====  =======  =========  ======================  ===========  =====  =========
Order  A   S_W   Columns  Tree bits  Full adders by level    Half adders  Count  Synthesis
=====  ==  ====  =======  =========  ======================  ===========  =====  =========
2      17  19    31       141        9, 28, 20, 24 (81)      22           1,040  933
2      19  19    31       153        11, 32, 22, 26 (91)     24           1,130  1,024
3      18  20    32       148        10, 30, 21, 25 (86)     23           1,100  985
3      20  20    32       160        12, 34, 23, 27 (96)     25           1,185  1,067
4      19  22    34       156        11, 32, 22, 26 (91)     24           1,170  1,043
4      22  22    34       174        14, 38, 25, 29 (106)    27           1,300  1,191
4      22  23    35       175        14, 38, 25, 29 (106)    27           1,310  1,195
4      23  23    35       181        15, 40, 26, 30 (111)    28           1,355  1,239
=====  ==  ====  =======  =========  ======================  ===========  =====  =========

At order 2 synthesis keeps 37 and 39 flops in the two multipliers. Release 1.1 spent 1,717 and
1,932 cells on the same widths. It also registered the carry-save rows, but at full width (55 and
59 flops), built every row A + 13 bits wide with a constant row, and followed the register with a
full-width Kogge-Stone adder. The phase detector's multiplier
(A = 17, B = 14, full product) keeps its configuration and is flattened into ``hop_delay``.

Farrow registers
----------------

The Farrow's latency (6, 9 and 11 cycles) fixes the number of register stages on every path, so a
register can move but never go. Each stage sits at the narrowest point that keeps both cycles of
a Horner step short. At order 2 the registers of one rail, and those shared by both rails, are:

==============================  ==========  =======  ==============================================
Register                        Bits        Cycle    Purpose
==============================  ==========  =======  ==============================================
coefficients k2, k1             17, 18      1        sums of shifted taps
step 1 rows and low carry       2 x 19 + 1  2        tree of k2 x m, before the final adder
k1 delay                        18          2        k1 waits for the step 1 rows
step 1 result h1 + k1           19          3        final adder and add of k1, operand of step 2
step 2 rows and low carry       2 x 19 + 1  4        tree of (h1 + k1) x m
h2 + 2 x0                       20          5        final adder and add of 2 x0, one bit wider,
                                                     so the halving is exact
x0 line                         4 x 15      1 to 4   x0 waits for the step 2 product
phase (shared)                  3 x 12      1 to 3   m meets step 1 at cycle 1 and step 2 at cycle 3
valid, sof, carrier (shared)    5 x 4       1 to 5   control beside the data
``ul_*`` pins (shared)          34          6        halving and saturation before the pins
==============================  ==========  =======  ==============================================

Synthesis keeps 544 flops, against 648 in release 1.1. The multiplier's register sits after the
tree because of placement. With the register after the final adder, Booth select, tree and final
adder of a step took 5.10 ns of the 6.85 ns that the core clock leaves after uncertainty and setup
(synthesized netlist, slow corner, no wires). In the placement trial at a 974.40 um die (section
Floorplan, Partition) the worst path then lay inside the multiplier, from the phase register to
product bit 11 at -0.40 ns, about nine xor2 levels of tree followed by 2.3 ns of adder. With the
register after the tree, the first cycle of a step ends at 3.75 ns in synthesis (phase register to
the low carry), and the second cycle, final adder and coefficient add, takes at most 4.39 ns (step
2 with the add of 2 x0). In the same placement trial the Farrow's worst endpoint was the step 1 low
carry at +0.09 ns, and the worst second cycle had +0.60 ns. The move costs 76 flops and about 3,000
um2 in the Farrow (``make synth`` before and after it), because the register holds two rows and a
carry where it held one result.

The multiply and the add after it are not merged into one cycle. In synthesis they take about 5.6 ns
for step 2 with the add of 2 x0, which leaves about 1.3 ns for wires, clock skew and the OCV derate
of the placed design, and the freed stage would need a register of the same width elsewhere on the
path. At orders 3 and 4 the last step keeps its result register, and the tail registers only the
bits above 2^17 of the scaled sum with x0 x 2^17 added (20 or 23 bits) in place of two halves of the
shifted sum.

Phase detector and chain compare
--------------------------------

The phase detector's division by 6,875 is a multiplication by the constant 4,881 in a
``booth_mul``. Release 1.1 kept every instance as its own module in synthesis, so the constant
never reached the Booth recoding, and a full 17 x 14 multiplier was built. The instance is now
marked ``(* inline *)`` and flattened into ``hop_delay`` before the coarse steps, so only the five
nonzero Booth digits of 4,881 remain, and the carry-save flops that the constant holds at 0 are
gone. Its register holds the carry-save rows, as in release 1.1, and ``hop_delay`` keeps 407 flops
against 414.
The rest of the unit is about 420 cells above its floor (with the delay mapping), in the carry
trees of the window sum, the fine and coarse delay sums and the wrap. The three multi-operand sums
already pass through one carry-save stage and a single carry-propagate adder each, so nothing more
can go without changing what a register holds.

The chain compare's cost is in its arithmetic: three subtractions after the operand fetch, the
two compares of the repeat test, the reach limit and its compare, and the four port targets. Two
rewrites keep every register and its value. One subtraction feeds both the rise and the fall
register, since last - delay is the negation of delay - last in 21 bits, and the target's slew is
one adder of plus or minus 4 LSB. The repeat test selects the magnitude of the difference first,
by the sign of delay - last, and compares it once with ``TOLERANCE``. The saving is small (90
cells with the delay mapping), because every adder left serves the function. Clock gates on the
four ``delay_held`` registers and on ``chn_target`` would replace 168 hold muxes (about 670
cells with the delay mapping, in a synthesis of the unit alone). They are not taken, because the unit equivalence proof treats a gated register as loading
in every cycle and so cannot prove a gate that replaces a hold mux.

Outline
-------

The partition's utilization is measured on the final database as::

    U = (A_cells + A_macros) / A_core

A_cells is every standard cell but fill (clock tree, repair and hold buffers, ties and antenna
diodes included), A_macros is the four SRAMs (4 x 702.83 x 136.97 = 385,067 um2), and A_core is the
row area of the core. The 10 um macro halos are in neither term. The requirements set U at 53%, and
the project's utilization check holds the final database to at least 53% to the nearest half point,
with no upper limit. Before the floorplan the core is sized from the synthesized netlist::

    A_core = (CELL_GROWTH x S_scan + T + A_macros) / 0.53
    H_die  = 6.72 um x floor((sqrt(A_core / 1.5) + 2 x 10.08 um) / 6.72 um)
    W_die  = 1.5 x H_die

S_scan is the synthesized cell area with every flop at the size of its scan twin
(``sg13g2_sdfrbpq_1``, 63.50 um2 against 48.99 um2), T is one tie cell for each tied pin, and
``CELL_GROWTH`` is 1.13, the growth of cell area from synthesis to the final database. The height
is rounded down because utilization must reach 53%. ``DIE_HEIGHT`` replaces the derived height
with any multiple of 6.72 um.

The macro plan sets the smallest die. Two strips of two macros with the 70 um gap need a core of
2 x 702.83 + 70 um and so a die at least 1,008.00 um high (987.84 um with a 40 um gap, which failed
global routing), the column plan of section Floorplan a die at least 860.16 um high. For the present netlist the floorplan's die script (``make floorplan-port`` at
commit d527948) reads S_scan = 333,505 um2 and T = 20,067 um2::

    A_core = (1.13 x 333,505 + 20,067 + 385,067) / 0.53 = 1,475,461 um2
    H_die  = 6.72 x floor((991.79 + 20.16) / 6.72) = 1,008.00 um
    die    = 1,512.00 x 1,008.00 um = 1,524,096 um2

The derived die is used. It is under the goal of 1,560,000 um2, and the die script projects 53.4%.
The top follows from the partition with the surround of release 1.1 (section Floorplan, Top),
3,401.76 x 2,267.84 um (7,714,647 um2).

Interpolator order
------------------

The interpolator order stays the sizing parameter. The same synthesis at the three orders, with the
order changed in a scratch copy of ``deq_pkg`` at commit d527948:

=====  ===============  ================  ================  ===================
Order  Partition cells  Partition um2     ``farrow`` cells  ``iq_unpack`` cells
=====  ===============  ================  ================  ===================
2      16,507           285,910           5,995             4,187
3      23,279           374,677           11,592            5,435
4      29,824           468,178           17,601            5,933
=====  ===============  ================  ================  ===================

Order 2 is nearest the requirement's 17,000 cells and stays the choice.

Sameness with release 1.1
-------------------------

Each change keeps every value at the pins:

* The ring gives the window of the shifting store as long as release 1.1 drops no write and no tap
  or tag is read at or above ``stored``. Two-sample words are requested only at ``promised`` = 2
  (mod 4) and every target is 1 (mod 4), so ``promised`` never exceeds DEPTH - 1 and a sample
  lands at DEPTH - 2 at most. The first consume follows the strobe that finds the full lead, and a
  step down waits for the same fill, so every tap reads below ``stored``. A drop of ``ready``
  clears ``stored``, ``promised`` and the words in flight in both forms, so a stale entry is never
  read.
* ``booth_mul`` equals the product, shifted and wrapped alike, for every operand pair that each
  configuration in use can receive (the phase from 0 to 4,095 at order 4), and its only register
  is loaded from its operands alone, so it keeps its one cycle. Moving the register from the
  product to the carry-save rows changes no value, because the data path has no enable, and the
  rows and the low carry reset to 0, so the product reads 0 in reset as before. The order 2 tail
  adds 2 x0 before an exact halving.
* The phase detector and the chain compare keep every register of release 1.1.

These checks show it, each with a bad input that it must refuse:

=========================  ====================================================================
Check                      What it compares
=========================  ====================================================================
``make lockstep``          release 1.1's RTL (``ref/rel11``, checked against its sums) with the
                           mends of release 2.2 (``ref/rel11_fixes.patch``) beside the
                           present RTL under the top-level testbench, the 12 runs of the main
                           bench from random register and memory contents: every pin of
                           ``deq_top`` and of the four ``deq_port`` instances (69 signals) at
                           every clock edge once the resets have acted. Bad inputs: a tap taken
                           a cycle late (``make lockstep-bad``), a mend whose context does not
                           match (``make lockstep-mend-bad``).
``make unpack-test``       ``iq_unpack`` beside release 1.1's at orders 2, 3 and 4
                           (``tests/iq_unpack_tb.sv``), every output at every edge from random
                           starts, 4 runs of 1,000,000 cycles an order. A run passes only if
                           ``stored`` reaches DEPTH - 1 and every base and offset of the ring is
                           written. Bad input: a ring whose write set is one set off only where
                           base + offset = 2 x ``SETS`` - 2 (``make unpack-test-bad``).
``make farrow-lockstep``   ``farrow`` beside release 1.1's at orders 2, 3 and 4, from the same
                           random inputs (full-scale and near-zero taps, phases 0 and 4,095,
                           valid, ready and core reset dropped at random), every ``ul_*`` output
                           at every edge, 2,000,000 cycles an order. Bad input: a copy that adds
                           x0 one cycle early (``make farrow-lockstep-bad``).
``make booth-proof``       every ``booth_mul`` configuration in use against the product and
                           against release 1.1's multiplier, for every operand pair it can
                           receive, one clock after the reset state. Bad input: half adders that
                           carry x | y (``make booth-proof-bad``).
``make unit-equiv``        Yosys equivalence of ``hop_delay`` and ``chain_compare`` with their
                           release 1.1 RTL, an unproven ``$equiv`` failing. Bad input: a copy of
                           each with one constant changed (``make unit-equiv-bad``).
=========================  ====================================================================

CI runs every check of the table and its bad input, with the booth proof cut to
``make booth-proof-ci``, which proves the order 2 configurations and the divider. ``make signoff``
runs ``make booth-proof`` of every configuration beside the layouts, and the other checks with
``booth-proof-bad`` and the other bad inputs among the own checks (``make checks``,
``make checks-bad``).

The ring's conditions are also immediate assertions in ``iq_unpack``, checked at every core clock
edge once the core reset has acted, so every testbench run checks them. The system testbenches run
at order 2 only and keep ``stored`` at 25 or below, so the top of the ring and orders 3 and 4 are
left to the unpacker's own testbench, which drives those states directly.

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
``E_MAX``               usable equalization range                       892 words (228,352)
``L_MIN``               output time minus D at E = 0                    85, 91, 93 words
``L_PIPE_OUT``          output slot to the partition's ``ul`` pins      5.809, 8.488, 10.277 words (1487, 2173, 2631)
``C_SYNC``              rx pin register to the detector's pointer       4.394 words (1125)
``ALIGN_SET``           error for an aligned measurement                0.25 word (64)
``ALIGN_CLEAR``         error that clears aligned                       1 word (256)
``ALIGN_COUNT``         aligned measurements in a row to set aligned    4
``MARKER_TIMEOUT``      watchdog on marker events                       18,432 core cycles
``UNPACK_LEAD``         samples held beyond the taps                    13
FARROW_LATENCY          taps to the ``ul`` pin registers                6, 9, 11 cycles
L_UL                    ``hub_ref`` update to the top's ``ul`` pins     9, 12, 14 cycles
kp_shift                reset value of PORT_CTRL[3:0]                   15 (proportional path off)
ki_shift                reset value of PORT_CTRL[7:4]                   1
======================  ==============================================  ================================================

Where three values are given they are for ``INTERP_ORDER`` 2, 3 and 4, and values in parentheses
are the 13.8 codes.

Spare cells
===========

Both levels carry groups of unused cells, so that a later fix can be made in metal alone. A group
is placed after the logic's detailed placement and before the clock tree, and stays through every
later stage.

Group
-----

Every group holds the same mix, from the approved list:

=====================  =====  ==========  ====================================================
Cell                   Count  um2 each    Use
=====================  =====  ==========  ====================================================
``sg13g2_inv_1``       2      5.44        inversion, a changed constant's bit
``sg13g2_buf_1``       1      7.26        a repeater, or a delay on a mended hold path
``sg13g2_nand2_1``     1      7.26        logic, or an inverter with its inputs joined
``sg13g2_nor2_1``      1      7.26        logic, or an inverter with its inputs joined
``sg13g2_and2_1``      1      9.07        a decoded select
``sg13g2_or2_1``       1      9.07        a term into a read-back tree
``sg13g2_xor2_1``      1      14.52       a compare bit, or an inverter with one input high
``sg13g2_mux2_1``      1      18.14       a register's hold mux
``sg13g2_sdfrbpq_1``   1      63.50       a register bit
``sg13g2_tielo``       2      7.26        the group's low ties, at most eight inputs each
``sg13g2_tiehi``       1      7.26        the flop's reset and data, the clock gate's inputs
``sg13g2_slgcp_1``     1      30.84       a gated bank (even-numbered groups only)
=====================  =====  ==========  ====================================================

A group takes 168.7 um2, and 199.6 um2 with the clock gate: 13 or 14 cells. The flop is the scan
type with an asynchronous reset, so that it stands in a scan chain from the start, and a register
bit that an ECO puts into use is scanned with no new wiring. The plain ``sg13g2_dfrbpq_1`` would
save 14.5 um2 a group, but a used one would stay outside every chain. The clock gate is the
approved ``sg13g2_slgcp_1`` with its test enable, the gate that the RTL's clock gates map to.

Ties, clock and chain
---------------------

Each group has its own tie cells, and no tie net leaves its group, so that an ECO that takes a
tie for a new constant disturbs no other group. A tie drives at most eight inputs, the kit's
fanout limit, so the sixteen low inputs of a group take two low ties. The high tie holds the
flop's ``RESET_B`` and D and the clock gate's ``GATE``, ``SCE`` and ``CLK``. Every other input of
a spare is on a low tie, and every output is open, except the flop's Q.

The flop joins the ``clk_core`` tree and its scan chain. Static timing reads a flop with a tied
clock pin as an unclocked register, which the sign-off's constrained check refuses, and the
project's scan checks count every scan flop against the chains. The flop is therefore spliced
into the ``clk_core`` chain just ahead of the nearest chained flop, takes that flop's clock and
scan enable nets, and keeps its D and its ``RESET_B`` on the high tie, since a flop held in
reset would break the shift. A register bit that an ECO puts into use is then scanned
already, and its clock needs no new leaf load. The chained flop can sit behind one of the RTL's
clock gates, and then so does the spare: such a bit loads only while that gate is open, so an ECO
takes a spare flop on a free leaf or moves its ``CLK`` to one (design review DR-S12). In run
``release_2_2b`` 13 of the partition's 55 spare flops are behind a clock gate and none of the
top's 26. This costs one clock sink and one chain position a
group. In run ``release_2_2b`` the partition's 55 spare flops drew 0.27 mW of its 39.21 mW at the
workload (the sign-off's power by instance), its worst clock slew was at a spare flop's clock pin
(102.6 ps at ``spare_g043_sdfrbpq_0`` against 150 ps), and the port skew of ``clk_core`` was
0.094 ns at the slow corner, against 0.098 ns in release 2.0. The clock gate's ``CLK`` stays
tied, and a gate put into use takes a leaf net with a free load.

Names follow one rule, so that an ECO script finds the spares by pattern:

=========================  =====================================================
Object                     Name
=========================  =====================================================
spare                      ``spare_gNNN_KIND_K`` (``spare_g007_nand2_1``)
tie cell                   ``spare_gNNN_tielo_K``, ``spare_gNNN_tiehi_0``
tie net                    ``spare_gNNN_lo_K``, ``spare_gNNN_hi_0``
=========================  =====================================================

NNN numbers the groups from the south-west by row, so that runs repeat exactly. ``make views``
writes each level's spare list (instance, cell, group, location and tie net) beside its views.

Spread and size
---------------

Every logic cell of a level (a cell with a signal output; antenna diodes, taps and decaps need no
spare) must lie within a fixed distance of the centre of a complete group, the mean of its cells'
centres: 120 um in the partition and 250 um at the top. The spare area is to lie between 1.5% and
2.5% of the level's standard-cell area in the final database, spares included.

* In the partition, groups stand on a staggered lattice of 190 by 165 um, planned 10 um inside the
  radius, since legalization moves a group's centre, and a greedy cover adds a group wherever a
  point of the rows is still out of reach. The whole row area is covered, sampled every 10 um
  along every row, and not only the cells placed by then: the clock tree and the hold repair put
  buffers among the SRAM banks where no cell stood at placement. In a trial that covered only the
  placed cells, 38 cells of the clock tree after the tree was built lay 123 to 185 um from every
  group. At 100 um, covering the placed cells alone took 60 groups, 2.9% of the placed cell area,
  so the radius is 120 um.
* Blockages, fences and the band 2 box beside the strip B gap (x 560 to 880 um, y 745.55 to
  858.06 um), the global-route hot spot of release 2.0, take a group only where nothing else
  reaches a point (DR-S3).
* The top's rows lie in narrow regions beside the partitions, so its groups come from a greedy
  cover of their whole row area, with candidates on every fourth row by height, and no lattice. On
  the top's floorplan a radius of 200 um took 35 groups (6,461 um2, over 2.5% of the cell area)
  and 250 um took 26 groups (4,788 um2), so the top's radius is 250 um. The centre crossing has
  no rows, so no group stands there.

In run ``release_2_2b`` the partition took 55 groups, 31 on the lattice and 24 from the greedy
cover, one of them in the band 2 box: 743 cells and 10,144 um2, 2.69% of the cell area at
placement and 2.29% of the final standard-cell area, with the farthest logic cell 112.1 um from a
group. The top took 26 groups from the greedy cover: 351 cells and 4,788 um2, 2.29% of its cell
area at placement and 1.85% of the final, the farthest logic cell 234.2 um from a group.

How the sign-off reads the spares
---------------------------------

No sign-off check fails on the spares, and none needs an entry for them. Read on the partition's
sign-off report of run ``release_2_2b``:

* ``equiv`` proves 3,309 of 3,309 registers, those of the synthesized netlist. The 55 spare flops
  have no counterpart there and drive only the chain, so they are neither counted nor reported.
* ``clocks`` counts the spare flops among the tree's 3,372 clock pins, and its worst clock slew
  is at a spare flop (``spare_g043_sdfrbpq_0``, 102.6 ps at the typical corner against 150 ps).
  The slack's worst pulse width is at a spare flop too (``spare_g050_sdfrbpq_0`` at the slow
  corner).
* ``constrained`` passes, since every spare flop is clocked.

The project's scan shift check and floorplan check count the spare flops in the chains.

An ECO in metal alone maps every new gate onto the nearest free spare of its kind, found by
the name pattern, and leaves a gate that the change removes in place with its inputs moved to a
tie. The routed database is opened for an incremental global route, the spares' pins are moved
from their ties to the logic nets, the wires of every touched net are removed, and only those
nets are routed again. Its sign-off run keeps the base layers in ``[frozen]``. The flow's own
functional ECO (``make patch-port``, ``make patch-top``) places new cells instead and is not a
metal-only change.

``make metal-trial-port`` tries the procedure on the final partition with a change that keeps the
function: it splices the spare buffer ``spare_g020_buf_0`` in front of the nearest logic input
with ample slack, keeps every cell and the fill in place, and routes the touched nets again
(variant ``metal_trial``). ``make metal-trial-signoff`` judges the variant with
``signoff/deq_port_metal.toml``, whose ``[frozen]`` keeps the logic, placement, base layers,
pins and outline of the final database. On run ``release_2_1g``'s partition, ``frozen``,
``equiv``, ``routing``, ``antenna``, ``drc``, ``lvs`` and ``slack`` passed (runs/metal_trial.rst).
The trial ran with the script, target and configuration of commit ``4b04373`` on release 2.1's
partition, and it was not run on the databases of release 2.2.
The spare check refuses such a database, since it holds every spare by name to its ties.

Sizing case
-----------

The fix of DR-R2 is the case the mix must carry. The sync-loss timeout ``HUB_LOSS_CYCLES`` rises
from 18,334 to 18,338 cycles. Two hyperframes at -100 ppm last 18,335.2 core cycles, so the
count of 18,337 leaves about two cycles for the sync's sampling. With it goes one new register
bit, CTRL[9], read and written at address 0x01 of the hub's registers.

* The compare ``silence == 18,337`` replaces ``silence == 18,333``. In the synthesized netlist
  one compare of eleven cells serves both the counter's stop and the timeout. Bits 2, 3 and 4 of
  the constant fall from 1 to 0, and each of their literals takes one spare inverter. Bit 5 rises
  to 1, and its literal loses the inverter that it has now, which is a change of wiring only. The
  compare therefore takes three inverters.
* CTRL[9] takes a spare flop, the ``mux2`` as its hold mux (select from CTRL's existing write
  enable, data from the register port's pin register ``write_data[9]``), and an ``and2`` and an
  ``or2`` that add CTRL's read select and the flop's Q to the read data's bit 9. The flop's
  ``RESET_B`` moves from the high tie to ``rst_core_sync_n``, the reset that the top's registers
  use behind its synchronizer. Its clock and chain position stay.

Both changes lie in ``hub_ref`` and ``reg_port``, which the placer puts in the top's standard-cell
region. One group has two inverters, an ``xor2`` that inverts with one input on the group's high
tie, and a ``nand2`` and a ``nor2`` that invert with their inputs joined, so the group nearest the
compare carries it alone, and the group nearest ``reg_port`` carries CTRL[9] with its flop,
``mux2``, ``and2`` and ``or2``. The whole change takes seven spares from two groups.

Read on the final top of run ``release_2_2b`` (``make spare-sizing-case``), the nearest group to
the silence counter's 15 registers, ``spare_g012``, stands 147.1 um from their centre and carries
it alone, and the same group is the nearest to the 22 registers of CTRL's manual bit, 92.4 um
away, and carries that part alone too. The two parts take different kinds of spare, so on this
layout the change takes seven spares from one group, where the count above allows for two. No
ECO of it was made.

Hand-off views
==============

Each level hands over a timing view for each corner (Liberty), an abstract (LEF), its GDS, netlist,
parasitics and constraints, and its spare list.

Timing views
------------

Each corner's view is written by ``write_timing_model`` in a session of its own, from the final
database and the level's functional constraints. The model leaves out the constraints' derate
(0.95 early, 1.05 late, on cell and net delays), and its reset pins lose the level's internal
clock latency under ``set_max_delay -ignore_clock_latency``, so the raw model reads optimistic.
Every arc is then set against the layout:

* ``make views`` first runs a slack-only sign-off on the database, and the arcs are set from that
  run's extraction. Set against the flow's own ``6_final.spef``, which has no corner scaling, the
  partition's slow clock-to-output arcs still read up to 0.121 ns optimistic.
* The database is timed with those parasitics, the derate and the uncertainty, and each port's
  worst setup, hold and recovery slack and each output's worst late and early slack is recorded,
  rise and fall apart, against the level's own input delays, driving cell (``sg13g2_buf_4``) and
  loads. The constraints are read before the clocks are propagated, so that the budgets count
  from the ideal edge at the clock port, as in the written model.
* The model is read into a parent of one instance, in a separate session with the same
  constraints, and the same slacks are computed. A check arc is moved by the difference. The
  parent applies the derate to the model's delay arcs itself (OpenSTA reads a 2.0 ns arc as
  2.10 ns late and 1.90 ns early), so a clock-to-output table is moved by the difference over the
  derate. Both are repeated until the parent's slack equals the database's, in steps of 0.1 ps on
  the pessimistic side.
* OpenSTA keeps only the first of two timing groups on the same pin pair, so each clock-to-output
  arc has a single table. Its late and early needs differ by under 0.5 ps, since the derate
  scales both alike, and it is set for setup at the slow and typical corners and for hold at the
  fast one.

The bound on pessimism is 30 ps at the slow corner, and no margin is added beyond the 0.1 ps
steps. The arcs hold at the stated driving cell and load. A parent that drives an input with a
slower edge than ``sg13g2_buf_4`` gives finds a longer path inside than the scalar setup arc
shows, so the top's sign-off slack at the partition pins is compared with flat timing by path
group.

Every output carries ``max_transition`` and the driving cell's own ``max_capacitance``, since
OpenSTA adds the pin's capacitance, which holds the level's wire behind it, to the load it
checks. Every input carries ``max_transition``, the tightest limit of the cells it drives less
what the wire inside adds. The view carries the level's leakage power at its corner
(``cell_leakage_power``). It carries no internal or switching power tables, so a parent's power
analysis takes the level's dynamic power from its netlist and activity, as the top's sign-off
does for the partitions.

Abstracts
---------

The abstract gives every signal pin the antenna figures that a parent's antenna check needs,
computed from the final DEF:

* ``ANTENNAPARTIALMETALAREA`` by routing layer, the area of the pin's net on that layer inside
  the level, and ``ANTENNAPARTIALCUTAREA`` by cut layer, its cuts times the cut's area. At the top,
  a net that enters a partition adds the partition pin's own figures.
* ``ANTENNADIFFAREA`` on every output, the driver pin's diffusion and any diode on the net.
* ``ANTENNAGATEAREA`` on every input, the gate area of the cells that the net drives inside the
  level, with the kit's oxide model.

Areas are those of the merged shapes of the net's routing in the final DEF, the pin's own shape
included (``flow/views/lef_antenna.py``). The abstracts carry no cumulative ratios
(``ANTENNAMAXAREACAR``), so a parent sees the area behind a pin but not the ratio already built
up inside. OpenROAD's ``check_antennas`` at the top reads the gate and diffusion areas of a
partition pin but not its partial areas, so the project's strict antenna deck on the merged GDS
remains the check of a gate behind a partition pin.

Model against layout
--------------------

``make checks`` holds each level's views to its final database at the slow and fast corners
(``make liberty-check``). Every setup, hold and recovery arc and every clock-to-output table,
late and early, is compared with the database timed as above with the sign-off's own
parasitics, and the worst optimism and pessimism are reported by pin. Optimism beyond 5 ps
fails, and so does a pin without its limits or a view without leakage. ``make
antenna-view-check`` recomputes each abstract's antenna figures from the final DEF through
KLayout's reader, which shares no code with the writer, and fails on a figure that differs by
more than 1% or 0.001 um2, or on a pin or layer without one. OpenROAD then reads each abstract
back, and every figure must return.

The project's own layout checks
===============================

The sign-off command judges timing, layout, power and IR drop at each level. The project adds the
checks it does not make (``make checks``), each with a bad input that it must refuse (``make checks-bad``):

* Flat timing. Both levels' final netlists are linked flat, each partition copy reads the
  partition's SPEF, and every mode and corner is timed in its own session. Each receive clock
  keeps the partition's exception to ``clk_core`` (one core period, no hold check). The SRAM's
  -55 C view stands in at the fast corner.
* Scan shift. Every chain of each level's final netlist is flushed with ``scan_en`` and
  ``test_mode`` high. A chain's length is the number of scan flops in its domain.
* Four-state simulation in Icarus of the RTL. From 2 core cycles after reset assertion until
  20,000 cycles after release, no control output (``ul*_valid``, ``ul*_sof``, the carrier tags,
  ``reg_ack``, ``bus_out_valid``) may be unknown.
* Partition utilization. Every standard cell except fill, plus the four SRAMs, over the core
  area, at least 52.5%. Fill is left out because it takes whatever space is left.
* Plain channels at the top. A gap between facing partitions, or between a partition and the die
  edge, that holds no standard cell is at most 60 um wide.
* Hold buffers. Instances named ``hold<N>`` (the repair's own naming) take under 10% of the
  standard-cell area at each level, fill excluded.
* Off-list cells. No instance of a cell off the approved list in any final netlist or database.
* Strict antenna deck. A copy of the kit's antenna deck, made at run time, counts a net as
  protected at a layer only where a diffusion of over 0.16 um2 joins it at or below that layer,
  and every marker on a level's final GDS fails (the top's with the partitions merged). The deck
  reads the SRAM's own layout behind each input, which the SRAM's LEF does not give the router,
  so the partition's flow puts a diode beside every SRAM input that logic drives, after the last
  timing repair at global route (design review DR-V9).
