=======================
Vacaville-DEQ interface
=======================

``deq_top`` takes four receive links, each on its own recovered clock, and gives four equalized
uplinks, a register port and a pass-through bus on the core clock. Each link is served by one
``deq_port`` partition. This document gives what is seen at the pins and registers of both levels.
Formats, algorithms and derived figures are in the Vacaville-DEQ plan.

Every signal pin of ``deq_top`` except the clocks, resets and test pins is sampled or driven by a
register at the pin, on the rising edge of the clock named in the tables. In the protocols below,
"cycle c" is the core clock period in which a signal is held, and it is sampled at the rising edge
that ends that cycle.

Top ports
=========

===================  ===  =====  ===============  ==================================================
Port                 Dir  Width  Clock            Meaning
===================  ===  =====  ===============  ==================================================
``clk_core``         in   1                       core clock, 137.5 MHz
``rst_core_n``       in   1      async            core reset, active low
``clk_rx{p}``        in   1                       recovered clock of link p (p = 0 to 3), 122.88 MHz
``rst_rx{p}_n``      in   1      async            reset of link p's rx domain, active low
``rx{p}_data``       in   32     ``clk_rx{p}``    raw link word, byte 0 = bits 7:0, first in time
``rx{p}_k``          in   4      ``clk_rx{p}``    K flag of each byte
``ul{p}_valid``      out  1      ``clk_core``     one equalized sample in this cycle
``ul{p}_sof``        out  1      ``clk_core``     first sample of a chain hyperframe
``ul{p}_carrier``    out  2      ``clk_core``     carrier of the sample
``ul{p}_i``          out  15     ``clk_core``     I, two's complement
``ul{p}_q``          out  15     ``clk_core``     Q, two's complement
``reg_req``          in   1      ``clk_core``     request, one cycle
``reg_we``           in   1      ``clk_core``     1 for a write
``reg_addr``         in   16     ``clk_core``     word address
``reg_wdata``        in   32     ``clk_core``     write data
``reg_ack``          out  1      ``clk_core``     acknowledge, one cycle
``reg_rdata``        out  32     ``clk_core``     read data, valid with ``reg_ack``
``bus_in_valid``     in   1      ``clk_core``     bus word valid
``bus_in_data``      in   128    ``clk_core``     bus word
``bus_out_valid``    out  1      ``clk_core``     bus word valid
``bus_out_data``     out  128    ``clk_core``     bus word
``tx_hf_sync``       in   1      ``clk_core``     framers' hyperframe start, one cycle
``scan_en``          in   1                       scan shift enable
``test_mode``        in   1                       test mode, bypasses reset synchronizers
``scan_in``          in   13     chain's clock    scan chain inputs
``scan_out``         out  13     chain's clock    scan chain outputs
===================  ===  =====  ===============  ==================================================

In functional mode ``scan_en`` and ``test_mode`` must be held low.

Partition ports
===============

===================  ===  =====  ===============  ==================================================
Port                 Dir  Width  Clock            Meaning
===================  ===  =====  ===============  ==================================================
``clk_core``         in   1                       core clock
``rst_core_n``       in   1      async            core reset, the top's pin unchanged
``clk_rx``           in   1                       recovered clock
``rst_rx_n``         in   1      async            rx reset, the top's pin unchanged
``rx_data``          in   32     ``clk_rx``       link word from ``rx_retime``
``rx_k``             in   4      ``clk_rx``       K flags
``ul_valid``         out  1      ``clk_core``     as at the top, one cycle earlier
``ul_sof``           out  1      ``clk_core``
``ul_carrier``       out  2      ``clk_core``
``ul_i``, ``ul_q``   out  15     ``clk_core``
``hub_strobe``       in   1      ``clk_core``     hub sample strobe, one carrier sample slot
``hub_hf_start``     in   1      ``clk_core``     with the strobe of slot 0 of BF 0
``hub_phase``        in   13     ``clk_core``     window phase, steps by 6144 mod 6875 each cycle
``chn_delay``        out  21     ``clk_core``     measured chain delay D, 13.8 words
``chn_delay_valid``  out  1      ``clk_core``     one-cycle pulse when ``chn_delay`` is new
``chn_ready``        out  1      ``clk_core``     port ready flag
``chn_target``       in   21     ``clk_core``     output time target, 13.8 words
``cfg_req``          in   1      ``clk_core``     request, one cycle
``cfg_we``           in   1      ``clk_core``     1 for a write
``cfg_addr``         in   8      ``clk_core``     port register word address
``cfg_wdata``        in   9      ``clk_core``     write data, ``reg_wdata`` bits 8:0
``cfg_ack``          out  1      ``clk_core``     acknowledge, one cycle
``cfg_rdata``        out  32     ``clk_core``     read data, valid with ``cfg_ack``
``scan_en``          in   1
``test_mode``        in   1
``scan_in``          in   2                       [0] core chain, [1] rx chain
``scan_out``         out  2                       [0] core chain, [1] rx chain
===================  ===  =====  ===============  ==================================================

``hub_*`` come straight from the update register of ``hub_ref``, so all four partitions see them
in the same cycle. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are one register set shared by the
four partitions, and ``cfg_req`` is separate for each. Port registers have no writable field above
bit 8, so only those bits are forwarded.

The partition's core-side links have these fixed delays:

=====================================================  ==========================================
From                                                   To
=====================================================  ==========================================
``hub_strobe`` high at the pin (sampled at edge e)     sample at the ``ul`` pins after edge
                                                       e + 1 + FARROW_LATENCY (10 cycles, cubic)
marker toggle flips in the rx domain                   marker event at the 7th core edge after,
                                                       ``chn_delay_valid`` 2 cycles after that
port ready flag rises after its synchronizer           ``chn_ready`` one cycle later
``chn_target`` at the pin                              used by the servo from its next
                                                       measurement, one cycle after the pin
                                                       register
=====================================================  ==========================================

``chn_delay_valid`` pulses at most once a hyperframe, and only while the port is ready.
FARROW_LATENCY is 6, 9 and 11 cycles for ``INTERP_ORDER`` 2, 3 and 4.

Receive links
=============

A link carries one 32-bit word and four K flags on every rising edge of ``clk_rx{p}``. The frame
format is given in the Vacaville-DEQ plan. Words are taken without back-pressure. While the link
is not locked, or its rx domain is in reset, words are ignored.

Lock follows these rules:

* A K28.5 in any byte lane (0 to 3) starts a candidate. The port locks when the next K28.5 comes
  exactly 8,192 words later in the same lane. If no K28.5 is at that position the search starts
  again, and a K28.5 anywhere else restarts the candidate there.
* While locked, a K28.5 in the locked lane at the expected position is a hit. No K28.5 there, or
  one in another lane, is a miss, and a K28.5 in another lane at the expected position also sets
  STICKY[2] (false marker). A K28.5 at any other position is ignored and sets STICKY[2].
* Two consecutive misses drop lock and set STICKY[0].
* A missed marker gives no chain delay in that hyperframe.
* The marker that completes the lock is not passed to the core side. The first marker event comes
  one hyperframe after lock, and the port becomes ready 5 core cycles after that event.
* The chain delay is published only while the port is ready, and only from a detector window
  that starts and ends with the port ready, so the first ``chn_delay_valid`` comes one or two
  hyperframes after ready.

After a link starts, or after ``rst_rx{p}_n`` is released, the port therefore locks on the second
marker, becomes ready on the third, publishes its first D at the first marker after a whole
detector window (6,875 core cycles from a ``hub_phase`` of 0) within ready, which is the fourth or
the fifth marker, and is qualified at the marker after that, when a measurement first repeats.

A recovered clock is frequency-locked to the hub when its period is 6875/6144 core periods
(8.137207 ns with the 7.272 ns core period of simulation). The accuracy figures of the plan hold
within 10 ppm of that rate, and the default TOLERANCE needs the link within about 30 ppm.

The chain delay D (register DELAY) is measured from the start of hub word 0 of a hub hyperframe,
on the grid defined under Hub slot timing, to the ``clk_rx`` edge at which the partition's pin
register captures the raw word that carries the marker's K28.5, plus L/4 word for byte lane L. The
``rx_retime`` register of ``deq_top`` adds one rx cycle (one word) ahead of the partition's pins.

Uplinks
=======

Sample format
-------------

While port p is ready and aligned (Muting), ``ul{p}_valid`` is high once for every hub strobe, a
fixed number of cycles L_UL after the strobe, and the sample is that of hub slot 4k + c:

* ``ul{p}_carrier`` is c, so the carriers follow in the order 0, 1, 2, 3.
* ``ul{p}_i`` and ``ul{p}_q`` are carrier c's equalized sample k, 15-bit two's complement,
  saturated.
* ``ul{p}_sof`` is high on the output whose base sample x0 is carrier 0, set 0 of BF 0 of a chain
  hyperframe (the marker's sample). The interpolator evaluates x0 delayed by the phase, so this
  output carries the source at a position from 0 to just under one sample before the marker's
  sample (position -p/4096 in samples, p the phase in use, section Output time and alignment).

Because all ports follow the same strobes, the four uplinks carry the same slot in the same cycle.
In every cycle in which ``ul{p}_valid`` is low, ``ul{p}_sof``, ``ul{p}_carrier``, ``ul{p}_i`` and
``ul{p}_q`` are 0. In any 10,000 consecutive core cycles a ready and aligned port gives 8,936 or
8,937 samples.

``ul{p}_sof`` is high on every output whose x0 is that sample, which is normally once a chain
hyperframe. A +1 integer step that reuses the window raises it on two carrier 0 outputs in a row,
and a -1 step that skips the sample leaves that hyperframe without it. Slips never drop or repeat
BF 0: a drop due at the end of BF 255 or a repeat due at the end of BF 0 waits for the next frame
end.

Hub slot timing
---------------

The hub NCO makes its first update at the third rising edge of ``clk_core`` after ``rst_core_n``
rises, and one update at every edge after that. Until the first sync, update n (n = 1, 2, ...)
gives a strobe when floor(6144n/6875) > floor(6144(n-1)/6875), and that strobe is hub word
floor(6144n/6875) - 1, counted from 0 at the first strobe and modulo 8,192 within a hyperframe.
From the first sync on, the grid follows ``tx_hf_sync`` (section Framer sync) and hub word 0
starts at the framers' hyperframe start on average. The sample of a strobe is on the ``ul`` pins
of ``deq_top`` L_UL = FARROW_LATENCY + 3 cycles after its update, which is 9, 12 and 14 cycles
for ``INTERP_ORDER`` 2, 3 and 4. On this grid hub word w starts acc/6875 of a word before the edge
of the update that makes its strobe, where acc is the integer part of the accumulator after that
update (0 to just under 6144 + F on a strobe, F being the rate correction).

Output time and alignment
-------------------------

The servo drives each port's output time to the port's target (port register TARGET). The output
time of basic frame b of the chain is taken on the output whose base sample x0 is carrier 0, set 0
of that frame::

    output time = (W - 32*b) mod 8192 + 4*p/4096 + L_PIPE_OUT        (13.8 words)

W is the hub word of that output's slot, p the phase in use on that output, and L_PIPE_OUT a
``deq_pkg`` constant of 2173 (8.488 words) for the cubic, 1487 for the quadratic and 2631 for the
quartic. L_PIPE_OUT is FARROW_LATENCY core cycles plus the mean lag of a strobe edge behind its
slot, (FARROW_LATENCY x 6144 + 3071.5)/6875 words.

The phase in use is the phase of OFFSET while no integer step is owed (PORT_STATUS[5] low). While
a step is owed, every output keeps the applied offset and the phase in use with it, and the phase
of OFFSET takes effect on the output at which the last owed step moves the window. A port whose
step waits at a fill limit therefore keeps its output time while its target moves on, until the
error clears the aligned flag (section Muting).

The servo counts W on the partition's registered copy of the hub grid, which trails the grid
above by two core cycles (1.787 words). Measured on the grid above, the edge at which such an
output is taken into the partition's ``ul`` pin registers, less 32b words, plus 4p/4096 words,
is therefore::

    output time + 2 x 6144/6875 + (acc - 3071.5)/6875        (words)

where acc is the accumulator of that slot's update, so single outputs vary by less than half a
word around the mean. At the ``deq_top`` pins every output is one more core cycle later, the same
for all ports. The plan's section Equalization accuracy gives the bound that holds once the port
has settled.

Muting
------

An uplink carries samples only while its port is ready and aligned (PORT_STATUS[1] and [6]),
and gives ``ul{p}_valid`` = 0 otherwise. The aligned flag is kept by the servo from its
measurement of every basic frame (error e as in ERROR_NOW):

* It sets when 4 measurements in a row have \|e\| <= 0.25 word, each with no integer step
  pending and the fill inside the servo limits (PORT_STATUS[5] and [4] low).
* It clears on a measurement with \|e\| > 1 word, when a slip is decided, while ``chn_target``
  is 0, and while the port is not ready.
* Between 0.25 and 1 word it keeps its state, so an aligned port stays aligned while its target
  moves by 4 words a hyperframe.

The first sample after the flag sets reaches the ``deq_top`` pins L_UL cycles after its strobe,
like every other. A muted port still takes part in the chain compare. A port held at a servo
limit stays muted until its target comes within reach.

At the ``deq_top`` pins a port that loses its ready flag is muted:

* from the fifth rising ``clk_core`` edge after ``rst_rx{p}_n`` falls, at the latest
* within 20 core cycles of the last rising edge of a stopped ``clk_rx{p}``
* within 20 core cycles of the second consecutive missed marker position (loss of lock)
* 18,432 core cycles after the last marker event, when markers stop while the link stays locked
  (one missed marker leaves a gap of about 18,333 cycles and does not mute)

Every uplink is muted while the hub reference is not valid (section Framer sync), because no
target is held then. When the port is ready again it is re-centred at a fill of about 512 words and stays muted until
the servo has aligned it. Counted from the first measurement with a target, that takes about
12 basic frames for an equalization of 450 words, 28 near the top of the range and 132 (34 us)
near zero. Outputs resume at any carrier.

Framer sync
===========

The transmit framers mark each downlink hyperframe start t_hf (the start of the K28.5 of BF 0 on
their output) with ``tx_hf_sync``. It comes from a ``clk_core`` flop and is high for one core
cycle, the cycle that begins at the first ``clk_core`` edge after t_hf. The pin register of
``deq_top`` takes it at the edge that ends that cycle, the sync edge k. A sync is a cycle in which
``tx_hf_sync`` is high after a cycle in which it was low, so a longer pulse counts once. The hub
takes the pin as low at the first and second edge after ``rst_core_n`` rises, so a pulse sampled
there is ignored, and a pulse still high at the third edge is a sync at that edge. After a sync
taken at edge k, a sync edge from k + 1 to k + 15 is ignored and one at k + 16 is taken.

The phase error of a sync is the hub position at edge k (section Hub slot timing) less 9,216 NCO
units (1.5 core cycles, 1.3405 words), taken signed modulo 8,192 words, and positive when the hub
leads. A sync taken while an alignment still withholds NCO updates is measured on the grid as it
stands once they are withheld, that is, at the hub position less the rest still owed. The hub acts
on it at edge k + 16:

=================================  ============================================================
Case at edge k + 16                Effect
=================================  ============================================================
not locked, after reset or loss    hard alignment, ``locked`` sets, HUB_STICKY unchanged
locked, error within the window    rate loop update, no other change
locked, error beyond the window    hard alignment, HUB_STICKY[1] sets
=================================  ============================================================

The window is +-7 words at the first sync after a hard alignment and +-2 words at every later
sync. HUB_ERROR takes the error at edge k + 16 in every case, and HUB_STATUS and HUB_STICKY
change at that edge. A new rate is used from edge k + 18. After a hard alignment:

* HUB_FREQ keeps the value it had before the sync. The alignment's error does not reach the
  rate loop, whose proportional term returns to 0. The plan's section Hub frame reference
  (Alignment and the rate loop) bounds the next sync's change of HUB_FREQ and shows that this
  sync does not realign.
* The exception is an alignment at which the first window has failed twice in a row. It
  restarts the frequency word, so HUB_FREQ reads 0 from edge k + 16. The exact condition is that
  the loop is at stage 0 with no update (no tracked sync since the previous alignment or the
  core reset) both at this alignment and at the previous one. After tracking, that is the third
  alignment with no tracked sync between them. After a core reset with no tracked sync yet, it
  is the second, where HUB_FREQ already reads 0. A single stray sync makes two alignments and keeps HUB_FREQ. A sync
  loss itself changes nothing, so a loss right after an alignment keeps HUB_FREQ as well. The
  plan's section Hub frame reference (Relearning) gives the reason and the settling.
* Hub word 0 starts at t_hf to within the sync jitter. The strobes keep their carrier order, and
  the gap between two strobes grows by at most 5 cycles.
* The reference-valid flag (HUB_STATUS[1]) clears at edge k + 16. It sets at the loop update
  that enters stage 2, which is the 6th sync after the alignment when none of them realigns.
  While it is clear, the chain compare holds no target, every ``chn_target`` is 0 and every
  uplink is muted.
* The ports requalify from new measurements, since the alignment cleared every previous
  measurement and average.
* The loop stage (HUB_STATUS[6:4]) returns to 0 and rises as the plan's section Hub frame
  reference gives, reaching 7 after 254 syncs without another alignment.

When no sync edge follows edge k within 18,334 core cycles, ``locked`` clears and HUB_STICKY[0]
sets at edge k + 18,335. A sync edge at k + 18,334 keeps the lock. One at k + 18,335 comes after
the loss, so its hard alignment starts from the unlocked state and leaves HUB_STICKY[1] clear.
The hub runs on at the rate of its frequency word (HUB_FREQ), since the proportional term returns
to 0 at the loss. The reference stays valid and the targets stay in use until the next sync,
which makes a hard alignment.

A ``rst_core_n`` alone returns the hub to the unlocked state with a rate correction of 0. After
release the uplinks stay muted until the first sync aligns the hub, the reference becomes valid
6 syncs later, and the ports qualify and settle.

Register port
=============

Protocol
--------

A transfer is a one-cycle ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` held in the
same cycle. The latency is fixed at 6 cycles for every address, mapped or not:

=========  ==================================================================
Cycle      Event
=========  ==================================================================
c          ``reg_req`` high, request fields valid
c + 1      request in the top's pin registers and accepted, and a global
           write takes effect at the end of this cycle
c + 2      ``cfg_req`` high at the addressed partition's pins
c + 3      port register read or written at the end of this cycle
c + 4      ``cfg_ack`` and ``cfg_rdata`` high at the partition's pins
c + 5      global register read at the end of this cycle
c + 6      ``reg_ack`` high for one cycle, ``reg_rdata`` valid
=========  ==================================================================

``reg_rdata`` is 0 in a write's ``reg_ack`` cycle and in every cycle in which ``reg_ack`` is low.
A read returns the value the register holds during its read cycle, and a value that hardware
changes at the end of that cycle is seen by the next read. ``reg_ack`` comes from the top's own
count, so a transfer is acknowledged in cycle c + 6 whatever the partition does.

Only one transfer is outstanding at a time. A ``reg_req`` in cycles c + 1 to c + 5 is ignored: it
gets no ``reg_ack``, changes no register and sets ERROR.busy. A ``reg_req`` in cycle c + 6, the
acknowledge cycle, is accepted, so a host can issue a transfer every 6 cycles. Transfers
complete in the order they are accepted.

An access to an unmapped address, read or write, is acknowledged, reads 0, changes no register
and sets ERROR.unmapped. An ignored request never sets ERROR.unmapped. Writes to read-only
registers and to unused bits are dropped without an error, and unused bits read 0.

Partition link
--------------

Inside the block, ``reg_port`` reaches port p's registers through its ``cfg_*`` link. ``cfg_req``
is a one-cycle pulse with ``cfg_we``, ``cfg_addr`` (``reg_addr`` bits 7:0) and ``cfg_wdata``
(``reg_wdata`` bits 8:0). For ``cfg_req`` high at the partition pin in cycle c, a write takes
effect at the end of cycle c + 1 (slip counter clears act in c + 1), and ``cfg_ack`` is high in
cycle c + 2 with ``cfg_rdata`` (0 for a write, and 0 whenever ``cfg_ack`` is low). The top
forwards only mapped port offsets, so offsets 0x0D to 0x0F and 0x18 to 0xFF never reach the
partition, and their ``reg_ack`` comes from the top alone. The partition never sees a second
request while one is in flight, because the top sends at most one every 6 cycles.

Access types
------------

=====  =========================================================
Type   Behaviour
=====  =========================================================
RO     read only, writes are dropped
RW     read and write
W1C    a 1 written to a bit clears it, a 0 leaves it
WC     read only, and any write clears the whole register
=====  =========================================================

Global registers
----------------

Global registers are at ``reg_addr`` 0x0000 to 0x00FF.

=======  ================  ======  ============  ===============================================
Addr     Name              Type    Reset         Fields
=======  ================  ======  ============  ===============================================
0x00     ID                RO      0x4445_5131   identification
0x01     CTRL              RW      0x0000_000F   [3:0] port enable, [8] manual target
0x02     GUARD             RW      0             [20:0] guard, 13.8 words
0x03     TARGET_MANUAL     RW      0             [20:0] target in manual mode, 13.8 words
0x04     TARGET            RO      0             [20:0] common target, [31] target held
0x05     CMP_STATUS        RO      0             [3:0] qualified, [7:4] out of reach,
                                                 [11:8] ready, one bit a port
0x06     TOLERANCE         RW      0x0000_0040   [20:0] repeat tolerance, 13.8 words
0x07     HUB_TIME          RO      0             [11:0] BFN, [23:16] hyperframe (0 to 149)
0x08     BUS_COUNT         RO      0             [31:0] bus words passed, wraps
0x09     ERROR             W1C     0             [0] unmapped access, [1] busy
0x0A     HUB_STATUS        RO      0             [0] locked, [1] reference valid,
                                                 [6:4] rate loop stage
0x0B     HUB_STICKY        W1C     0             [0] sync lost, [1] realigned
0x0C     HUB_ERROR         RO      0             [31:0] phase error of the latest sync,
                                                 signed 13.8 words
0x0D     HUB_FREQ          RO      0             [31:0] frequency word, signed,
                                                 2^-16 NCO units a cycle
0x10+p   CHAIN_AVG[p]      RO      0             [20:0] average chain delay D_avg of port p
=======  ================  ======  ============  ===============================================

HUB_TIME gives the hyperframe and BFN of the next hub strobe, and a hard alignment does not
change them. HUB_ERROR holds 22 bits sign-extended to 32, within 1 LSB of the error in NCO units
times 256/6875. HUB_FREQ is the integral part of the rate loop, I >>> 12, 19 bits sign-extended
to 32. One unit is 1/(6144 x 65536) of the nominal rate, 0.0024835 ppm, and a positive value
means that the framers' hyperframes come faster than 8,192 x 6875/6144 core cycles. BUS_COUNT is incremented at the edge
at which a word appears on ``bus_out``. Every other address from 0x0000 to 0x0FFF is unmapped.

CMP_STATUS[11:8] follow ``chn_ready`` one cycle later. [3:0] and [7:4] are taken once a round and
trail them by up to 28 cycles. CHAIN_AVG[p] keeps its value while port p is not ready, and reads 0
while the reference is not valid.

Port registers
--------------

Port p's registers are at ``reg_addr`` 0x1000 + 0x100p + offset. Offsets 0x0D to 0x0F and 0x18
to 0xFF, and every address from 0x1400 to 0xFFFF, are unmapped.

=======  ================  ======  ============  ===============================================
Offset   Name              Type    Reset         Fields
=======  ================  ======  ============  ===============================================
0x00     PORT_CTRL         RW      0x0000_011F   [3:0] kp_shift, [7:4] ki_shift, [8] slip enable
0x01     PORT_STATUS       RO      0             [0] rx locked, [1] ready, [3:2] byte lane,
                                                 [4] fill at a servo limit, [5] step pending,
                                                 [6] aligned
0x02     DELAY             RO      0             [20:0] chain delay D, 13.8 words
0x03     TARGET            RO      0             [20:0] target in use (``chn_target``)
0x04     OFFSET            RO      0             [11:0] servo phase p, [27:16] N, signed
0x05     FILL              RO      512           [9:0] fill in words
0x06     SLIP_DROP         WC      0             [15:0] drop slips, saturating
0x07     SLIP_REPEAT       WC      0             [15:0] repeat slips, saturating
0x08     HOP_COUNT         RO      0             [3:0] hop count, 0 to 8
0x09     HOP_SUM           RO      0             [23:0] accumulated hop delay, 13.8 words
0x0A     STICKY            W1C     0             [0] lock lost, [1] watchdog fired,
                                                 [2] false marker seen, [3] fill at a servo limit
0x0B     ERROR_NOW         RO      0             [31:0] latest servo error, signed 13.8 words,
                                                 before clamping
0x0C     PHASE             RO      0             [20:0] detector result Delta, 13.8 words
0x10+h   HOP[h]            RO      0             [31] valid, [20:0] delay of hop h, 13.8 words
=======  ================  ======  ============  ===============================================

The gains are 2^-kp_shift and 2^-ki_shift, and kp_shift = 15 turns the proportional path off.
The reset values (kp_shift 15, ki_shift 1) suit the loop, whose plant has no dynamics of its own,
so a proportional term only adds ringing. OFFSET holds the delay command N + p/4096
samples, a larger value being more delay. N, the integrator and the command count modulo 4,096
samples and wrap instead of saturating, because slips move the delay without a step. Step pending
means that the command differs from the offset applied in the data path. The fill is at a servo
limit while FILL is below 52 or above 960 words, and STICKY[3] is set in every cycle in which that
holds, so clearing it while the fill is still at the limit leaves it set. ERROR_NOW is target less
output time, signed modulo 8,192 words, 22 bits sign-extended to 32. FILL is the write pointer
seen in the core less the next read address, modulo 1,024. While the port is not ready the read
address follows the frame boundary nearest 512 words behind the write pointer, so FILL reads 496
to 528 words, and exactly 512 while the write pointer stands at a frame boundary, as it does from
an rx reset until the link locks. The lane, the hop registers, HOP_COUNT and HOP_SUM load at each
marker event with the records of the previous hyperframe.

rx status (locked, lane, false marker, hop records) is read from core-side copies, so every port
register can be read and written while the rx domain is in reset or its clock is stopped. No port
register is cleared by an rx reset, and while the port is not ready:

* PORT_STATUS[1], [4] and [6] read 0. PORT_STATUS[0] shows the core copy of the rx lock, also
  while the port is not ready, and it keeps its value while the recovered clock is stopped.
* The lane, HOP_COUNT, HOP_SUM and HOP[h] keep the values of the latest marker event, because the
  marker toggle's drop in an rx reset gives no marker event. DELAY and PHASE keep their latest
  values.
* OFFSET and ERROR_NOW keep their latest values. The applied offset returns to 0, so
  PORT_STATUS[5] reads 1 while N is not 0, until the servo restarts from 0 when the port is ready
  again.
* TARGET follows ``chn_target``, and the slip counters hold.

Collisions
----------

Two requests meet when they act on one register, field or resource in the same cycle, or when
their order decides the outcome. The table gives the outcome of each case, or states that either
outcome meets the specification. Read and write cycles are those of the transfer table above.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Resource
     - Requests
     - Outcome
   * - register port
     - ``reg_req`` in cycles c + 1 to c + 5 of an accepted transfer
     - ignored, with no ``reg_ack`` and no register change, and ERROR.busy sets
   * - register port
     - ``reg_req`` in the ``reg_ack`` cycle c + 6
     - accepted
   * - register port
     - ``reg_req`` at the first or second edge after ``rst_core_n`` rises, or in the cycle
       after the second edge
     - ignored at those edges with no error bit and no ``reg_ack``, and accepted in the cycle
       after them (section Resets)
   * - register port
     - ``rst_core_n`` falls with a transfer outstanding
     - the transfer is dropped and gets no ``reg_ack``
   * - any register
     - a read whose read cycle ends at the edge at which hardware updates the register
     - the value before the update. A read one cycle later returns the new value.
   * - HUB_STICKY, STICKY
     - a W1C write whose write cycle ends at the edge at which the event sets the bit
     - the bit stays set. A write one cycle later clears it.
   * - STICKY[3]
     - a W1C write while the fill is at a servo limit
     - the bit stays set, since it sets in every such cycle
   * - ERROR
     - a clearing write and an error event
     - never in one cycle, because both come from requests and only an accepted request writes.
       A request refused during the clearing write's transfer sets ERROR.busy after the clear.
   * - HUB_STICKY[0] and [1]
     - a sync loss and a realignment
     - never in one cycle, because a loss needs 18,334 cycles without a sync edge and a
       realignment acts 16 cycles after one
   * - SLIP_DROP, SLIP_REPEAT
     - a clearing write and a slip of that kind in the write cycle
     - the counter reads 1 afterwards
   * - SLIP_DROP, SLIP_REPEAT
     - a slip while the counter reads 0xFFFF
     - the counter stays at 0xFFFF
   * - GUARD, TOLERANCE, TARGET_MANUAL, CTRL
     - a write and the chain compare's use of the value
     - used within the chain compare's next round of 16 cycles, after which the common target
       moves by at most 4 LSB at each hub basic frame start
   * - PORT_CTRL
     - a write and the port's use of the value
     - used by the port from the cycle after the write cycle
   * - port registers
     - a transfer while the port's rx domain is in reset or its clock stopped, or in the first
       cycle after its rx reset ends
     - served as at any other time, with the values of section Port registers. A write holds
       after the rx reset ends.
   * - port registers
     - events of different ports in one cycle
     - independent, since each port keeps its own registers
   * - ``tx_hf_sync``
     - a pulse at the first to third edge after ``rst_core_n`` rises, or a sync edge within
       16 cycles of a sync taken
     - as section Framer sync gives
   * - hub lock
     - a sync edge at the last edge before a sync loss, or at the loss edge
     - the first keeps the lock, and the second aligns from the unlocked state after the loss
       (section Framer sync)
   * - port p, rx side
     - ``rst_rx{p}_n`` falls while the link is locked
     - a loss of lock, which sets STICKY[0] at the edge that section Resets gives
   * - marker crossing
     - ``rst_rx{p}_n`` falls while the marker toggle is high
     - the toggle's drop gives no marker event, and the copies of section Port registers hold.
       The rx reset clears the toggle's synchronizer at once, so only a fall within the setup
       and hold window of a capture edge, as for any asynchronous reset, can still capture the
       cleared rx registers
   * - false-marker crossing
     - a false marker in the two core cycles before ``rst_rx{p}_n`` falls
     - either outcome, since the rx reset clears the false-marker synchronizer and STICKY[2]
       may stay clear
   * - pointer and ready crossings
     - ``rst_rx{p}_n`` falls at any phase of ``clk_core``
     - the ready flag clears before a write pointer taken during the reset reaches the core
       logic, so no slip is counted
   * - receive link p
     - a word at the second or third ``clk_rx{p}`` edge after ``rst_rx{p}_n`` rises
     - the word at the second edge is lost and the one at the third is taken (section Resets)
   * - pass-through bus
     - ``rst_core_n`` falls with words in flight, or words at the first edges after the
       release
     - words in flight are lost, and words are taken from the cycle after the second edge
       (section Resets)
   * - elastic buffer
     - a read and a write of one address
     - never, because the slip window keeps a frame between the read and write addresses (the
       plan's section Slip window and equalization range)
   * - slip control
     - a drop due at the end of BF 255 or a repeat due at the end of BF 0
     - postponed to the next frame end (section Uplinks)

Pass-through bus
================

A word on ``bus_in_data`` with ``bus_in_valid`` high in cycle c appears on ``bus_out_data`` with
``bus_out_valid`` high in cycle c + 2, exactly. Words are never lost, merged or reordered, and
there is no back-pressure. While ``bus_out_valid`` is low, ``bus_out_data`` holds the last valid
word. Core reset clears ``bus_out_valid`` and ``bus_out_data`` to 0, and words in flight when it
falls are lost. Input words are ignored while the core domain is in reset.

Resets
======

Every reset is asynchronous and active low. It is asserted at once, and released through two
flops of its own clock, so the reset of a domain ends at the second rising edge of its clock after
the pin rises. Logic runs from the third edge. When ``test_mode`` is high the pin resets the logic
directly. No port accepts a transfer while the logic behind it is in reset:

* a ``reg_req`` sampled at the first or second ``clk_core`` edge after ``rst_core_n`` rises is
  ignored, sets no error bit and gets no ``reg_ack``
* a ``reg_req`` held in the cycle after the second edge is the first one accepted, and its
  ``reg_ack`` follows 6 cycles later
* ``bus_in`` words are taken from the same cycle on, and appear on ``bus_out`` two cycles later
* a receive link's words are taken from the third ``clk_rx{p}`` edge after ``rst_rx{p}_n``
  rises, and the word at the second edge is lost, so a marker there makes the port lock a
  hyperframe later

=========================  ========================================================================
Reset alone                Effect
=========================  ========================================================================
``rst_core_n``             All core logic of the top and of the four partitions is reset. The hub
                           restarts at slot 0, unlocked and without rate correction, and no
                           target is held until a sync has aligned it (section Framer sync).
                           The register port gives no ``reg_ack``,
                           ``bus_out_valid``, ``bus_out_data`` and every uplink pin (valid,
                           sof, carrier, I and Q) read 0 from the moment the pin falls, every
                           ready flag clears,
                           registers return to their reset values and counters to 0. The rx
                           sides keep running and writing. After release a locked port becomes
                           ready 5 core cycles after its next marker event, re-centres without
                           counting a slip, and is muted until aligned. It publishes D at the
                           first marker after a whole detector window within ready, as in
                           section Receive links.
``rst_rx{p}_n``            Link p's rx logic (``rx_retime`` p and the partition's rx side) is
                           reset. Lock is lost, the write pointer returns to 0 and the rx
                           marker registers clear, while their core-side copies hold (section
                           Port registers). With the pin falling in the cycle that ends at core
                           edge 1, a locked port's loss of lock sets STICKY[0] at edge 4, or at
                           edge 5 if the lock synchronizer's first flop resolves late. Port p's
                           ready flag clears within 3 core edges, its uplink mutes and it leaves
                           the chain compare. No slip is counted. The core, the register port,
                           the bus and the other ports are unaffected, and port p's registers
                           stay readable and writable. If port p had the longest chain, the
                           common target then moves down by 4 LSB a basic frame, as for any
                           port that leaves, and up at the same rate when p joins again. After
                           release the port locks at its second marker and becomes ready at its
                           third (section Receive links).
=========================  ========================================================================

Scan
====

In ``shift`` mode every clock runs at 25 MHz and ``scan_en`` and ``test_mode`` are high. Each
chain holds the flops of one clock domain of one level and shifts on the rising edge of that
domain's clock.

=========  ===================================  =================
Chain      Flops                                Clock
=========  ===================================  =================
0          top core domain                      ``clk_core``
1 + p      top rx domain of port p              ``clk_rx{p}``
5 + 2p     partition p core domain              ``clk_core``
6 + 2p     partition p rx domain                ``clk_rx{p}``
=========  ===================================  =================

Chain 5 + 2p enters the partition at ``scan_in[0]``, and chain 6 + 2p at ``scan_in[1]``. In the
RTL each ``scan_out`` bit equals its ``scan_in`` bit, and scan insertion replaces these
connections. Chain lengths are fixed by scan insertion.
