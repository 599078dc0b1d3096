import math
from dataclasses import dataclass, field

from .chain import ONE_WORD, signed_wrap

PHASE_ONE = 4096
SAMPLE_WORDS = 4
WORD_S12 = PHASE_ONE // SAMPLE_WORDS            # one word in 1/4096 of a sample
HF_S12 = 8192 * WORD_S12
ERROR_LIMIT_S12 = 512 * WORD_S12
BF_WORDS = 32
SETS_PER_BF = 8
CYCLES_PER_BF = 32 * 6875 / 6144
SPARE_WORDS_PER_BF = CYCLES_PER_BF - BF_WORDS   # reads left over for an extra sample set
RECENTRE_FILL = 512


@dataclass
class ServoSettings:
    kp_shift: int = 4
    ki_shift: int = 1
    fill_min: int = 64
    fill_max: int = 960
    l_min: int = 48 * ONE_WORD
    l_pipe_out: int = 0
    through: float = 28.4                       # pins to pins without the fill, words
    excursion: float = 16.0                     # margin inside the slip window, words
    limit_low: int | None = None                # step limits of the read side, words
    limit_high: int | None = None
    slip_enable: bool = True


@dataclass
class PortServo:
    """One port's servo and read side, advanced one basic frame at a time.

    Times are in 1/4096 of a carrier sample (s12). The output time is the hub time at which
    the marker sample's content leaves the port, relative to the hub hyperframe start. The
    fill is the mean distance from the write to the read in words. The phase delays the
    content inside the window and leaves the reads alone, so it costs up to one sample of fill."""

    settings: ServoSettings
    delay: float                                # chain delay, words
    drift: float = 0.0                          # change of the chain delay a basic frame, words
    recentre_offset: float = 0.0                # frame boundary chosen at re-centring, -16..16 words
    integrator: int = 0
    command: int = 0
    applied: int = 0                            # executed integer steps, samples
    phase: int = 0
    spare: float = 0.0
    at_limit: bool = False
    repeats: int = 0
    drops: int = 0
    error: int = 0
    history: list = field(default_factory=list)

    def __post_init__(self):
        settings = self.settings
        self.low_fill = settings.limit_low
        if self.low_fill is None:
            self.low_fill = settings.fill_min + settings.excursion
        self.high_fill = settings.limit_high
        if self.high_fill is None:
            self.high_fill = settings.fill_max - settings.excursion

        # re-centring, output put on the carrier-0 slot grid
        pipe_words = settings.l_pipe_out / ONE_WORD
        natural = self.delay + settings.through + RECENTRE_FILL + self.recentre_offset - pipe_words
        slot_words = SAMPLE_WORDS * math.ceil(natural / SAMPLE_WORDS)
        self.base = slot_words * WORD_S12 + settings.l_pipe_out * WORD_S12 // ONE_WORD
        self.base_fill = slot_words + pipe_words - self.delay - settings.through
        self.drift_total = 0.0

    def _fill(self, applied):
        return (self.base_fill + SAMPLE_WORDS * applied + BF_WORDS * (self.repeats - self.drops)
                - self.drift_total)

    def _command_limits(self):
        """Range of the command (s12) that keeps the fill inside the slip window."""
        offset = self._fill(0)
        lowest = math.ceil((self.low_fill - offset) / SAMPLE_WORDS)
        highest = math.floor((self.high_fill - offset) / SAMPLE_WORDS)
        return lowest * PHASE_ONE, highest * PHASE_ONE + PHASE_ONE - 1

    @property
    def fill(self):
        return self._fill(self.applied)

    @property
    def output_time(self):
        slips = BF_WORDS * WORD_S12 * (self.repeats - self.drops)
        return (self.base + self.applied * PHASE_ONE + self.phase + slips) % HF_S12

    @property
    def equalization(self):
        return self.output_time / WORD_S12 - self.delay - self.settings.l_min / ONE_WORD

    def frame(self, target):
        """One basic frame: measure at the marker sample of the frame, update, step, slip."""
        settings = self.settings
        target_s12 = target * WORD_S12 // ONE_WORD
        error = signed_wrap(target_s12 - self.output_time, HF_S12)
        error = max(-ERROR_LIMIT_S12, min(ERROR_LIMIT_S12, error))
        self.error = error

        pending = self.command != self.applied
        tentative = self.integrator if pending else self.integrator + (error >> settings.ki_shift)

        # integrator and command saturate where the fill meets the slip window
        lowest, highest = self._command_limits()
        integrator = max(lowest, min(highest, tentative))
        total = integrator + (error >> settings.kp_shift)
        clamped = max(lowest, min(highest, total))
        self.at_limit = integrator != tentative or clamped != total
        self.integrator = integrator
        self.command = clamped >> 12
        self.phase = clamped & (PHASE_ONE - 1)

        # integer steps by consumption
        self.spare = min(self.spare + SPARE_WORDS_PER_BF, SAMPLE_WORDS + SPARE_WORDS_PER_BF)
        for _ in range(SETS_PER_BF):
            if self.command > self.applied:
                self.applied += 1
            elif self.command < self.applied and self.spare >= SAMPLE_WORDS:
                self.applied -= 1
                self.spare -= SAMPLE_WORDS

        # link drift and slips at the frame boundary
        self.delay += self.drift
        self.drift_total += self.drift
        if settings.slip_enable:
            if self.fill < settings.fill_min:
                self.repeats += 1
            elif self.fill > settings.fill_max:
                self.drops += 1

        self.history.append((error, self.output_time, self.fill, self.command, self.phase))
        return error


def settle(servo, target, frames, tolerance_s12=WORD_S12 // ONE_WORD):
    """Frames until the error stays within the tolerance for the rest of the run (None if never)."""
    errors = [servo.frame(target) for _ in range(frames)]
    settled = None
    for index in range(frames - 1, -1, -1):
        if abs(errors[index]) > tolerance_s12:
            break
        settled = index
    return settled, errors
