import argparse
import math
import sys
from dataclasses import dataclass, field

from . import chain, farrow, hub, pkg
from .servo import PortServo, ServoSettings, WORD_S12

WORD_NS = 1e3 / 122.88
ONE_WORD = 256


@dataclass
class Scenario:
    name: str
    delays: tuple                               # chain delay of each port, words
    lanes: tuple = (0, 0, 0, 0)
    guard: float = 8.0                          # words
    tolerance: int = 64                         # 13.8
    ppm: tuple = (0.0, 0.0, 0.0, 0.0)           # rx frequency against the hub
    corrupt: tuple = ()                         # (port, hyperframe, offset in words)
    hyperframes: int = 12
    note: str = ""


SCENARIOS = {
    "settle": Scenario("settle", (150.25, 400.5, 612.75, 871.0), lanes=(0, 1, 2, 3),
                       note="four chains of different lengths reach one output latency"),
    "guard0": Scenario("guard0", (150.25, 400.5, 612.75, 871.0), guard=0.0,
                       note="guard 0, the longest port sits at the low end of its window"),
    "reach": Scenario("reach", (122.88, 122.88, 122.88, 1167.36),
                      note="ports 0 to 2 at 1.0 us, port 3 at 9.5 us is out of reach"),
    "corrupt": Scenario("corrupt", (150.25, 400.5, 612.75, 871.0), corrupt=((2, 6, 516.1),),
                        note="one measurement of port 2 is 4.2 us off in hyperframe 6"),
    "corrupt_longest": Scenario("corrupt_longest", (150.25, 400.5, 612.75, 871.0),
                                corrupt=((3, 6, 516.1),),
                                note="as corrupt, on the longest port"),
    "subword": Scenario("subword", (300.0, 300.25, 300.5, 300.75), lanes=(0, 1, 2, 3),
                        note="sub-word steps and every byte lane"),
    "offset": Scenario("offset", (150.25, 400.5, 870.0, 871.0), ppm=(0.0, 0.0, -100.0, 0.0),
                       hyperframes=60, note="port 2 recovered clock 100 ppm slow, 1 word short of the longest"),
}

# TONES
AMPLITUDE = 12000
TONE_CYCLES_PER_SAMPLE = (1 / 128, 2 / 128, 3 / 128, 4 / 128)
TONE_PHASE = (0.0, math.pi / 4, math.pi / 2, 3 * math.pi / 4)


def source_value(carrier, position):
    """Continuous I and Q of a carrier at a (fractional) source sample position."""
    angle = 2 * math.pi * TONE_CYCLES_PER_SAMPLE[carrier] * position + TONE_PHASE[carrier]
    return AMPLITUDE * math.cos(angle), AMPLITUDE * math.sin(angle)


def source_sample(carrier, index):
    i_value, q_value = source_value(carrier, index)
    return int(math.floor(i_value + 0.5)), int(math.floor(q_value + 0.5))


def sample_set(index):
    return [source_sample(carrier, index) for carrier in range(4)]


def expected_output(carrier, hub_sample, delay_s12, order):
    """Bit-exact steady-state output (I, Q) of hub sample hub_sample of a carrier.

    delay_s12 is the delay in 1/4096 sample, (target - L_PIPE_OUT) * 4 in 13.8 terms, and the
    content is source position q = hub_sample - delay. x0 is source sample ceil(q), the phase
    is measured back from it and the taps come newest first."""
    position = hub_sample * farrow.PHASE_ONE - delay_s12
    base = -(-position // farrow.PHASE_ONE)
    phase = base * farrow.PHASE_ONE - position
    outputs = []
    for rail in range(2):
        taps = farrow.window(lambda index: source_sample(carrier, index)[rail], base, order)
        outputs.append(farrow.interpolate(taps, phase, order))
    return tuple(outputs), base, phase


def ideal_output(carrier, hub_sample, delay_s12):
    return source_value(carrier, hub_sample - delay_s12 / farrow.PHASE_ONE)


def sof_slot(target, l_pipe_out):
    """Hub word (within the hyperframe) of the slot whose output carries ul_sof."""
    delay_s12 = (target - l_pipe_out) * 4
    return (4 * (delay_s12 // farrow.PHASE_ONE)) % 8192


# TIMELINE

@dataclass
class PortResult:
    delay: int = 0
    measured: list = field(default_factory=list)
    target: int = 0
    out_of_reach: bool = False
    qualified: bool = False
    equalization: float = 0.0
    fill: float = 0.0
    at_limit: bool = False
    repeats: int = 0
    drops: int = 0
    settled_bf: int | None = None
    aligned: bool = False
    error: int = 0
    command: int = 0
    phase: int = 0


def run_scenario(scenario, constants, kp_shift=15, ki_shift=1):
    """Basic-frame-level run from core reset release with every link already locked."""
    compare = chain.ChainCompare(l_min=constants["L_MIN"], e_max=constants["E_MAX"],
                                 guard=int(round(scenario.guard * ONE_WORD)),
                                 tolerance=scenario.tolerance)
    settings = ServoSettings.from_package(constants, kp_shift=kp_shift, ki_shift=ki_shift)
    ports = [PortResult() for _ in range(4)]
    servos = [None] * 4
    drift = [-ppm * 1e-6 * 32 for ppm in scenario.ppm]
    corrupt = {(port, hf): offset for port, hf, offset in scenario.corrupt}
    last_error_bf = [None] * 4
    history = []

    for bf in range(scenario.hyperframes * 256):
        start, end = bf * 32, (bf + 1) * 32
        compare.bf_start(hf_start=bf % 256 == 0)

        # markers of this basic frame, the first makes the port ready
        for p in range(4):
            delay_now = scenario.delays[p] - scenario.ppm[p] * 1e-6 * start
            marker = math.ceil((start - delay_now) / 8192)
            if marker < 0 or marker * 8192 + delay_now >= end:
                continue
            if servos[p] is None:
                compare.set_ready(p, True)
                servos[p] = PortServo(settings, delay=delay_now, drift=drift[p])
                continue
            value = int(round((delay_now + corrupt.get((p, marker), 0.0)) * ONE_WORD)) % chain.TIME_MODULUS
            ports[p].measured.append(value)
            compare.measurement(p, value)

        # servos wait while their target is 0
        targets = compare.port_targets()
        for p in range(4):
            servo = servos[p]
            if servo is None:
                continue
            error = servo.frame(targets[p])
            if servo.measured and (abs(error) > WORD_S12 // ONE_WORD or servo.at_limit):
                last_error_bf[p] = bf + 1
        history.append((bf, compare.target, compare.held, tuple(targets)))

    _, reach, qualified = compare.evaluate()
    targets = compare.port_targets()
    for p in range(4):
        result = ports[p]
        result.delay = int(round(scenario.delays[p] * ONE_WORD))
        result.target = targets[p]
        result.out_of_reach = reach[p]
        result.qualified = qualified[p]
        servo = servos[p]
        if servo is not None:
            result.equalization = servo.equalization
            result.fill = servo.fill
            result.at_limit = servo.at_limit
            result.repeats = servo.repeats
            result.drops = servo.drops
            result.error = servo.error
            result.command = chain.signed_wrap(servo.offset_n, 4096)
            result.phase = servo.phase
            result.aligned = servo.aligned
            if not servo.at_limit:
                result.settled_bf = last_error_bf[p]
    return ports, compare, history


def target_moves(history):
    """(basic frame, common target) at every change of a held target."""
    moves = []
    previous = None
    for bf, target, held, _ in history:
        if held and target != previous:
            moves.append((bf, target))
            previous = target
    return moves


# REPORT

def describe(name, constants, **options):
    scenario = SCENARIOS[name]
    order = constants["INTERP_ORDER"]
    ports, compare, history = run_scenario(scenario, constants, **options)
    moves = target_moves(history)
    lines = [f"SCENARIO {name}: {scenario.note}"]
    lines.append(f"  guard {scenario.guard} words, tolerance {scenario.tolerance}, "
                 f"{scenario.hyperframes} hyperframes")
    if compare.held:
        lines.append(f"  common target {compare.target} (13.8) = {compare.target / ONE_WORD:.4f} words"
                     f" = {compare.target / ONE_WORD * WORD_NS:.2f} ns, first held at BF {moves[0][0]},"
                     f" final from BF {moves[-1][0]}, {len(moves) - 1} moves after the first load")
        lines.append("  target moves (BF: target): "
                     + ", ".join(f"{bf}: {target}" for bf, target in moves[:8])
                     + (" ..." if len(moves) > 8 else ""))
        for port, hyperframe, offset in scenario.corrupt:
            later = [bf for bf, _ in moves if bf >= hyperframe * 256]
            lines.append(f"  port {port} measurement {offset:+.1f} words in hyperframe {hyperframe}: "
                         f"{len(later)} target moves from then on")
    else:
        lines.append("  no target held")
    lines.append("  port  D(13.8)  D(ns)     lane  qual  reach  target   E(words)  fill    "
                 "limit  slips(r/d)  settled(BF)  sof slot  N      phase")
    for p, result in enumerate(ports):
        settled = result.settled_bf
        lines.append(
            f"  {p}     {result.delay:<8d} {result.delay / ONE_WORD * WORD_NS:<9.2f} "
            f"{scenario.lanes[p]:<5d} {int(result.qualified):<5d} {int(result.out_of_reach):<6d} "
            f"{result.target:<8d} {result.equalization:<9.3f} {result.fill:<7.1f} "
            f"{int(result.at_limit):<6d} {result.repeats}/{result.drops:<9d} "
            f"{settled if settled is not None else '-':<12} "
            f"{sof_slot(result.target, constants['L_PIPE_OUT']):<9d} "
            f"{result.command:<6d} {result.phase}")
    if compare.held:
        delay_s12 = (compare.target - constants["L_PIPE_OUT"]) * 4
        bound = [farrow.tone_error_bound(order, f, AMPLITUDE) for f in TONE_CYCLES_PER_SAMPLE]
        lines.append("  uplink tolerance against the ideal tone (LSB), carriers 0 to 3: "
                     + ", ".join(f"{b:.2f}" for b in bound))
        sample = [expected_output(c, 2048 + 100 + c, delay_s12, order)[0] for c in range(4)]
        lines.append("  expected (I, Q) at hub sample 100 of hyperframe 1, carriers 0 to 3: "
                     + ", ".join(str(s) for s in sample))
    return "\n".join(lines)


def general_figures(constants):
    order = constants["INTERP_ORDER"]
    step, modulus = constants["NCO_STEP"], constants["NCO_MOD"]
    low, high, mean = hub.strobes_per_window(10000, step, modulus)
    lines = ["GENERAL"]
    lines.append(f"  ul samples per 10,000 core cycles: least {low}, most {high}, mean {float(mean):.1f}")
    lines.append(f"  first strobe in core cycle {hub.strobe_cycle(0, step, modulus)} after the first "
                 f"edge out of reset, hub hyperframe every {8192 * modulus / step:.2f} cycles")
    lines.append(f"  rx period locked to the core: core period x {modulus}/{step} "
                 f"(7.272 ns -> {7.272 * modulus / step:.6f} ns)")
    lines.append(f"  chain compare repeat test needs drift under {64 / 256 / 8192 * 1e6:.1f} ppm "
                 f"at the default tolerance")
    lines.append(f"  INTERP_ORDER {order}: L_MIN {constants['L_MIN'] / ONE_WORD:g} words, E_MAX "
                 f"{constants['E_MAX'] / ONE_WORD:g} words, L_PIPE_OUT {constants['L_PIPE_OUT']} (13.8), "
                 f"FARROW_LATENCY {constants['FARROW_LATENCY']} cycles")
    lines.append(f"  INTERP_ORDER {order}: Farrow arithmetic error "
                 f"{farrow.arithmetic_error_bound(order)[0]:.2f} to {farrow.arithmetic_error_bound(order)[1]:.2f} LSB")
    lines.append("  chain delay measurement: within 1 LSB of 13.8 (31.8 ps) on locked clocks")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.deq_model",
                                     description="Figures of the bench scenarios at the package's constants.")
    parser.add_argument("scenarios", nargs="*", help="scenario names (default: all)")
    parser.add_argument("--list", action="store_true", help="list the scenarios")
    parser.add_argument("--kp-shift", type=int, default=15, help="15 turns the proportional path off")
    parser.add_argument("--ki-shift", type=int, default=1)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a deq_pkg constant (13.8 constants in 1/256 word)")
    arguments = parser.parse_args(argv)
    constants = pkg.load()
    for item in arguments.set:
        name, _, value = item.partition("=")
        if name not in constants or not value.lstrip("-").isdigit():
            parser.error(f"--set {item}: not a deq_pkg constant with an integer value")
        constants[name] = int(value)
        print(f"OVERRIDE {name} = {value}")
    if arguments.list:
        for name, scenario in SCENARIOS.items():
            print(f"{name:16s} {scenario.delays} {scenario.note}")
        return 0
    names = arguments.scenarios or list(SCENARIOS)
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown scenario {', '.join(unknown)}")
    print(general_figures(constants))
    for name in names:
        print()
        print(describe(name, constants, kp_shift=arguments.kp_shift, ki_shift=arguments.ki_shift))
    return 0


if __name__ == "__main__":
    sys.exit(main())
