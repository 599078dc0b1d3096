import math
import pathlib
import re
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import chain, deq_model, farrow, frame, hub, pkg  # noqa: E402
from model.servo import FILL_SPAN, PortServo, ServoSettings, WORD_S12  # noqa: E402

CONSTANTS = pkg.load()
ORDERS = (2, 3, 4)


# PACKAGE

def test_package_constants():
    assert CONSTANTS["NCO_STEP"] == 6144
    assert CONSTANTS["NCO_MOD"] == 6875
    assert CONSTANTS["K28_5"] == 0xBC
    assert CONSTANTS["INTERP_ORDER"] in ORDERS
    assert CONSTANTS["LIMIT_LOW"] == CONSTANTS["FILL_MIN"] + 12
    assert CONSTANTS["LIMIT_HIGH"] == CONSTANTS["FILL_MAX"] - 16


# Values of the plan's table of constants set from the RTL, by order.
PLAN_BY_ORDER = {2: (85, 6, 1487), 3: (91, 9, 2173), 4: (93, 11, 2631)}


@pytest.mark.parametrize("order", ORDERS)
def test_package_follows_order(order):
    text = pkg.PKG_PATH.read_text()
    line = re.compile(r"(parameter int INTERP_ORDER\s*=\s*)\d+")
    assert len(line.findall(text)) == 1
    constants = pkg.parse(line.sub(rf"\g<1>{order}", text))
    l_min, latency, l_pipe_out = PLAN_BY_ORDER[order]
    assert constants["L_MIN"] == l_min * 256
    assert constants["FARROW_LATENCY"] == latency
    assert constants["L_PIPE_OUT"] == l_pipe_out
    assert constants["E_MAX"] == 892 * 256 and constants["C_SYNC"] == 1125
    assert (constants["ALIGN_SET"], constants["ALIGN_CLEAR"], constants["ALIGN_COUNT"]) == (64, 256, 4)


def test_package_expressions():
    text = """
      parameter int A = 2;                  // comment
      parameter int B = (A == 2) ? 87 : (A == 3) ? 93 : 95;
      parameter logic [7:0] C = 8'hBC;
      parameter logic [A+1:0] D = 4'(B * 3);
      parameter logic [20:0] E =
        21'((B * 512 + 3071 + 6875) / (2 * 6875));
      parameter int F = -7 / 2 + (1 << 4) % 5;
      parameter int G = A != 2 || B >= 87 && !0;
    """
    names = pkg.parse(text)
    assert names == {"A": 2, "B": 87, "C": 0xBC, "D": (87 * 3) & 0xF, "E": 3, "F": -2, "G": 1}


@pytest.mark.parametrize("line", [
    "  parameter int A = 1, B = 2;",
    "  parameter int A = $clog2(8);",
    "  parameter int A = UNKNOWN + 1;",
    "  parameter int A = (1 == 1) ? 2;",
    "  parameter int A = (3 + 4;",
    "  parameter int A = 4'bx01;",
    "  parameter int A = 3 +",
    "  typedef int t; parameter int A = 1;",
])
def test_package_line_not_understood(line):
    with pytest.raises(pkg.PackageError):
        pkg.parse(line + "\n")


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


# HUB LOCK

PPM_PER_UNIT = 1e6 / (6144 * 65536)


@pytest.mark.parametrize("ppm", (0.0, 37.5, 200.0, -200.0, 600.0, -600.0))
def test_hub_lock_tracks_rate(ppm):
    lock, results = hub.lock_run(420, ppm, start=1234.61, jitter=1.0, seed=7)
    assert results[0].action == "align"
    assert sum(result.action == "realign" for result in results) <= (2 if abs(ppm) <= 200 else 3)
    assert all(result.action == "track" for result in results[10:])
    assert lock.locked and lock.valid and lock.stage == 7
    assert abs(lock.frequency * PPM_PER_UNIT - ppm) < 0.5
    steady = np.array([result.true_error for result in results[300:]]) / 6875
    assert np.abs(steady).max() < 0.25 and steady.std() < 0.05


def test_hub_lock_at_the_exact_nominal_ratio():
    worst = 0.0
    for start in np.linspace(1000.0, 1001.0, 12, endpoint=False):
        lock, results = hub.lock_run(400, 0.0, start=start)
        steady = np.array([result.true_error for result in results[300:]]) / 6875
        worst = max(worst, float(np.abs(steady.mean())))
        assert lock.frequency == pytest.approx(0, abs=200)
    # three sync phases leave a bias of up to 1/6 core cycle
    assert worst < 6144 / 6875 / 6 + 0.02


@pytest.mark.parametrize("edge", (40000, 40001, 40002, 40003, 51234, 77777))
def test_hub_alignment_keeps_carrier_order(edge):
    lock = hub.HubLock()
    lock.advance_to(edge)
    word, strobes = lock.word, lock.strobes
    result = lock.sync(edge)
    assert result.action == "align" and 0 <= lock.debt < 4 * 6875
    jump = (word + lock.strobes - strobes - lock.word) % hub.HF_WORDS
    assert jump % 4 == 0

    # the pause ends within 5 edges, and the grid has moved back by exactly the error
    twin = hub.HubLock()
    twin.advance_to(lock.edge + 5)
    lock.advance_to(lock.edge + 5)
    assert lock.debt == 0
    span = hub.HF_WORDS * 6875
    assert (twin.position() - lock.position() - result.error) % span == 0


def test_hub_alignment_removes_the_error():
    for start in (1000.1, 5123.7, 9000.9):
        lock = hub.HubLock()
        edges = list(hub.framer_syncs(3, 0.0, start=start))
        first = lock.sync(*edges[0])
        second = lock.sync(*edges[1])
        assert first.action == "align" and second.action == "track"
        # the alignment is as good as the one sync it used, within a core cycle
        assert abs(second.error) <= 6144 + 8 and abs(second.true_error) <= 3072 + 8


def test_hub_realigns_on_a_framer_jump():
    lock, results = hub.lock_run(40, 0.0, start=1000.4)
    assert lock.valid and not lock.realigned
    late = lock.sync(results[-1].edge + 9167 + 4)
    assert late.action == "realign" and lock.realigned and not lock.valid
    assert 2 * 256 < late.hub_error < 5 * 256
    assert lock.stage == 0


def test_hub_sync_loss():
    lock, results = hub.lock_run(10, 0.0, start=1000.4)
    frequency = lock.frequency
    result = lock.sync(results[-1].edge + hub.LOSS_CYCLES + 1)
    assert lock.lost and result.action == "align"
    assert lock.frequency == frequency

    # two hyperframes are 18,333.3 cycles, so the sync 18,334 cycles on is not lost
    lock, results = hub.lock_run(10, 0.0, start=1000.4)
    result = lock.sync(results[-1].edge + hub.LOSS_CYCLES)
    assert not lock.lost and result.action == "track"


def test_hub_reference_valid_from_stage_2():
    lock, results = hub.lock_run(40, 0.0, start=1000.4)
    assert all(result.action == "track" for result in results[1:])
    # 2 + 4 tracking syncs after the alignment
    assert lock.valid and lock.valid_edge == results[6].edge + hub.ACTION_DELAY
    assert hub.ACTION_DELAY == 16
    lost = lock.sync(results[-1].edge + hub.LOSS_CYCLES + 1)
    assert lost.action == "align" and not lock.valid


def test_hub_first_sync_after_reset():
    lock, results = hub.lock_run(12, 300.0, start=1000.4)
    first = results[0]
    assert first.action == "align" and not first.restart and first.frequency == 0
    assert all(result.action == "track" and not result.restart for result in results[1:])
    assert lock.restarts == 0 and not lock.realigned
    # the first update after the alignment is the stage 0 step from a word of 0
    assert results[1].frequency == -4 * results[1].error


def test_hub_restarts_at_the_third_alignment_in_a_row():
    train = hub.framer_train(30, 150.0, start=1234.61, jumps={20: 400, 21: 400, 22: 400})
    lock, results = hub.train_run(train)
    learnt = results[19].frequency
    assert abs(learnt * PPM_PER_UNIT - 150.0) < 10
    assert [result.action for result in results[20:24]] == ["realign"] * 3 + ["track"]
    assert [result.restart for result in results[20:24]] == [False, False, True, False]
    assert results[20].frequency == results[21].frequency == learnt and results[22].frequency == 0
    assert lock.restarts == 1

    # after a core reset the first alignment counts as one at a failed first window
    lock, results = hub.train_run(hub.framer_train(4, 150.0, start=1234.61, jumps={1: 400}))
    assert [(result.action, result.restart) for result in results] == [
        ("align", False), ("realign", True), ("track", False), ("track", False)]


def test_hub_stray_sync_keeps_the_word():
    train = list(hub.framer_train(60, 150.0, start=1234.61, jitter=1.0, seed=7))
    lock = hub.HubLock()
    for edge, position in train[:20]:
        lock.sync(edge, position)
    learnt = lock.frequency
    stray = lock.sync(train[19][0] + 4000)
    results = [lock.sync(edge, position) for edge, position in train[20:]]

    # the stray sync fails the 2-word window and the next real one the 7-word window
    assert stray.action == "realign" and results[0].action == "realign"
    assert stray.frequency == results[0].frequency == learnt
    assert all(result.action == "track" for result in results[1:])
    assert lock.restarts == 0
    assert abs(results[1].frequency - learnt) * PPM_PER_UNIT < 61
    assert abs(lock.frequency * PPM_PER_UNIT - 150.0) < 5

    # a stray sync in the hyperframe after a framer jump makes the third alignment in a row
    train = list(hub.framer_train(24, 150.0, start=1234.61, jitter=1.0, seed=7, jumps={21: 100}))
    lock = hub.HubLock()
    for edge, position in train[:21]:
        lock.sync(edge, position)
    jumped = lock.sync(*train[21])
    stray = lock.sync(jumped.edge + 4000)
    results = [lock.sync(edge, position) for edge, position in train[22:]]
    assert [jumped.action, stray.action, results[0].action, results[1].action] == ["realign"] * 3 + ["track"]
    assert not stray.restart and results[0].restart and results[0].frequency == 0


# The stray sync's alignment is still withholding updates when the framer sync 16 or 17
# edges later is taken, and the rest withheld must not reach that sync's error.
@pytest.mark.parametrize("lead, ppm, start", [(16, 0.0, 1234.61), (16, 0.0, 2345.9), (16, 150.0, 2000.3),
                                              (16, -150.0, 1500.05), (16, 400.0, 3000.77),
                                              (17, 0.0, 2345.9), (17, -150.0, 1500.05)])
def test_hub_sync_in_an_alignment_pause(lead, ppm, start):
    train = list(hub.framer_train(26, ppm, start=start))
    lock = hub.HubLock()
    for edge, position in train[:20]:
        lock.sync(edge, position)
    learnt = lock.frequency
    stray = lock.sync(train[20][0] - lead)
    assert stray.action == "realign" and lock.debt > 0
    results = [lock.sync(edge, position) for edge, position in train[20:]]

    # the plan's bounds on the sync after an alignment
    offset = abs(learnt - ppm / PPM_PER_UNIT)
    assert results[0].action == "realign" and results[1].action == "track"
    assert abs(results[1].error) <= 6152 + 0.13987 * offset
    assert abs(results[1].frequency - learnt) <= 24608 + 0.56 * offset
    assert all(result.action == "track" for result in results[1:])
    assert lock.restarts == 0

    # the framer sync reads the edges since the stray one, less the rest withheld
    assert abs(results[0].error - lead * (6144 + learnt / 65536)) <= 2


def test_hub_sync_loss_right_after_an_alignment_keeps_the_word():
    lock, results = hub.lock_run(10, 150.0, start=1000.4)
    learnt = results[-1].frequency
    jumped = lock.sync(results[-1].edge + 9167 + 4)
    assert jumped.action == "realign" and not jumped.restart and lock.frequency == learnt
    lost = lock.sync(jumped.edge + hub.LOSS_CYCLES + 1)
    assert lock.lost and lost.action == "align" and not lost.restart and lock.frequency == learnt


@pytest.mark.parametrize("clamp, ppm, fraction", ((1, -350.0, 0.1), (1, -350.0, 0.6), (1, -600.0, 0.9),
                                                  (-1, 350.0, 0.3), (-1, 600.0, 0.8)))
def test_hub_relearns_a_word_at_a_clamp(clamp, ppm, fraction):
    # framers back inside the range, more than 963 ppm from the word
    start = 1234.61
    sync = hub.clamp_syncs(clamp, start, 1.0, seed=3)[0]
    results = hub.relearn_run(clamp, ppm, start, sync, fraction, seed=3, hyperframes=80)
    assert results[0].frequency == hub.clamp_word(clamp)
    restarts = [k for k, result in enumerate(results) if result.restart]
    assert len(restarts) == 1 and restarts[0] <= 4 and results[restarts[0]].frequency == 0
    restart = restarts[0]
    assert all(result.action == "realign" for result in results[restart - 2:restart + 1])
    assert hub.first_tracked(results) <= 5
    assert abs(results[20].frequency * PPM_PER_UNIT - ppm) < 25
    assert abs(results[60].frequency * PPM_PER_UNIT - ppm) < 5


def test_hub_single_jump_keeps_the_word():
    figures = hub.jump_sweep(5, sizes=(9, 40, 301))
    assert figures["runs"] == 54
    assert figures["alignments"] == {1: 54} and figures["restarts"] == 0
    assert figures["from_before_ppm"] < 56.1 and figures["from_framers_ppm"] < 46.1


def test_hub_phase_steps_against_the_repeat_tolerance():
    early = []
    late = []
    for ppm in (-200.0, 0.0, 200.0):
        for seed in range(4):
            _, results = hub.lock_run(120, ppm, start=2000.3 + 977 * seed, jitter=1.0, seed=seed)
            for before, after in zip(results, results[1:]):
                step = abs(after.true_error - before.true_error) * 256 / 6875
                if before.stage >= 4:
                    late.append(step)
                elif before.stage >= hub.VALID_STAGE:
                    early.append(step)
    # consecutive chain delays move with the grid, against a TOLERANCE of 64
    assert np.mean(np.array(early) > 64) < 0.15
    assert len(late) > 900 and max(late) < 40


def test_hub_error_register():
    for error in range(-4 * 6875, 4 * 6875, 37):
        word_error, acc_error = divmod(error, 6875)
        if acc_error > 3000:
            word_error, acc_error = word_error + 1, acc_error - 6875
        value = hub.error_to_time(word_error, acc_error)
        assert abs(value - error * 256 / 6875) <= 1
    assert hub.error_to_time(-4096, 0) == -4096 * 256


def test_hub_stages():
    assert [stage[2] for stage in hub.LOOP_STAGES[:-1]] == [2, 4, 8, 16, 32, 64, 128]
    assert sum(stage[2] for stage in hub.LOOP_STAGES[:-1]) == 254
    assert hub.LOOP_STAGES[0][:2] == (13, 14) and hub.LOOP_STAGES[-1][:2] == (20, 28)
    assert 2 ** (hub.FREQUENCY_BITS - 1) / 2 ** 28 * 1e6 / 6144 == pytest.approx(651.04, abs=0.01)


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
                                 tolerance=tolerance)
    present = [p for p, delay in enumerate(delays) if delay is not None]
    for port in present:
        compare.set_ready(port, True)
    for _ in range(2):
        for port in present:
            compare.measurement(port, delays[port])
    return compare


def join(compare, port, delay):
    compare.set_ready(port, True)
    for _ in range(2):
        compare.measurement(port, delay)


LENGTHS = [150 * 256, 400 * 256, 612 * 256, 871 * 256]


def test_compare_qualification():
    compare = chain.ChainCompare(l_min=CONSTANTS["L_MIN"], e_max=CONSTANTS["E_MAX"])
    compare.measurement(0, LENGTHS[0])
    compare.set_ready(0, True)
    compare.measurement(0, LENGTHS[0])
    assert not compare.ports[0].qualified and not compare.held
    assert compare.port_targets() == [0] * 4
    compare.measurement(0, LENGTHS[0] + 64)
    assert compare.ports[0].qualified and compare.ports[0].average == LENGTHS[0] + 64
    compare.set_enabled(0, False)
    assert not compare.ports[0].qualified
    compare.set_enabled(0, True)
    compare.set_ready(0, False)
    compare.set_ready(0, True)
    assert not compare.ports[0].qualified and compare.ports[0].last is None
    compare.measurement(0, LENGTHS[0])
    assert not compare.ports[0].qualified


def test_compare_loads_directly():
    compare = qualified_compare([LENGTHS[0], None, None, None], guard=8 * 256)
    assert compare.held
    assert compare.target == LENGTHS[0] + CONSTANTS["L_MIN"] + 8 * 256


def test_compare_first_load_waits_for_ready_ports():
    compare = chain.ChainCompare(l_min=CONSTANTS["L_MIN"], e_max=CONSTANTS["E_MAX"])
    for port in range(4):
        compare.set_ready(port, True)
    for port in range(3):
        for _ in range(2):
            compare.measurement(port, LENGTHS[port])
    assert not compare.held and compare.port_targets() == [0] * 4
    compare.measurement(3, LENGTHS[3])
    compare.measurement(3, LENGTHS[3])
    assert compare.held and compare.target == LENGTHS[3] + CONSTANTS["L_MIN"]


def test_compare_first_load_waits_two_hyperframes_at_most():
    compare = chain.ChainCompare(l_min=CONSTANTS["L_MIN"], e_max=CONSTANTS["E_MAX"])
    for port in range(2):
        compare.set_ready(port, True)
    for _ in range(2):
        compare.measurement(0, LENGTHS[0])
    compare.hyperframe()
    assert not compare.held
    compare.hyperframe()
    assert compare.held and compare.target == LENGTHS[0] + CONSTANTS["L_MIN"]


def test_compare_guard_zero():
    compare = qualified_compare(LENGTHS, guard=0)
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


@pytest.mark.parametrize("guard", (0, 8 * 256, 100 * 256))
def test_compare_reach_limit_takes_guard(guard):
    shortest = 100 * 256
    limit = shortest + CONSTANTS["E_MAX"] - guard
    for longest, far in ((limit, False), (limit + 1, True)):
        compare = qualified_compare([shortest, shortest, shortest, longest], guard=guard)
        _, reach, _ = compare.evaluate()
        assert reach == [False, False, False, far]
        expected = shortest if far else longest
        assert compare.target == expected + CONSTANTS["L_MIN"] + guard
    if guard:
        _, reach, _ = qualified_compare([shortest] * 3 + [limit + 1], guard=0).evaluate()
        assert reach == [False] * 4


def test_compare_corrupted_measurement():
    compare = qualified_compare(LENGTHS, guard=8 * 256)
    before = compare.port_targets()
    compare.measurement(2, LENGTHS[2] + int(516.1 * 256))
    compare.hyperframe()
    assert compare.ports[2].qualified and compare.ports[2].average == LENGTHS[2]
    assert compare.port_targets() == before

    # the next good one does not repeat the corrupted one, the one after does
    compare.measurement(2, LENGTHS[2] + 40)
    assert compare.ports[2].average == LENGTHS[2]
    compare.measurement(2, LENGTHS[2] + 40)
    assert compare.ports[2].average == LENGTHS[2] + 10
    compare.hyperframe()
    assert compare.port_targets() == before


@pytest.mark.parametrize("offset", (int(516.1 * 256), -int(300.5 * 256), 65))
def test_compare_corrupted_longest_moves_nothing(offset):
    compare = qualified_compare(LENGTHS, guard=8 * 256)
    target = compare.target
    before = compare.port_targets()
    compare.measurement(3, LENGTHS[3] + offset)
    for _ in range(3):
        compare.hyperframe()
        assert compare.target == target and compare.port_targets() == before
        assert all(port.qualified for port in compare.ports)
        compare.measurement(3, LENGTHS[3])
    assert compare.ports[3].average == LENGTHS[3]


def test_compare_join_moves_smoothly():
    compare = qualified_compare(LENGTHS[:3] + [None], guard=8 * 256)
    start = LENGTHS[2] + CONSTANTS["L_MIN"] + 8 * 256
    final = LENGTHS[3] + CONSTANTS["L_MIN"] + 8 * 256
    assert compare.target == start
    join(compare, 3, LENGTHS[3])
    assert compare.target == start
    targets = []
    for _ in range(final - start):
        compare.bf_start()
        targets.append(compare.target)
    steps = np.diff([start] + targets)
    assert steps.max() <= 4 and steps.min() >= 0
    assert targets.index(final) == -(-(final - start) // 4) - 1

    # 259 words a hyperframe at 4 LSB a basic frame: 64.75 hyperframes
    assert (final - start) / 1024 == pytest.approx(64.75)

    # leaving moves down the same way
    compare.set_ready(3, False)
    compare.bf_start()
    assert compare.target == final - 4


def test_compare_small_join_moves_at_the_next_basic_frame():
    compare = qualified_compare([LENGTHS[0], None, None, None])
    start = compare.target
    join(compare, 1, LENGTHS[0] + 4 * 256)
    assert compare.target == start
    compare.bf_start()
    assert compare.target == start + 4
    compare.hyperframe()
    assert compare.target == start + 4 * 256


def test_compare_slew():
    compare = qualified_compare([100 * 256] * 4)
    start = compare.target
    compare.manual = True
    compare.target_manual = start + 10 * 256
    compare.update()
    assert compare.target == start
    for _ in range(2):
        compare.hyperframe()
    assert compare.target == start + 2 * 1024
    compare.hyperframe()
    assert compare.target == start + 10 * 256
    compare.target_manual = start - 5 * 256
    compare.hyperframe()
    compare.hyperframe()
    assert compare.target == start + 2 * 256


def test_compare_cleared_by_alignment():
    compare = qualified_compare(LENGTHS, guard=8 * 256)
    assert compare.held
    compare.set_reference(False)
    assert not compare.held and compare.port_targets() == [0] * 4
    assert not any(port.qualified for port in compare.ports)
    compare.measurement(0, LENGTHS[0])
    assert compare.ports[0].last is None
    compare.set_reference(True)
    for _ in range(2):
        for port in range(4):
            compare.measurement(port, LENGTHS[port] + 512)
    assert compare.held and compare.target == LENGTHS[3] + 512 + CONSTANTS["L_MIN"] + 8 * 256


def test_compare_average():
    compare = qualified_compare([100 * 256] * 4, tolerance=64)
    compare.measurement(0, 100 * 256 + 40)
    assert compare.ports[0].average == 100 * 256 + 10
    compare.measurement(0, 100 * 256 + 43)
    assert compare.ports[0].average == 100 * 256 + 18
    compare.measurement(0, 100 * 256 - 3)
    assert compare.ports[0].average == 100 * 256 + 12


# SERVO

SETTINGS = ServoSettings.from_package(CONSTANTS)
L_MIN_WORDS = CONSTANTS["L_MIN"] / 256


def servo_target(delay, equalization):
    return int(round((delay + L_MIN_WORDS + equalization) * 256))


def test_servo_defaults():
    assert SETTINGS.kp_shift == 15 and SETTINGS.ki_shift == 1
    assert SETTINGS.limit_low == CONSTANTS["LIMIT_LOW"] and SETTINGS.limit_high == CONSTANTS["LIMIT_HIGH"]


# Frames from re-centring until the error stays within 1 LSB of 13.8, as the model gives them.
@pytest.mark.parametrize("delay, equalization, frames", [
    (500.3, 0.0, 135), (200.7, 700.0, 25), (100.0, 892.0, 30), (120.5, 450.0, 15), (100.0, 300.25, 60)])
def test_servo_settles(delay, equalization, frames):
    servo = PortServo(SETTINGS, delay=delay)
    target = servo_target(delay, equalization)
    errors = [servo.frame(target) for _ in range(frames + 40)]
    assert all(abs(e) <= WORD_S12 // 256 for e in errors[frames:])
    assert abs(servo.equalization - equalization) < 0.01
    assert servo.repeats == 0 and servo.drops == 0 and not servo.at_limit
    assert servo.gap == 0
    overshoot = [e for e in errors if (e > 0) != (errors[0] > 0) and e != 0]
    assert all(abs(e) <= 4096 for e in overshoot)


@pytest.mark.parametrize("samples, below_one, zero", [(10, 15, 15), (-10, 12, 22)])
def test_servo_target_step(samples, below_one, zero):
    servo = PortServo(SETTINGS, delay=300.0)
    target = servo_target(300.0, 450.0)
    for _ in range(60):
        servo.frame(target)
    errors = [servo.frame(target + samples * 1024) for _ in range(60)]
    assert all(abs(e) < 4096 for e in errors[below_one:])
    assert all(abs(e) <= WORD_S12 // 256 for e in errors[zero:])
    assert all((e > 0) == (samples > 0) or abs(e) <= WORD_S12 // 256 for e in errors)


def test_servo_waits_without_target():
    servo = PortServo(SETTINGS, delay=300.0)
    start = servo.output_time
    for _ in range(20):
        assert servo.frame(0) is None
    assert not servo.measured
    assert (servo.integral, servo.command, servo.applied) == (0, 0, 0)
    assert servo.output_time == start


def test_servo_holds_at_limit():
    servo = PortServo(SETTINGS, delay=100.0)
    for _ in range(200):
        servo.frame(servo_target(100.0, 1000.0))
    assert servo.at_limit
    assert CONSTANTS["LIMIT_HIGH"] - 4 < servo.fill + FILL_SPAN <= CONSTANTS["LIMIT_HIGH"] + 4
    assert servo.repeats == 0 and servo.drops == 0
    held = (servo.integral, servo.gap)
    for _ in range(100):
        servo.frame(servo_target(100.0, 1000.0))
    assert (servo.integral, servo.gap) == held and 0 < servo.gap <= 8

    # an error the other way is integrated at once
    command = servo.offset_n
    servo.frame(servo_target(100.0, 800.0))
    assert servo.offset_n < command - 8
    errors = [servo.frame(servo_target(100.0, 800.0)) for _ in range(70)]
    assert all(abs(e) <= WORD_S12 // 256 for e in errors[50:])
    assert not servo.at_limit


def test_servo_offset_wraps():
    plain = PortServo(SETTINGS, delay=300.0)
    shifted = PortServo(SETTINGS, delay=300.0)
    turn = 4090
    shifted.integral = turn << 16
    shifted.command = turn << 12
    shifted.offset_n = shifted.applied = turn
    shifted.base -= turn * 4096
    target = servo_target(300.0, 450.0)
    for _ in range(40):
        assert plain.frame(target) == shifted.frame(target)
        assert plain.output_time == shifted.output_time and plain.fill == shifted.fill
    assert 0 <= shifted.applied < 4096 and shifted.applied == (plain.applied + turn) % 4096


def test_servo_slips_off_frequency():
    servo = PortServo(SETTINGS, delay=871.0, drift=100e-6 * 32)
    target = servo_target(871.0, 0.0)
    for _ in range(60 * 256):
        servo.frame(target)
    assert servo.repeats > 0 and servo.drops == 0
    assert CONSTANTS["FILL_MIN"] - 32 <= servo.fill and servo.fill + FILL_SPAN <= CONSTANTS["FILL_MAX"] + 32


# E = 0 at every phase across one sample: the fill settles above LIMIT_LOW and the port aligns.
@pytest.mark.parametrize("quarter", range(16))
def test_servo_equalization_zero_every_phase(quarter):
    delay = 500.0 + quarter / 4
    servo = PortServo(SETTINGS, delay=delay)
    target = servo_target(delay, 0.0)
    for _ in range(200):
        servo.frame(target)
    assert not servo.at_limit and servo.aligned
    assert CONSTANTS["LIMIT_LOW"] + 2 <= servo.fill <= CONSTANTS["LIMIT_LOW"] + 6
    assert servo.repeats == servo.drops == 0


def test_servo_aligned_rule():
    servo = PortServo(SETTINGS, delay=300.0)
    target = servo_target(300.0, 450.0)
    flags = []
    for _ in range(60):
        servo.frame(target)
        flags.append(servo.aligned)
    first = flags.index(True)
    assert all(flags[first:])
    assert all(abs(e) <= WORD_S12 // 4 for e, *_ in servo.history[first - 3:first + 1])

    # a quarter word off keeps it, more than a word ends it
    servo.frame(target + 200)
    assert servo.aligned
    servo.frame(target + 600)
    assert not servo.aligned

    # no target held ends it
    for _ in range(30):
        servo.frame(target)
    assert servo.aligned
    servo.frame(0)
    assert not servo.aligned


def test_servo_never_aligned_out_of_reach():
    servo = PortServo(SETTINGS, delay=100.0)
    for _ in range(300):
        servo.frame(servo_target(100.0, CONSTANTS["E_MAX"] / 256 + 20))
    assert servo.at_limit and not servo.aligned


# A target ramping past a fill limit at 1/256 word a frame goes through a phase wrap there.
# The output time holds at the limit, and no output moves by a sample while aligned.
@pytest.mark.parametrize("start, end", [(2.0, -12.0), (880.0, 905.0)])
def test_servo_keeps_the_phase_at_a_limit(start, end):
    delay = 200.3
    servo = PortServo(SETTINGS, delay=delay)
    target = servo_target(delay, start)
    for _ in range(300):
        servo.frame(target)
    assert servo.aligned and not servo.at_limit

    final = servo_target(delay, end)
    direction = 1 if final > target else -1
    targets = list(range(target + direction, final + direction, direction))
    moves, limited, errors, flags = [], [], [], []
    for target in targets:
        before = servo.output_time
        servo.frame(target)
        moves.append(chain.signed_wrap(servo.output_time - before, 8192 * 1024))
        limited.append(servo.at_limit)
        errors.append(servo.error)
        flags.append(servo.aligned)
    assert all(abs(move) < 2048 for move, aligned in zip(moves, flags) if aligned)

    # the limit is reached while aligned, more than a sample before the end of the ramp
    reached = limited.index(True)
    assert flags[reached]
    assert abs(final - targets[reached]) > 4 * 256

    # from there the output time never moves back and comes to a hold
    assert all(move * direction >= 0 for move in moves[reached:])
    assert not any(moves[-256:])

    # muted at the first error beyond a word
    muted = flags.index(False)
    assert muted > reached
    assert WORD_S12 < abs(errors[muted]) <= WORD_S12 + 8
    assert not any(flags[muted:])


# A port that comes from a target below its range steps up into it as the target returns
# (at 1/256 word a frame). It aligns only after 4 measurements with the fill inside the limits.
@pytest.mark.parametrize("delay", (200.0, 200.3, 200.55, 200.8))
def test_servo_aligns_inside_the_limits(delay):
    servo = PortServo(SETTINGS, delay=delay)
    target = servo_target(delay, -12.0)
    for _ in range(2 * 256):
        servo.frame(target)
    assert servo.fill_low and not servo.aligned

    inside = []
    flags = []
    for target in list(range(target + 1, servo_target(delay, 4.0) + 1)) + [servo_target(delay, 4.0)] * 64:
        inside.append(not servo.at_limit)
        servo.frame(target)
        flags.append(servo.aligned)
    first = flags.index(True)
    assert all(inside[first - 3:first + 1])
    assert all(flags[first:]) and not servo.at_limit
    assert CONSTANTS["LIMIT_LOW"] <= servo.fill and servo.error == 0


# A port held at either servo limit for 8 hyperframes slips no frame.
@pytest.mark.parametrize("equalization", (-12.0, 920.0))
def test_servo_held_at_limit_never_slips(equalization):
    servo = PortServo(SETTINGS, delay=200.0)
    for _ in range(9 * 256):
        servo.frame(servo_target(200.0, equalization))
    assert servo.at_limit and not servo.aligned
    assert servo.repeats == servo.drops == 0
    assert CONSTANTS["FILL_MIN"] <= servo.fill and servo.fill + FILL_SPAN <= CONSTANTS["FILL_MAX"]


@pytest.mark.parametrize("drift, due_bf, kind", [(100e-6 * 32, 0, "repeats"), (-100e-6 * 32, 255, "drops")])
def test_slip_never_takes_marker_frame(drift, due_bf, kind):
    settings = ServoSettings.from_package(CONSTANTS)
    servo = PortServo(settings, delay=300.0, drift=drift)
    servo.read_bf = due_bf
    if kind == "repeats":
        servo.drift_total = servo.fill - settings.fill_min + 0.5
    else:
        servo.drift_total = servo.fill + FILL_SPAN - settings.fill_max - 0.5
    servo.frame(0)
    assert servo.postponed == 1 and servo.repeats == servo.drops == 0
    assert servo.read_bf == (due_bf + 1) % 256
    servo.frame(0)
    assert getattr(servo, kind) == 1 and servo.postponed == 1
    assert servo.read_bf == ((due_bf + 1) % 256 if kind == "repeats" else (due_bf + 3) % 256)
    assert not servo.aligned


# UPLINK

def test_expected_uplink():
    order = CONSTANTS["INTERP_ORDER"]
    target = int(round(969.3 * 256))
    delay_s12 = (target - CONSTANTS["L_PIPE_OUT"]) * 4
    for carrier in range(4):
        bound = farrow.tone_error_bound(order, deq_model.TONE_CYCLES_PER_SAMPLE[carrier], deq_model.AMPLITUDE)
        for sample in range(2048, 2048 + 200):
            output, base, phase = deq_model.expected_output(carrier, sample, delay_s12, order)
            ideal = deq_model.ideal_output(carrier, sample, delay_s12)
            assert abs(output[0] - ideal[0]) <= bound and abs(output[1] - ideal[1]) <= bound
            assert base * 4096 - phase == sample * 4096 - delay_s12
            assert 0 <= phase < 4096

    # ul_sof: x0 is the marker's sample, and the output lies up to one sample before it
    slot = deq_model.sof_slot(target, CONSTANTS["L_PIPE_OUT"])
    assert slot % 4 == 0
    _, base, phase = deq_model.expected_output(0, slot // 4, delay_s12, order)
    assert base == 0 and phase == delay_s12 % 4096


# SCENARIOS

def scenario(name):
    return deq_model.run_scenario(deq_model.SCENARIOS[name], CONSTANTS)


def common_target(delays, guard):
    return int(round(max(delays) * 256)) + CONSTANTS["L_MIN"] + int(guard * 256)


@pytest.mark.parametrize("name", ("settle", "guard0", "corrupt", "corrupt_longest", "subword"))
def test_scenario_reaches_one_target(name):
    setup = deq_model.SCENARIOS[name]
    ports, compare, history = scenario(name)
    assert compare.target == common_target(setup.delays, setup.guard)
    for p, result in enumerate(ports):
        assert result.qualified and not result.out_of_reach and result.target == compare.target
        assert result.settled_bf is not None and result.settled_bf < 2 * 256 + 200 + 256
        equalization = (compare.target - result.delay - CONSTANTS["L_MIN"]) / 256
        assert abs(result.equalization - equalization) < 0.01
        assert result.repeats == result.drops == 0 and not result.at_limit


def test_scenario_ports_start_on_one_target():
    setup = deq_model.SCENARIOS["settle"]
    _, compare, history = scenario("settle")
    moves = deq_model.target_moves(history)
    assert [target for _, target in moves] == [common_target(setup.delays, setup.guard)]
    assert moves[0][0] // 256 == 2


@pytest.mark.parametrize("name", ("corrupt", "corrupt_longest"))
def test_scenario_corruption_moves_no_target(name):
    _, _, reference = scenario("settle")
    ports, _, history = scenario(name)
    port, hyperframe, offset = deq_model.SCENARIOS[name].corrupt[0]
    assert any(abs(value - ports[port].delay) > 500 * 256 for value in ports[port].measured)
    assert deq_model.target_moves(history) == deq_model.target_moves(reference)
    assert [h[3] for h in history[hyperframe * 256:]] == [h[3] for h in reference[hyperframe * 256:]]


def test_scenario_reach():
    setup = deq_model.SCENARIOS["reach"]
    ports, compare, _ = scenario("reach")
    assert [result.out_of_reach for result in ports] == [False, False, False, True]
    assert ports[3].target == ports[3].delay + CONSTANTS["L_MIN"]
    assert compare.target == common_target(setup.delays[:3], setup.guard)
    assert all(abs(result.equalization - (result.target - result.delay - CONSTANTS["L_MIN"]) / 256) < 0.01
               for result in ports)


def test_scenario_offset_slips():
    ports, compare, _ = scenario("offset")
    assert not ports[2].qualified and ports[2].target == compare.target
    assert ports[2].repeats > 0 and ports[2].drops == 0
    assert all(result.repeats == result.drops == 0 for p, result in enumerate(ports) if p != 2)


def test_command_line_runs(capsys):
    assert deq_model.main(["settle", "corrupt_longest"]) == 0
    text = capsys.readouterr().out
    assert "least 8936, most 8937, mean 8936.7" in text
    assert "SCENARIO settle" in text
    assert "0 moves after the first load" in text
