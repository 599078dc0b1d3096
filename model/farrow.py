import math
from fractions import Fraction

import numpy as np

PHASE_BITS = 12
PHASE_ONE = 1 << PHASE_BITS
FINAL_SHIFT = 17
SAMPLE_MAX = (1 << 14) - 1
SAMPLE_MIN = -(1 << 14)

# TAP DELAYS AND SCALES
TAPS = {2: (0, 1, 2), 3: (-1, 0, 1, 2), 4: (-1, 0, 1, 2, 3)}
SCALE = {2: 2, 3: 6, 4: 24}

# COEFFICIENTS, HIGHEST POWER FIRST
# Row j holds the integer weights of the taps for scale * c_j, where c_j is the coefficient
# of mu**j of the Lagrange polynomial through the taps.
COEFFICIENTS = {
    2: (
        (1, -2, 1),
        (-3, 4, -1),
    ),
    3: (
        (-1, 3, -3, 1),
        (3, -6, 3, 0),
        (-2, -3, 6, -1),
    ),
    4: (
        (1, -4, 6, -4, 1),
        (-6, 20, -24, 12, -2),
        (11, -20, 6, 4, -1),
        (-6, -20, 36, -12, 2),
    ),
}

# Taps come newest first, tap[j] = x[n + NEWEST - j], so the polynomial taken at +mu gives
# the content at n - mu and the phase is a delay behind x0.
NEWEST = {2: 0, 3: 1, 4: 1}

# Quadratic uses 65536 so that (h * 65536) >>> 17 equals h >>> 1 exactly.
FINAL_MULTIPLIER = {2: 65536, 3: 21845, 4: 5461}


def lagrange_weights(order, mu):
    """Exact weights of the taps at fractional position mu (Fraction or float)."""
    nodes = TAPS[order]
    weights = []
    for j, node in enumerate(nodes):
        weight = 1
        for i, other in enumerate(nodes):
            if i != j:
                weight = weight * (mu - other) / (node - other)
        weights.append(weight)
    return weights


def derive_coefficients(order):
    """Lagrange coefficients times the scale, as integers, highest power first."""
    nodes = TAPS[order]
    rows = [[Fraction(0)] * len(nodes) for _ in range(order + 1)]
    for j, node in enumerate(nodes):
        polynomial = [Fraction(1)]
        denominator = Fraction(1)
        for i, other in enumerate(nodes):
            if i == j:
                continue
            product = [Fraction(0)] * (len(polynomial) + 1)
            for power, value in enumerate(polynomial):
                product[power + 1] += value
                product[power] -= value * other
            polynomial = product
            denominator *= node - other
        for power, value in enumerate(polynomial):
            rows[power][j] = value * SCALE[order] / denominator
    result = []
    for power in range(order, 0, -1):
        row = rows[power]
        if any(value.denominator != 1 for value in row):
            raise ValueError(f"order {order} power {power} is not integral at scale {SCALE[order]}")
        result.append(tuple(int(value) for value in row))
    return tuple(result)


def derive_final_multiplier(order):
    return round(Fraction(1 << FINAL_SHIFT, SCALE[order]))


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def horner_terms(taps, order):
    return [sum(c * x for c, x in zip(row, taps)) for row in COEFFICIENTS[order]]


def interpolate(taps, phase, order):
    """Bit-exact Farrow output for one rail: taps newest first, phase 0..4095 as a delay."""
    if len(taps) != order + 1:
        raise ValueError(f"order {order} needs {order + 1} taps")
    if not 0 <= phase < PHASE_ONE:
        raise ValueError(f"phase {phase} outside 0..4095")
    terms = horner_terms(taps, order)
    horner = (terms[0] * phase) >> PHASE_BITS
    for term in terms[1:]:
        horner = ((horner + term) * phase) >> PHASE_BITS
    x0 = taps[TAPS[order].index(0)]
    return saturate(x0 + ((horner * FINAL_MULTIPLIER[order]) >> FINAL_SHIFT))


def interpolate_array(taps, phase, order):
    """Vectorized interpolate(): taps has shape (..., order + 1), phase broadcasts."""
    taps = np.asarray(taps, dtype=np.int64)
    phase = np.asarray(phase, dtype=np.int64)
    rows = np.asarray(COEFFICIENTS[order], dtype=np.int64)
    terms = taps @ rows.T
    horner = (terms[..., 0] * phase) >> PHASE_BITS
    for index in range(1, order):
        horner = ((horner + terms[..., index]) * phase) >> PHASE_BITS
    x0 = taps[..., TAPS[order].index(0)]
    output = x0 + ((horner * FINAL_MULTIPLIER[order]) >> FINAL_SHIFT)
    return np.clip(output, SAMPLE_MIN, SAMPLE_MAX)


def window(source, base, order):
    """tap[0..order] for x0 = source(base), newest first."""
    return [source(base + NEWEST[order] - j) for j in range(order + 1)]


def exact_value(taps, phase, order):
    mu = Fraction(phase, PHASE_ONE)
    return sum(w * x for w, x in zip(lagrange_weights(order, mu), taps))


# RANGES OF THE DATAPATH

def _signed_bits(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high <= (1 << (bits - 1)) - 1):
        bits += 1
    return bits


def _form_extremes(weights):
    """Extremes of a linear form of 15-bit taps (largest value, smallest value)."""
    positive = np.where(weights > 0, weights, 0).sum(axis=-1)
    negative = np.where(weights < 0, -weights, 0).sum(axis=-1)
    return (positive * SAMPLE_MAX + negative * -SAMPLE_MIN,
            -(positive * -SAMPLE_MIN + negative * SAMPLE_MAX))


def datapath_ranges(order):
    """Signed widths that keep every Horner stage exact for 15-bit taps and any phase.

    The sum entering stage j is a linear form in the taps, less up to j LSB of floor error
    from the earlier stages, so its extremes follow from the weights at each phase."""
    rows = np.asarray(COEFFICIENTS[order], dtype=np.float64)
    mu = np.arange(PHASE_ONE) / PHASE_ONE
    phase_max = PHASE_ONE - 1
    terms = []
    for row in rows:
        high, low = _form_extremes(row)
        terms.append(_signed_bits(int(low), int(high)))
    stages = []
    form = np.tile(rows[0], (PHASE_ONE, 1))
    for index in range(order):
        if index:
            form = form * mu[:, None] + rows[index]
        high, low = _form_extremes(form)
        high = math.floor(high.max() + 1e-9)
        low = math.floor(low.min() - 1e-9) - index
        stages.append({
            "operand_bits": _signed_bits(low, high),
            "product_bits": _signed_bits(low * phase_max, high * phase_max),
        })
    high, low = _form_extremes(form * mu[:, None])
    high = math.floor(high.max() + 1e-9)
    low = math.floor(low.min() - 1e-9) - order
    multiplier = FINAL_MULTIPLIER[order]
    return {
        "terms_bits": terms,
        "phase_operand_bits": PHASE_BITS + 1,
        "stages": stages,
        "horner_out_bits": _signed_bits(low, high),
        "final_product_bits": _signed_bits(low * multiplier, high * multiplier),
    }


# ERROR BOUNDS

def lebesgue_constant(order):
    mu = np.arange(PHASE_ONE) / PHASE_ONE
    weights = np.array(lagrange_weights(order, mu))
    return float(np.max(np.abs(weights).sum(axis=0)))


def arithmetic_error_bound(order):
    """(low, high) of output minus the exact polynomial value, before saturation."""
    floors = float(order)
    scale = SCALE[order]
    gain_error = 1.0 / scale - FINAL_MULTIPLIER[order] / (1 << FINAL_SHIFT)
    horner_peak = scale * (lebesgue_constant(order) + 1.0) * (1 << 14)
    slack = gain_error * horner_peak
    return (-(floors / scale) - 1.0 - slack, slack)


def tone_response_error(order, frequency):
    """Largest |H(f, mu) - exp(j 2 pi f mu)| over the 4096 phases, f in cycles per sample."""
    mu = np.arange(PHASE_ONE) / PHASE_ONE
    weights = np.array(lagrange_weights(order, mu))
    nodes = np.array(TAPS[order], dtype=np.float64)
    response = (weights * np.exp(2j * np.pi * frequency * nodes)[:, None]).sum(axis=0)
    ideal = np.exp(2j * np.pi * frequency * mu)
    return float(np.max(np.abs(response - ideal)))


def tone_error_bound(order, frequency, amplitude):
    """Bound on |output - amplitude * sinusoid| in LSB for rounded input samples."""
    low, high = arithmetic_error_bound(order)
    return (amplitude * tone_response_error(order, frequency)
            + 0.5 * lebesgue_constant(order)
            + max(-low, high))
