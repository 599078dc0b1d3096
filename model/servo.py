import math
from dataclasses import dataclass, field

from .chain import ONE_WORD, signed_wrap

PHASE_ONE = 4096
SAMPLE_WORDS = 4
WORD_S12 = PHASE_ONE // SAMPLE_WORDS            # one word in 1/4096 of a sample
HF_S12 = 8192 * WORD_S12
ERROR_LIMIT_S12 = 512 * WORD_S12
OFFSET_SAMPLES = 4096                           # integrator, command and offset wrap here
INTEGRAL_MODULUS = OFFSET_SAMPLES << 16
COMMAND_MODULUS = OFFSET_SAMPLES << 12
KP_OFF = 15
BF_WORDS = 32
SETS_PER_BF = 8
RECENTRE_FILL = 512

# L_MIN puts the lowest fill of a frame at 58 words with phase 0, so at 54 words or more for
# every phase. The fill rises by up to 3 words from there within a frame, so the limits and
# slips are tested on both ends.
FILL_AT_L_MIN = 58
FILL_SPAN = 3
BF_PER_HF = 256

# aligned flag, in s12
ALIGN_SET_S12 = WORD_S12 // 4
ALIGN_CLEAR_S12 = WORD_S12
ALIGN_COUNT = 4


@dataclass
class ServoSettings:
    l_min: int                                  # 13.8
    l_pipe_out: int                             # 13.8
    fill_min: int                               # slip window, words
    fill_max: int
    limit_low: int                              # servo limits, words
    limit_high: int
    kp_shift: int = KP_OFF
    ki_shift: int = 1
    nco_step: int = 6144
    nco_mod: int = 6875
    slip_enable: bool = True

    @classmethod
    def from_package(cls, constants, **options):
        return cls(l_min=constants["L_MIN"], l_pipe_out=constants["L_PIPE_OUT"],
                   fill_min=constants["FILL_MIN"], fill_max=constants["FILL_MAX"],
                   limit_low=constants["LIMIT_LOW"], limit_high=constants["LIMIT_HIGH"],
                   nco_step=constants["NCO_STEP"], nco_mod=constants["NCO_MOD"], **options)

    @property
    def spare_words(self):
        """Core cycles a basic frame left over after the 32 reads, for -1 steps."""
        return BF_WORDS * self.nco_mod / self.nco_step - BF_WORDS


@dataclass
class PortServo:
    """One port's servo and read side from its re-centring, one basic frame at a time.

    Times are in 1/4096 of a carrier sample (s12). The output time is the one of the
    output whose x0 is the frame's first sample. The fill is the lowest fill of the frame
    in words. Only the integer offset moves the reads, because the phase delays the value
    behind x0 and needs no newer tap."""

    settings: ServoSettings
    delay: float                                # chain delay, words
    drift: float = 0.0                          # change of the chain delay a basic frame, words
    recentre_offset: float = 0.0                # frame boundary chosen at re-centring, -16..16 words
    integral: int = 0                           # samples, 16 fraction bits, modulo 4096
    command: int = 0                            # samples, 12 fraction bits, modulo 4096
    offset_n: int = 0
    phase: int = 0
    applied: int = 0                            # offset in the data path, modulo 4096
    phase_in_use: int = 0                       # phase on the outputs, with the applied offset
    steps: int = 0                              # net steps taken, not wrapped
    spare: float = 0.0
    repeats: int = 0
    drops: int = 0
    error: int | None = None
    measured: bool = False
    read_bf: int = 0                            # frame number of the frame being read
    aligned: bool = False
    align_count: int = 0
    postponed: int = 0                          # slips that waited a frame for BF 0
    history: list = field(default_factory=list)

    def __post_init__(self):
        settings = self.settings
        self.through = settings.l_min / ONE_WORD - FILL_AT_L_MIN
        pipe_words = settings.l_pipe_out / ONE_WORD

        # re-centring puts the output on the carrier 0 slot grid
        natural = self.delay + self.through + RECENTRE_FILL + self.recentre_offset - pipe_words
        slot_words = SAMPLE_WORDS * math.ceil(natural / SAMPLE_WORDS)
        self.base = slot_words * WORD_S12 + settings.l_pipe_out * WORD_S12 // ONE_WORD
        self.base_fill = slot_words + pipe_words - self.delay - self.through
        self.drift_total = 0.0

    @property
    def fill(self):
        return (self.base_fill + SAMPLE_WORDS * self.steps + BF_WORDS * (self.repeats - self.drops)
                - self.drift_total)

    @property
    def fill_low(self):
        return self.fill < self.settings.limit_low

    @property
    def fill_high(self):
        return self.fill + FILL_SPAN > self.settings.limit_high

    @property
    def at_limit(self):
        return self.fill_low or self.fill_high

    @property
    def gap(self):
        return signed_wrap(self.offset_n - self.applied, OFFSET_SAMPLES)

    @property
    def output_time(self):
        slips = BF_WORDS * WORD_S12 * (self.repeats - self.drops)
        return (self.base + self.applied * PHASE_ONE + self.phase_in_use + slips) % HF_S12

    @property
    def equalization(self):
        lowest = (self.delay * ONE_WORD + self.settings.l_min) * WORD_S12 / ONE_WORD
        return signed_wrap(round(self.output_time - lowest), HF_S12) / WORD_S12

    def measure(self, target):
        settings = self.settings
        error = signed_wrap(target * WORD_S12 // ONE_WORD - self.output_time, HF_S12)
        error = max(-ERROR_LIMIT_S12, min(ERROR_LIMIT_S12, error))

        # hold only against an owed step or a flagged limit
        gap = self.gap
        hold = (error > 0 and (gap > 0 or self.fill_high)) or (error < 0 and (gap < 0 or self.fill_low))
        if not hold:
            self.integral = (self.integral + ((error << 4) >> settings.ki_shift)) % INTEGRAL_MODULUS
        proportional = 0 if settings.kp_shift == KP_OFF else error >> settings.kp_shift
        self.command = ((self.integral >> 4) + proportional) % COMMAND_MODULUS
        self.offset_n = self.command >> 12
        self.phase = self.command & (PHASE_ONE - 1)
        return error

    def align(self, error, gap, at_limit):
        """Aligned flag from one measurement, the step owed and the limit flags when it was taken."""
        if error is None:
            self.aligned, self.align_count = False, 0
            return
        small = abs(error) <= ALIGN_SET_S12 and gap == 0 and not at_limit
        self.align_count = min(self.align_count + 1, ALIGN_COUNT) if small else 0
        if abs(error) > ALIGN_CLEAR_S12:
            self.aligned = False
        elif self.align_count == ALIGN_COUNT:
            self.aligned = True

    def frame(self, target):
        """One basic frame: measure unless no target is held, step, then drift and slips."""
        settings = self.settings
        self.measured = target != 0
        gap = self.gap
        at_limit = self.at_limit
        self.error = self.measure(target) if self.measured else None
        self.align(self.error, gap, at_limit)

        # +1 steps reuse a window, -1 steps need spare cycles
        self.spare = min(self.spare + settings.spare_words, SAMPLE_WORDS + settings.spare_words)
        for _ in range(SETS_PER_BF):
            gap = self.gap
            if gap > 0 and not self.fill_high:
                self.applied = (self.applied + 1) % OFFSET_SAMPLES
                self.steps += 1
            elif gap < 0 and not self.fill_low and self.spare >= SAMPLE_WORDS:
                self.applied = (self.applied - 1) % OFFSET_SAMPLES
                self.steps -= 1
                self.spare -= SAMPLE_WORDS

            # A step still owed keeps the phase of the applied offset, so the window move
            # and its phase change reach the same output.
            if self.gap == 0:
                self.phase_in_use = self.phase

        self.delay += self.drift
        self.drift_total += self.drift

        # BF 0 is never dropped or read twice, so those slips wait for the next frame end
        next_bf = (self.read_bf + 1) % BF_PER_HF
        if settings.slip_enable:
            if self.fill < settings.fill_min:
                if self.read_bf == 0:
                    self.postponed += 1
                else:
                    self.repeats += 1
                    next_bf = self.read_bf
                    self.aligned, self.align_count = False, 0
            elif self.fill + FILL_SPAN > settings.fill_max:
                if self.read_bf == BF_PER_HF - 1:
                    self.postponed += 1
                else:
                    self.drops += 1
                    next_bf = (self.read_bf + 2) % BF_PER_HF
                    self.aligned, self.align_count = False, 0
        self.read_bf = next_bf

        self.history.append((self.error, self.output_time, self.fill, self.offset_n, self.phase))
        return self.error


def settle(servo, target, frames, tolerance_s12=WORD_S12 // ONE_WORD):
    """Frames until the error stays within the tolerance for the rest of the run (None if never)."""
    errors = [servo.frame(target) for _ in range(frames)]
    settled = None
    for index in range(frames - 1, -1, -1):
        if abs(errors[index]) > tolerance_s12:
            break
        settled = index
    return settled, errors
