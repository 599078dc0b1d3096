import math
import pathlib
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import chain, deq_model, farrow, frame, hub, pkg  # noqa: E402
from model.servo import PortServo, ServoSettings, WORD_S12  # noqa: E402

CONSTANTS = pkg.load()
ORDERS = (2, 3, 4)


# PACKAGE

def test_package_constants():
    assert CONSTANTS["NCO_STEP"] == 6144
    assert CONSTANTS["NCO_MOD"] == 6875
    assert CONSTANTS["K28_5"] == 0xBC
    assert CONSTANTS["INTERP_ORDER"] in ORDERS


def test_package_line_not_understood():
    with pytest.raises(pkg.PackageError):
        pkg.parse("  parameter int A = 1, B = 2;\n")
    with pytest.raises(pkg.PackageError):
        pkg.parse("  parameter int A = $clog2(8);\n")
    assert pkg.parse("parameter logic [20:0] X = 21'(48 * 256);  // c\n") == {"X": 12288}


# FARROW

def test_coefficients_are_lagrange():
    for order in ORDERS:
        assert farrow.derive_coefficients(order) == farrow.COEFFICIENTS[order]
        assert farrow.derive_final_multiplier(order) == farrow.FINAL_MULTIPLIER[order]
    assert farrow.COEFFICIENTS[4] == (
        (1, -4, 6, -4, 1),
        (-6, 20, -24, 12, -2),
        (11, -20, 6, 4, -1),
        (-6, -20, 36, -12, 2),
    )
    assert farrow.FINAL_MULTIPLIER[4] == 5461


@pytest.mark.parametrize("order", ORDERS)
def test_exact_on_polynomials(order):
    generator = np.random.default_rng(order)
    low, high = farrow.arithmetic_error_bound(order)
    for _ in range(400):
        coefficients = [Fraction(int(value)) for value in generator.integers(-300, 300, order + 1)]

        def poly(position):
            return sum(c * Fraction(position) ** power for power, c in enumerate(coefficients))

        base = int(generator.integers(-3, 4))
        taps = [int(poly(base + farrow.NEWEST[order] - j)) for j in range(order + 1)]
        if not all(farrow.SAMPLE_MIN <= t <= farrow.SAMPLE_MAX for t in taps):
            continue

        # Horner terms are the scaled Taylor coefficients of the reversed window
        terms = farrow.horner_terms(taps, order)
        reversed_poly = [poly(base - Fraction(0))]
        for power in range(1, order + 1):
            derivative = sum(c * math.comb(k, power) * Fraction(base) ** (k - power) * (-1) ** power
                             for k, c in enumerate(coefficients) if k >= power)
            reversed_poly.append(derivative)
        assert terms == [farrow.SCALE[order] * reversed_poly[power] for power in range(order, 0, -1)]

        assert farrow.interpolate(taps, 0, order) == taps[farrow.NEWEST[order]]
        for phase in (1, 1000, 2048, 4095):
            exact = poly(base - Fraction(phase, farrow.PHASE_ONE))
            if farrow.SAMPLE_MIN < exact < farrow.SAMPLE_MAX:
                error = farrow.interpolate(taps, phase, order) - exact
                assert low <= error <= high


@pytest.mark.parametrize("order", ORDERS)
def test_vector_and_scalar_agree(order):
    generator = np.random.default_rng(10 + order)
    taps = generator.integers(farrow.SAMPLE_MIN, farrow.SAMPLE_MAX + 1, (300, order + 1))
    phases = generator.integers(0, farrow.PHASE_ONE, 300)
    vector = farrow.interpolate_array(taps, phases, order)
    for row, phase, value in zip(taps, phases, vector):
        assert farrow.interpolate([int(t) for t in row], int(phase), order) == value


@pytest.mark.parametrize("order", ORDERS)
def test_datapath_widths(order):
    ranges = farrow.datapath_ranges(order)
    generator = np.random.default_rng(20 + order)
    corners = np.array(np.meshgrid(*[[farrow.SAMPLE_MIN, farrow.SAMPLE_MAX]] * (order + 1))).T.reshape(-1, order + 1)
    taps = np.vstack([corners, generator.integers(farrow.SAMPLE_MIN, farrow.SAMPLE_MAX + 1, (2000, order + 1))])
    rows = np.asarray(farrow.COEFFICIENTS[order], dtype=np.int64)
    terms = taps @ rows.T
    for phase in (1, 2048, 4095):
        horner = np.zeros(len(taps), dtype=np.int64)
        for index in range(order):
            operand = terms[:, 0] if index == 0 else horner + terms[:, index]
            bits = ranges["stages"][index]["operand_bits"]
            assert operand.max() < 1 << (bits - 1) and operand.min() >= -(1 << (bits - 1))
            horner = (operand * phase) >> farrow.PHASE_BITS
        bits = ranges["horner_out_bits"]
        assert horner.max() < 1 << (bits - 1) and horner.min() >= -(1 << (bits - 1))


# Bounds in LSB for a 12,000 LSB tone, stated in the specification's accuracy table.
TONE_BOUNDS = {
    2: {1 / 128: 2.8, 1 / 32: 8.5, 1 / 16: 49.0},
    3: {1 / 128: 2.7, 1 / 32: 3.2, 1 / 16: 9.3},
    4: {1 / 128: 4.3, 1 / 32: 4.3, 1 / 16: 5.6},
}


@pytest.mark.parametrize("order", ORDERS)
def test_tone_error_within_bound(order):
    amplitude = 12000
    for frequency, stated in TONE_BOUNDS[order].items():
        bound = farrow.tone_error_bound(order, frequency, amplitude)
        assert bound <= stated
        positions = np.arange(600)
        for rail, function in enumerate((np.cos, np.sin)):
            samples = np.floor(amplitude * function(2 * np.pi * frequency * positions + 0.3) + 0.5).astype(np.int64)
            worst = 0.0
            for phase in range(0, farrow.PHASE_ONE, 37):
                base = positions[4:-4]
                taps = np.stack([samples[base + farrow.NEWEST[order] - j] for j in range(order + 1)], axis=1)
                output = farrow.interpolate_array(taps, phase, order)
                ideal = amplitude * function(2 * np.pi * frequency * (base - phase / farrow.PHASE_ONE) + 0.3)
                worst = max(worst, float(np.max(np.abs(output - ideal))))
            assert worst <= bound


# HUB

def test_nco_rate():
    strobe, phase = hub.nco(6875, 6144, 6875)
    assert int(strobe.sum()) == 6144
    assert sorted(phase.tolist()) == list(range(6875))
    low, high, mean = hub.strobes_per_window(10000, 6144, 6875)
    assert (low, high) == (8936, 8937)
    assert abs(float(mean) - 8936.727) < 1e-3


def test_hub_counters():
    reference = hub.Hub(6144, 6875)
    strobe, phase = hub.nco(9200, 6144, 6875)
    starts = []
    count = 0
    for cycle in range(9200):
        fired, hf_start, value = reference.step()
        assert fired == bool(strobe[cycle]) and value == phase[cycle]
        if fired:
            assert cycle == hub.strobe_cycle(count, 6144, 6875)
            count += 1
        if hf_start:
            starts.append(cycle)
    assert starts == [1, hub.strobe_cycle(8192, 6144, 6875)]
    assert reference.state.basic_frame == 0 and reference.state.hyperframe == 1


# FRAME FORMAT

def test_packing_round_trip():
    generator = np.random.default_rng(5)
    samples = [(int(i), int(q)) for i, q in generator.integers(-(1 << 14), 1 << 14, (32, 2))]
    words = frame.pack_payload(samples)
    assert len(words) == 30 and all(0 <= w < 1 << 32 for w in words)
    assert frame.unpack_payload(words) == samples

    # sample 1 starts at payload bit 30: its Q low bits sit at the top of word 2
    single = [(0, 0)] * 32
    single[1] = (0, 3)
    assert frame.pack_payload(single)[0] == 3 << 30
    assert frame.pack_payload(single)[1] == 0


def test_frame_control_words():
    records = [frame.hop_record(100 * (h + 1)) for h in range(3)] + [frame.hop_record(7, valid=False)]
    words = frame.hyperframe(deq_model.sample_set, records)
    assert records[0] == 0x8000_0064
    assert len(words) == 8192
    assert words[0] == (0xBC, 1)
    assert all(k == 0 for _, k in words[1:])
    assert [words[32 * bf + 1][0] for bf in range(1, 5)] == records
    assert frame.hop_summary([words[32 * bf + 1][0] for bf in range(1, 9)]) == (3, 600)
    assert frame.unpack_payload([w for w, _ in words[2:32]])[4] == deq_model.source_sample(0, 1)


@pytest.mark.parametrize("lane", range(4))
def test_lane_alignment(lane):
    words = frame.hyperframe(deq_model.sample_set)[:64]
    raw = frame.misalign(words, lane)
    assert frame.find_marker(raw) == (0, lane)
    assert frame.align(raw, lane)[:63] == words[:63]


# CHAIN DELAY

def test_detector_subword_and_lanes():
    worst = 0
    for lane in range(4):
        for step in range(0, 64):
            delay = 300 + step / 64 + lane * 0.0007
            _, measured, _ = chain.simulate_detector(delay, lane, marker_addr=(37 * step) % 1024)
            error = chain.signed_wrap(measured - delay * 256, 1 << 18)
            worst = max(worst, abs(error))
    assert worst <= 1.0


def test_detector_resolves_coarse():
    fine = chain.fine_delay(100, 30 * 256, 2, 0)
    assert fine == 70 * 256 + 128
    assert chain.resolve_delay(fine, 3 * 1024 * 256 + 60 * 256) == 3 * 1024 * 256 + 70 * 256 + 128
    assert chain.resolve_delay(fine, 3 * 1024 * 256 + 1000 * 256) == 4 * 1024 * 256 + 70 * 256 + 128


def qualified_compare(delays, guard=0, tolerance=64):
    compare = chain.ChainCompare(l_min=CONSTANTS["L_MIN"], e_max=CONSTANTS["E_MAX"], guard=guard,
                                 tolerance=tolerance, load_at_hf_start=True)
    for port in range(4):
        compare.set_ready(port, True)
    for _ in range(2):
        for port, delay in enumerate(delays):
            compare.measurement(port, delay)
    compare.hf_start()
    return compare


def test_compare_guard_zero():
    delays = [150 * 256, 400 * 256, 612 * 256, 871 * 256]
    compare = qualified_compare(delays, guard=0)
    assert compare.held
    assert compare.port_targets() == [871 * 256 + CONSTANTS["L_MIN"]] * 4


def test_compare_out_of_reach():
    near = int(122.88 * 256)
    far = int(1167.36 * 256)
    compare = qualified_compare([near, near, near, far], guard=8 * 256)
    raw, reach, qualified = compare.evaluate()
    assert qualified == [True] * 4
    assert reach == [False, False, False, True]
    targets = compare.port_targets()
    assert targets[:3] == [near + CONSTANTS["L_MIN"] + 8 * 256] * 3
    assert targets[3] == far + CONSTANTS["L_MIN"]


def test_compare_corrupted_measurement():
    delays = [150 * 256, 400 * 256, 612 * 256, 871 * 256]
    compare = qualified_compare(delays, guard=8 * 256)
    before = compare.port_targets()
    compare.measurement(2, delays[2] + int(516.1 * 256))
    compare.hf_start()
    assert not compare.ports[2].qualified
    assert compare.ports[2].average == delays[2]
    assert compare.port_targets() == before
    compare.measurement(2, delays[2])
    compare.measurement(2, delays[2])
    compare.hf_start()
    assert compare.ports[2].qualified and compare.port_targets() == before


def test_compare_slew():
    compare = qualified_compare([100 * 256] * 4)
    start = compare.target
    compare.manual = True
    compare.target_manual = start + 10 * 256
    for _ in range(2):
        compare.hf_start()
    assert compare.target == start + 2 * 1024
    compare.hf_start()
    assert compare.target == start + 10 * 256


def test_compare_average():
    compare = qualified_compare([100 * 256] * 4, tolerance=64)
    compare.measurement(0, 100 * 256 + 40)
    assert compare.ports[0].average == 100 * 256 + 10
    compare.measurement(0, 100 * 256 + 43)
    assert compare.ports[0].average == 100 * 256 + 18


# SERVO

# L_MIN of 108 words is the specification's estimate, used until deq_pkg carries the RTL figure.
SETTINGS = ServoSettings(fill_min=CONSTANTS["FILL_MIN"], fill_max=CONSTANTS["FILL_MAX"],
                         l_min=108 * 256, l_pipe_out=CONSTANTS["L_PIPE_OUT"], through=28.4,
                         limit_low=CONSTANTS.get("LIMIT_LOW"), limit_high=CONSTANTS.get("LIMIT_HIGH"))


@pytest.mark.parametrize("delay, equalization, frames", [
    (500.3, 0.0, 140), (200.7, 700.0, 30), (800.1, 448.5, 15), (100.0, 300.25, 60)])
def test_servo_settles(delay, equalization, frames):
    servo = PortServo(SETTINGS, delay=delay)
    target = int(round((delay + 108 + equalization) * 256))
    errors = [servo.frame(target) for _ in range(frames + 40)]
    assert all(abs(e) <= WORD_S12 // 256 for e in errors[frames:])
    assert abs(servo.equalization - equalization) < 0.01
    assert servo.repeats == 0 and servo.drops == 0 and not servo.at_limit
    overshoot = [e for e in errors if (e > 0) != (errors[0] > 0) and e != 0]
    assert all(abs(e) <= 4096 for e in overshoot)


def test_servo_holds_at_limit():
    servo = PortServo(SETTINGS, delay=100.0)
    target = int(round((100 + 108 + 1000) * 256))
    for _ in range(200):
        servo.frame(target)
    assert servo.at_limit
    assert CONSTANTS.get("LIMIT_HIGH", CONSTANTS["FILL_MAX"] - 16) - 4 < servo.fill <= CONSTANTS.get("LIMIT_HIGH", CONSTANTS["FILL_MAX"] - 16)
    assert servo.repeats == 0 and servo.drops == 0


# UPLINK

@pytest.mark.parametrize("reversed_taps", (False, True))
def test_expected_uplink(reversed_taps):
    order = CONSTANTS["INTERP_ORDER"]
    target = int(round(969.3 * 256))
    delay_s12 = (target - CONSTANTS["L_PIPE_OUT"]) * 4
    for carrier in range(4):
        bound = farrow.tone_error_bound(order, deq_model.TONE_CYCLES_PER_SAMPLE[carrier], deq_model.AMPLITUDE)
        for sample in range(2048, 2048 + 200):
            output, base, phase = deq_model.expected_output(carrier, sample, delay_s12, order, reversed_taps)
            ideal = deq_model.ideal_output(carrier, sample, delay_s12)
            assert abs(output[0] - ideal[0]) <= bound and abs(output[1] - ideal[1]) <= bound
            assert (base * 4096 + (-phase if reversed_taps else phase)) == sample * 4096 - delay_s12
    slot = deq_model.sof_slot(target, CONSTANTS["L_PIPE_OUT"], reversed_taps)
    _, base, _ = deq_model.expected_output(0, slot // 4, delay_s12, order, reversed_taps)
    assert base == 0


def test_command_line_runs(capsys):
    assert deq_model.main(["settle"]) == 0
    text = capsys.readouterr().out
    assert "least 8936, most 8937, mean 8936.7" in text
    assert "SCENARIO settle" in text
