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
