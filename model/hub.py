import itertools
import math
from collections import Counter
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

SLOTS = 32
BASIC_FRAMES = 256
HYPERFRAMES = 150
BFN_COUNT = 4096


@dataclass
class HubState:
    phase: int = 0
    slot: int = 0
    basic_frame: int = 0
    hyperframe: int = 0
    bfn: int = 0


def nco(cycles, step, modulus):
    """Strobe and hub_phase of each core cycle from the first cycle after reset."""
    cycle = np.arange(1, cycles + 1, dtype=np.int64)
    total = cycle * step
    phase = total % modulus
    strobe = (total // modulus) > ((cycle - 1) * step // modulus)
    return strobe, phase


class Hub:
    """hub_ref at cycle level; step() returns (strobe, hf_start, phase) of the cycle."""

    def __init__(self, step, modulus):
        self.step_size = step
        self.modulus = modulus
        self.state = HubState()

    def step(self):
        state = self.state
        total = state.phase + self.step_size
        strobe = total >= self.modulus
        state.phase = total - self.modulus if strobe else total
        hf_start = False
        if strobe:
            hf_start = state.slot == 0 and state.basic_frame == 0
            state.slot += 1
            if state.slot == SLOTS:
                state.slot = 0
                state.basic_frame += 1
                if state.basic_frame == BASIC_FRAMES:
                    state.basic_frame = 0
                    state.hyperframe += 1
                    if state.hyperframe == HYPERFRAMES:
                        state.hyperframe = 0
                        state.bfn = (state.bfn + 1) % BFN_COUNT
        return strobe, hf_start, state.phase


def strobe_cycle(index, step, modulus):
    """Core cycle (0 = first cycle after reset) that carries strobe number index."""
    return -(-(index + 1) * modulus // step) - 1


def word_instant(index, step, modulus):
    """Ideal instant of hub word index, in core cycles after the first edge out of reset."""
    return Fraction((index + 1) * modulus, step) - 1


def strobes_per_window(window, step, modulus):
    """Least and most strobes in any run of window consecutive cycles (the NCO is periodic)."""
    strobe, _ = nco(modulus + window, step, modulus)
    counts = np.convolve(strobe.astype(np.int64), np.ones(window, dtype=np.int64), mode="valid")
    counts = counts[:modulus]
    return int(counts.min()), int(counts.max()), Fraction(window * step, modulus)


# FRAMER LOCK

NCO_FRACTION_BITS = 16
NCO_ONE = 1 << NCO_FRACTION_BITS
NOMINAL_STEP = 6144
NCO_MODULUS = 6875
HF_WORDS = SLOTS * BASIC_FRAMES
SYNC_POSITION = 9216                   # 1.5 core cycles of the nominal NCO, in NCO units
REALIGN_LIMIT = 2 * NCO_MODULUS        # 2 words
FIRST_LIMIT = 7 * NCO_MODULUS          # 7 words, at the first sync after an alignment
LOSS_CYCLES = 18334
VALID_STAGE = 2                        # the chain compare runs from this loop stage on
ACTION_DELAY = 16                      # edges from the sync edge to the alignment or loop update
FREQUENCY_BITS = 31                    # integral part, 2^-28 NCO units a cycle, saturating
ERROR_RECIPROCAL = 4881                # 256 / 6875 in 2^-17

# (kp_shift, ki_shift, syncs in the stage); the last stage has no end
LOOP_STAGES = tuple((13 + s, 14 + 2 * s, 2 << s) for s in range(7)) + ((20, 28, None),)


def signed_bits(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def shift(value, amount):
    """value * 2^amount, arithmetic shift right (floor) for a negative amount."""
    return value << amount if amount >= 0 else value >> -amount


def error_to_time(word_error, acc_error):
    """Phase error in 13.8 words from its word and accumulator parts, as HUB_ERROR reads it."""
    return signed_bits(word_error * 256 + ((acc_error * ERROR_RECIPROCAL + (1 << 16)) >> 17), 22)


@dataclass
class SyncResult:
    edge: int
    error: int             # NCO units
    hub_error: int         # 13.8 words, as the register reads
    action: str            # "align", "realign" or "track"
    true_error: float      # hub position against the framers at the sync edge, NCO units
    frequency: int         # HUB_FREQ after the action
    stage: int
    restart: bool = False  # the alignment restarted the frequency word at 0


class HubLock:
    """hub_ref's NCO and rate loop, exact at every edge, advanced event by event.

    Edge n is the nth rising clk_core edge at which the NCO updates (n = 1 is its first update
    after reset). The state held is the one after the update at edge self.edge."""

    def __init__(self):
        self.edge = 0
        self.acc = 0                  # NCO units x 2^16
        self.word = 0                 # word of the next strobe
        self.strobes = 0
        self.integral = 0             # 2^-28 NCO units a cycle
        self.proportional = 0         # 2^-16 NCO units a cycle
        self.rate = 0                 # correction in the NCO's step, 2^-16 NCO units a cycle
        self.rate_change = None       # (last edge at the old rate, new rate)
        self.debt = 0                 # NCO units still to withhold after an alignment
        self.locked = False
        self.valid = False
        self.stage = 0
        self.stage_count = 0
        self.lost = False
        self.realigned = False
        self.repeat_align = False     # the last alignment came at a failed first window
        self.restarts = 0
        self.last_sync_edge = None
        self.valid_edge = None

    @property
    def frequency(self):
        return self.integral >> 12

    @property
    def step_size(self):
        return NOMINAL_STEP * NCO_ONE + self.rate

    def position(self):
        """Hub position in NCO units after the current edge."""
        return NCO_MODULUS * (self.word - 1) + (self.acc >> NCO_FRACTION_BITS)

    def _strobes(self, wraps):
        """Advance the word count by wraps strobes and count hyperframe starts for the flag."""
        starts = (self.word + wraps - 1) // HF_WORDS - (self.word - 1) // HF_WORDS
        self.word = (self.word + wraps) % HF_WORDS
        self.strobes += wraps
        return starts

    def _one_edge(self):
        step = self.step_size
        if self.debt >= NOMINAL_STEP:
            advance = 0
            self.debt -= NOMINAL_STEP
        elif self.debt:
            advance = step - self.debt * NCO_ONE
            self.debt = 0
        else:
            advance = step
        total = self.acc + advance
        modulus = NCO_MODULUS * NCO_ONE
        wrap = total >= modulus
        self.acc = total - modulus if wrap else total
        self.edge += 1
        self._strobes(int(wrap))

    def advance_to(self, edge):
        if self.rate_change is not None and edge > self.rate_change[0]:
            last_edge, rate = self.rate_change
            self.rate_change = None
            self.advance_to(last_edge)
            self.rate = rate
        while self.debt and self.edge < edge:
            self._one_edge()
        if edge <= self.edge:
            return
        cycles = edge - self.edge
        total = self.acc + cycles * self.step_size
        modulus = NCO_MODULUS * NCO_ONE
        self.acc = total % modulus
        self._strobes(total // modulus)
        self.edge = edge

    def _loop(self, error):
        """New (integral, proportional) of a tracking update, which also moves the stage on."""
        kp_shift, ki_shift, length = LOOP_STAGES[self.stage]
        integral = self.integral - shift(error, 28 - ki_shift)
        integral = saturate(integral, FREQUENCY_BITS)
        self.stage_count += 1
        if length is not None and self.stage_count >= length:
            self.stage += 1
            self.stage_count = 0
        return integral, -shift(error, 16 - kp_shift)

    def _align(self, word_error, acc_error):
        if acc_error < 0:
            word_error -= 1
            acc_error += NCO_MODULUS
        jump = word_error & ~3
        self.word = (self.word - jump) % HF_WORDS
        self.debt = (word_error & 3) * NCO_MODULUS + acc_error
        self.stage = 0
        self.stage_count = 0
        self.valid = False
        self.locked = True

    def sync(self, sync_edge, line_position=None):
        """A sync taken at edge sync_edge. line_position is the framers' true position at that
        edge in NCO units (for the model's own error figure). Returns a SyncResult."""
        # The loop's registers change at the edge of an event, and the NCO uses a rate register
        # that follows them, so a new rate steps the NCO from the second edge after the event.
        if self.locked and self.last_sync_edge is not None and sync_edge - self.last_sync_edge > LOSS_CYCLES:
            self.advance_to(self.last_sync_edge + LOSS_CYCLES + 2)
            self.locked = False
            self.lost = True
            self.proportional = 0
            self.rate = self.frequency
        self.advance_to(sync_edge)

        # measured on the grid as it stands once the rest of an alignment is withheld
        owed_words, owed_units = divmod(self.debt, NCO_MODULUS)
        acc_left = (self.acc >> NCO_FRACTION_BITS) - owed_units
        borrow = acc_left < 0
        word_error = signed_bits(self.word - 2 - owed_words - borrow, 13)
        acc_error = acc_left + borrow * NCO_MODULUS - (SYNC_POSITION - NCO_MODULUS)
        error = word_error * NCO_MODULUS + acc_error
        true_error = float("nan")
        if line_position is not None:
            span = HF_WORDS * NCO_MODULUS
            true_error = (self.position() - line_position + span / 2) % span - span / 2
        self.advance_to(sync_edge + ACTION_DELAY)
        # The first sync after an alignment measures the rate offset over one hyperframe, so it
        # is tracked up to the rate range. A hard alignment leaves the integral part as it was,
        # unless the first window has now failed twice in a row: the word is then too far from
        # the framers' rate, so it restarts at 0. A single stray sync costs two alignments and
        # keeps the word.
        first = self.stage == 0 and self.stage_count == 0
        limit = FIRST_LIMIT if first else REALIGN_LIMIT
        rate = (self.integral, self.proportional)
        restart = False
        if not self.locked or abs(error) > limit:
            action = "realign" if self.locked else "align"
            restart = first and self.repeat_align
            self.repeat_align = first
            rate = (0 if restart else self.integral, 0)
            self.restarts += restart
            self.realigned |= self.locked
            self._align(word_error, acc_error)
        else:
            action = "track"
            self.repeat_align = False
            rate = self._loop(error)
            if self.stage >= VALID_STAGE and not self.valid:
                self.valid = True
                self.valid_edge = self.edge
        self.integral, self.proportional = rate
        self.rate_change = (sync_edge + ACTION_DELAY + 1, self.frequency + self.proportional)
        self.last_sync_edge = sync_edge
        return SyncResult(sync_edge, error, error_to_time(word_error, acc_error), action, true_error,
                          self.frequency, self.stage, restart)


def framer_syncs(hyperframes, ppm, start=1000.25, jitter=0.0, seed=0):
    """Sync edges of a framer whose word rate is ppm above the nominal, and the framers'
    position at each sync edge in NCO units (of the words since their hyperframe start).

    The framer's flop goes high at the first core edge after t_hf and the pin register takes it
    at the next, so the sync edge is floor(t_hf) + 2. jitter moves each sync edge by an even
    spread of that many core cycles on top, while the framers' position stays on time."""
    rng = np.random.default_rng(seed)
    period = HF_WORDS * Fraction(NCO_MODULUS, NOMINAL_STEP)
    words_per_cycle = NOMINAL_STEP / NCO_MODULUS * (1 + ppm * 1e-6)
    period = float(period) / (1 + ppm * 1e-6)
    for m in range(hyperframes):
        t_hf = start + m * period
        edge = int(np.floor(t_hf + (rng.random() - 0.5) * jitter)) + 2
        yield edge, (edge - t_hf) * words_per_cycle * NCO_MODULUS


def framer_train(hyperframes, ppm, start=1000.25, jitter=0.0, seed=0, change=None, jumps=None):
    """framer_syncs with a rate change and framer jumps. change = (instant, ppm) moves the
    framers' word rate at that instant in core cycles, in the middle of a hyperframe if it falls
    there. jumps maps a sync's index to words by which that hyperframe start and every later one
    come late (early if negative)."""
    rng = np.random.default_rng(seed)
    rate = NOMINAL_STEP / NCO_MODULUS * (1 + ppm * 1e-6)
    change_instant, change_ppm = change if change is not None else (math.inf, ppm)
    change_rate = NOMINAL_STEP / NCO_MODULUS * (1 + change_ppm * 1e-6)
    change_words = (change_instant - start) * rate

    def words(instant):
        if instant <= change_instant:
            return (instant - start) * rate
        return change_words + (instant - change_instant) * change_rate

    offset = 0
    for m in range(hyperframes):
        offset += (jumps or {}).get(m, 0)
        target = m * HF_WORDS + offset
        if target <= change_words:
            t_hf = start + target / rate
        else:
            t_hf = change_instant + (target - change_words) / change_rate
        edge = int(np.floor(t_hf + (rng.random() - 0.5) * jitter)) + 2
        yield edge, (words(edge) - target) * NCO_MODULUS


def train_run(train):
    hub = HubLock()
    return hub, [hub.sync(edge, position) for edge, position in train]


def lock_run(hyperframes, ppm, start=1000.25, jitter=0.0, seed=0):
    return train_run(framer_syncs(hyperframes, ppm, start, jitter, seed))


def lock_sweep(ppm_limit, starts, seed, hyperframes=600, jitter=1.0):
    """The plan's figures of the rate loop over starts with a rate drawn evenly within
    +-ppm_limit and a start anywhere in a hyperframe: the share of starts with no alignment
    after the first, the most such alignments, the last hyperframe with a phase error over
    0.25 word, and the rms and peak phase error in words from hyperframe 300 on."""
    rng = np.random.default_rng(seed)
    realigns = []
    settled = []
    steady = []
    for index in range(starts):
        ppm = rng.uniform(-ppm_limit, ppm_limit)
        start = 1000.0 + rng.uniform(0.0, float(HF_WORDS * Fraction(NCO_MODULUS, NOMINAL_STEP)))
        _, results = lock_run(hyperframes, ppm, start, jitter, seed=index)
        realigns.append(sum(result.action == "realign" for result in results))
        error = np.array([result.true_error for result in results]) / NCO_MODULUS
        late = np.nonzero(np.abs(error) > 0.25)[0]
        settled.append(int(late[-1]) + 1 if len(late) else 0)
        steady.append(error[300:])
    realigns = np.array(realigns)
    steady = np.concatenate(steady)
    return {
        "no_realignment": float(np.mean(realigns == 0)),
        "most_realignments": int(realigns.max()),
        "settled_hf": max(settled),
        "steady_rms": float(np.sqrt(np.mean(steady ** 2))),
        "steady_peak": float(np.abs(steady).max()),
    }


PPM_PER_UNIT = 1e6 / (NOMINAL_STEP * NCO_ONE)
HF_CYCLES = float(HF_WORDS * Fraction(NCO_MODULUS, NOMINAL_STEP))


def jump_sweep(seed, sizes=range(9, 302), rates=(0.0, 100.0, -100.0), syncs=(7, 12, 40), after=30,
               jitter=0.0):
    """The plan's figures after a framer jump. Jumps of every size either way at each of syncs
    after the first alignment, at each framer rate, with a start anywhere in a hyperframe: the
    histogram of alignments from the jump sync through the next after syncs, the restarts
    among them, and the largest change of HUB_FREQ from its value before the jump and the
    largest distance to the framers' rate over those syncs, in ppm."""
    rng = np.random.default_rng(seed)
    alignments = Counter()
    restarts = 0
    from_before = 0.0
    from_framers = 0.0
    cases = list(itertools.product(rates, syncs, sizes, (1, -1)))
    for index, (ppm, sync, size, sign) in enumerate(cases):
        start = 1000.0 + rng.uniform(0.0, HF_CYCLES)
        train = framer_train(sync + after + 1, ppm, start, jitter, index, jumps={sync: sign * size})
        _, results = train_run(train)
        before = results[sync - 1].frequency
        window = results[sync:]
        alignments[sum(result.action != "track" for result in window)] += 1
        restarts += sum(result.restart for result in window)
        frequency = np.array([result.frequency for result in window])
        from_before = max(from_before, float(np.abs(frequency - before).max()) * PPM_PER_UNIT)
        from_framers = max(from_framers, float(np.abs(frequency * PPM_PER_UNIT - ppm).max()))
    return {
        "runs": len(cases),
        "alignments": dict(sorted(alignments.items())),
        "restarts": restarts,
        "from_before_ppm": from_before,
        "from_framers_ppm": from_framers,
    }


def clamp_word(clamp):
    """HUB_FREQ at the upper (clamp > 0) or lower clamp of the frequency word."""
    return ((1 << (FREQUENCY_BITS - 1)) - 1 if clamp > 0 else -(1 << (FREQUENCY_BITS - 1))) >> 12


def clamp_syncs(clamp, start, jitter, seed, beyond=700.0):
    """Syncs 40 to 99 at which HUB_FREQ reads its clamp with framers at clamp x beyond ppm,
    past the rate range."""
    _, results = train_run(framer_train(100, clamp * beyond, start, jitter, seed))
    return [m for m in range(40, 100) if results[m].frequency == clamp_word(clamp)]


def relearn_run(clamp, ppm, start, sync, fraction, seed, hyperframes=600, jitter=1.0, beyond=700.0):
    """Framers at clamp x beyond ppm drive the word to its clamp, and their rate moves to ppm a
    fraction of a hyperframe after sync. Returns the results from that sync on, so the first
    sync after the change has index 1."""
    before_ppm = clamp * beyond
    change = start + (sync + fraction) * HF_CYCLES / (1 + before_ppm * 1e-6)
    train = framer_train(sync + 1 + hyperframes, before_ppm, start, jitter, seed, change=(change, ppm))
    _, results = train_run(train)
    return results[sync:]


def first_tracked(results):
    """The first sync after the change, and after its last restart, that is tracked right after
    an alignment (which may be the last sync before the change)."""
    restarts = [k for k in range(1, len(results)) if results[k].restart]
    for k in range(max(restarts, default=0) + 1, len(results)):
        if results[k].action == "track" and results[k - 1].action != "track":
            return k
    return None


def relearn_sweep(clamp, low, high, starts, seed, hyperframes=600, jitter=1.0):
    """The plan's relearning figures. A hub whose word reads its clamp (clamp > 0 upper, < 0
    lower), picked at random among clamp_syncs, and framers that move to a rate drawn evenly
    from low to high ppm anywhere in the next hyperframe, with a start anywhere in a hyperframe.
    Syncs and hyperframes are counted from the change. Gives the histograms of first_tracked,
    of the restarts and of the realignments after the first tracked sync (also split by the
    number of restarts), the hyperframe from which the phase error stays within 0.25 word, and
    the largest distance of HUB_FREQ from the framers' rate after 20 and 60 syncs, in ppm."""
    rng = np.random.default_rng(seed)
    first = []
    restarts = []
    realigns = []
    settled = []
    late = {20: 0.0, 60: 0.0}
    for index in range(starts):
        ppm = rng.uniform(low, high)
        start = 1000.0 + rng.uniform(0.0, HF_CYCLES)
        sync = int(rng.choice(clamp_syncs(clamp, start, jitter, index)))
        results = relearn_run(clamp, ppm, start, sync, rng.uniform(), index, hyperframes, jitter)
        count = first_tracked(results)
        first.append(count)
        restarts.append(sum(result.restart for result in results[1:]))
        realigns.append(sum(result.action != "track" for result in results[count + 1:]))
        error = np.array([result.true_error for result in results[1:]]) / NCO_MODULUS
        outside = np.nonzero(np.abs(error) > 0.25)[0]
        settled.append(int(outside[-1]) + 2 if len(outside) else 1)
        for syncs in late:
            late[syncs] = max(late[syncs], abs(results[syncs].frequency * PPM_PER_UNIT - ppm))
    by_restarts = {}
    for count, realign in zip(restarts, realigns):
        by_restarts.setdefault(count, Counter())[realign] += 1
    return {
        "first_tracked": dict(sorted(Counter(first).items())),
        "restarts": dict(sorted(Counter(restarts).items())),
        "realignments": dict(sorted(Counter(realigns).items())),
        "realignments_by_restarts": {count: dict(sorted(histogram.items()))
                                     for count, histogram in sorted(by_restarts.items())},
        "settled_hf": max(settled),
        "frequency_20_ppm": late[20],
        "frequency_60_ppm": late[60],
    }
