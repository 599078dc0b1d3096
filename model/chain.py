from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

FRACTION_BITS = 8
ONE_WORD = 1 << FRACTION_BITS
BUFFER_WORDS = 1024
HF_WORDS = 8192
TIME_MODULUS = HF_WORDS * ONE_WORD
WINDOW = 6875
SAMPLE_STEP = 4 * ONE_WORD


def signed_wrap(value, modulus):
    value %= modulus
    return value - modulus if value >= modulus // 2 else value


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# ARRIVAL PHASE DETECTOR

def unwrap_difference(raw, reference):
    """Pointer difference mod 1024 taken as the value nearest the reference."""
    return reference + signed_wrap(raw - reference, BUFFER_WORDS)


def window_delta(total, step=6144, modulus=6875):
    """Delta (13.8 words mod 1024) from the sum of one window of pointer differences.

    The hub phase takes every value 0..modulus-1 once a window, so its mean of
    (modulus - 1) / (2 * modulus) word is removed from the mean difference."""
    numerator = ONE_WORD * (2 * total - (modulus - 1))
    return round_half_up(numerator, 2 * modulus) % (BUFFER_WORDS * ONE_WORD)


def fine_delay(marker_addr, delta, lane, c_sync):
    """Chain delay mod 1024 words in 13.8 from the marker address, Delta and the lane."""
    return (marker_addr * ONE_WORD - delta + lane * (ONE_WORD // 4) - c_sync) % (BUFFER_WORDS * ONE_WORD)


def resolve_delay(fine, coarse):
    """The value congruent to fine mod 1024 words nearest coarse (both 13.8)."""
    span = BUFFER_WORDS * ONE_WORD
    return (coarse + signed_wrap(fine - coarse, span)) % TIME_MODULUS


@dataclass
class DetectorLags:
    rx_write: int = 3         # rx edges from the top pin register to the write of that word
    sync: int = 2             # core edges from the Gray register to wptr_core
    hub: int = 3              # core edges from the hub_ref strobe register to hub_word
    top_rx: int = 1           # rx edges of rx_retime


def detector_c_sync(lags, step=6144, modulus=6875):
    """C_SYNC (words, exact) that the detector needs for the given pipeline lags.

    The written pointer is the marker address plus one after the write, its sampled value
    is a floor, and the core samples lag by (sync - 1 - hub) core cycles against the hub."""
    core_in_words = Fraction(step, modulus)
    return (lags.rx_write + lags.top_rx - 1 + Fraction(1, 2)
            + (lags.sync - 1 - lags.hub) * core_in_words + Fraction(1, 2 * modulus))


def simulate_detector(delay, lane, marker_addr=0, lags=None, ppm=0.0, start_cycle=20000,
                      step=6144, modulus=6875):
    """Cycle-level detector for one window on ideal clocks.

    delay is the true chain delay in words (hub time from hub word 0 to the rx edge at which
    the top captures the raw word holding K28.5, plus lane / 4). ppm is the rx frequency
    offset against the hub (positive = faster). Returns (Delta, measured delay 13.8 mod 1024,
    true delay at the window centre in words)."""
    lags = lags or DetectorLags()
    rate = 1.0 + ppm * 1e-6
    cycles = np.arange(start_cycle, start_cycle + WINDOW, dtype=np.int64)

    # hub word seen by the detector
    hub_total = (cycles - lags.hub + 1) * step
    hub_word = (hub_total // modulus - 1) % BUFFER_WORDS

    # write pointer seen by the detector: rx edge i of the top register at hub time
    # (delay - lane / 4 + i / rate) words, i = 0 for the raw word holding K28.5
    sample_cycles = cycles - (lags.sync - 1)
    sample_time = (sample_cycles + 1) * step / modulus - 1
    first_edge = delay - lane / 4.0
    written = np.floor((sample_time - first_edge) * rate) - (lags.rx_write + lags.top_rx - 1)
    wptr = (marker_addr + written.astype(np.int64)) % BUFFER_WORDS

    raw = (wptr - hub_word) % BUFFER_WORDS
    reference = int(raw[0])
    total = int(sum(unwrap_difference(int(value), reference) for value in raw))
    delta = window_delta(total, step, modulus)
    c_sync = detector_c_sync(lags, step, modulus)
    c_sync_fixed = int(round(c_sync * ONE_WORD))
    measured = fine_delay(marker_addr, delta, lane, c_sync_fixed)
    centre = delay - float(np.mean(sample_time)) * ppm * 1e-6
    return delta, measured, centre


# CHAIN COMPARE

@dataclass
class PortCompare:
    ready: bool = False
    enabled: bool = True
    last: int | None = None
    average: int | None = None

    @property
    def qualified(self):
        return self.ready and self.enabled and self.average is not None


@dataclass
class ChainCompare:
    l_min: int
    e_max: int
    guard: int = 0
    tolerance: int = 64
    manual: bool = False
    target_manual: int = 0
    slew: int = 4                      # 13.8 LSB a hub basic frame
    load_wait: int = 2                 # hub hyperframes from the first qualified port to a forced load
    ports: list = field(default_factory=lambda: [PortCompare() for _ in range(4)])
    target: int = 0
    held: bool = False
    reference_valid: bool = True
    waited: int | None = None

    def set_ready(self, port, ready):
        state = self.ports[port]
        if not ready:
            self.ports[port] = PortCompare(enabled=state.enabled)
        else:
            state.ready = True
        self.update()

    def set_enabled(self, port, enabled):
        self.ports[port].enabled = enabled
        self.update()

    def set_reference(self, valid):
        """Hub reference flag. Clearing it (a hard alignment) drops every measurement and the target."""
        if not valid:
            for port in self.ports:
                port.last = None
                port.average = None
            self.held = False
            self.target = 0
            self.waited = None
        self.reference_valid = valid
        self.update()

    def measurement(self, port, delay):
        state = self.ports[port]
        if not state.ready or not self.reference_valid:
            return
        if state.last is not None and abs(delay - state.last) <= self.tolerance:
            if state.average is None:
                state.average = delay
            else:
                state.average = (state.average + ((delay - state.average) >> 2)) % TIME_MODULUS
        state.last = delay
        self.update()

    def evaluate(self):
        """(raw target or None, out-of-reach flags, qualified flags)."""
        qualified = [port.qualified for port in self.ports]
        averages = [port.average for port in self.ports]
        reach = [False] * 4
        longest = None
        if any(qualified):
            shortest = min(averages[p] for p in range(4) if qualified[p])
            limit = shortest + self.e_max - self.guard
            reach = [qualified[p] and averages[p] > limit for p in range(4)]
            candidates = [averages[p] for p in range(4) if qualified[p] and not reach[p]]
            longest = max(candidates) if candidates else None
        if self.manual:
            raw = self.target_manual
        elif longest is None:
            raw = None
        else:
            raw = (longest + self.l_min + self.guard) % TIME_MODULUS
        return raw, reach, qualified

    def update(self, bf_start=False):
        """One round of the compare. bf_start marks the round that sees a hub basic frame start.

        The first load waits until every ready and enabled port is qualified, or for load_wait
        hub hyperframes after the first port qualified, so that ports becoming ready together
        start on one target. After that the target moves by slew at each basic frame start."""
        if not self.reference_valid:
            return
        raw, _, qualified = self.evaluate()
        if raw is None:
            return
        if not self.held:
            waiting = any(port.ready and port.enabled and not port.qualified for port in self.ports)
            if waiting and not self.manual and (self.waited is None or self.waited < self.load_wait):
                if self.waited is None:
                    self.waited = 0
                return
            self.target = raw
            self.held = True
            return
        if bf_start:
            gap = signed_wrap(raw - self.target, TIME_MODULUS)
            if gap > self.slew:
                self.target = (self.target + self.slew) % TIME_MODULUS
            elif gap < -self.slew:
                self.target = (self.target - self.slew) % TIME_MODULUS
            else:
                self.target = raw

    def bf_start(self, hf_start=False):
        if hf_start and self.waited is not None and not self.held:
            self.waited += 1
        self.update(bf_start=True)

    def hyperframe(self):
        """256 basic frame starts, the first of them a hyperframe start."""
        for bf in range(256):
            self.bf_start(hf_start=bf == 0)

    def port_targets(self):
        if not self.held:
            return [0] * 4
        _, reach, _ = self.evaluate()
        return [(self.ports[p].average + self.l_min) % TIME_MODULUS if reach[p] else self.target
                for p in range(4)]
