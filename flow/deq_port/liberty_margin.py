import argparse
import math
import os
import shutil

from liberty_view import CHECK_TYPES, Liberty, compare, derates, fail, model_timing, pin_limits, run_timing

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--role", choices=["slow", "typ", "fast"], required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--step", type=float, default=0.0001)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
name = os.path.splitext(os.path.basename(args.lib))[0]
late, early = derates(args.sdc)

with open(args.lib) as file:
    if "cell_leakage_power" in file.read():
        fail("%s already carries margins; write it again with abstract.tcl first" % args.lib)
shutil.copy(args.lib, os.path.join(args.work, name + "_raw.lib"))

# ROUTED DATABASE
database = run_timing("openroad", os.path.join(args.work, name + "_database.txt"),
                      os.path.join(args.work, name + "_database.log"), [args.cells] + args.macros, args.sdc,
                      Liberty(args.lib).clocked_pins(), args.threads, odb=args.odb, spef=args.spef)


def up(value):
    return math.ceil(round(value / args.step, 6)) * args.step


def down(value):
    return math.floor(round(value / args.step, 6)) * args.step


# ARC MARGINS
# Each check arc moves by the parent's excess slack, since the constraints derate no check. Each
# clock-to-output table moves by the excess divided by the derate that the parent applies to it.
# OpenSTA keeps only the first of two timing groups on one pin pair, so one table serves the late
# and the early analysis: it must lie between the late need and the early one, and it is set to the
# need of the corner's own analysis: hold at fast, setup at the others.
def margins(rows):
    """The shift of each table, and the tables whose late and early needs cannot both be met."""
    tables = {}
    for row in rows:
        if row["optimism"] is not None:
            tables.setdefault((row["arc"].start, row["table"]), []).append(row)
    shifts = []
    conflicts = []
    for group in tables.values():
        arc = group[0]["arc"]
        table = group[0]["table"]
        if arc.kind not in ("rising_edge", "falling_edge"):
            shifts.append((arc.tables[table], up(group[0]["optimism"])))
            continue
        need = {}
        for row in group:
            if row["side"] == "max":
                need["late"] = row["optimism"] / late
            else:
                need["early"] = -row["optimism"] / early
        least = up(need.get("late", -1e9))
        most = down(need.get("early", 1e9))
        if need.get("late", -1e9) > need.get("early", 1e9) + 0.0005:
            conflicts.append("%s %s: the late need %+.4f ns lies above the early need %+.4f ns"
                             % (arc.pin, table, need["late"], need["early"]))
        if (args.role != "fast" and "late" in need) or "early" not in need:
            shift = least
        else:
            shift = most
        shifts.append((arc.tables[table], shift))
    return shifts, conflicts


for attempt in range(4):
    model = Liberty(args.lib)
    layout = model_timing(args.lib, args.work, "%s_parent%d" % (name, attempt), [args.cells], args.sdc,
                          args.threads)
    rows = compare(model, database, layout)
    shifts, conflicts = margins(rows)
    own = [row["optimism"] for row in rows if row["optimism"] is not None and (
        row["kind"] in CHECK_TYPES or (row["side"] == "max") == (args.role != "fast"))]
    print("round %d: worst optimism %+.4f ns, most pessimism %+.4f ns over %d tables"
          % (attempt + 1, max(own), -min(own), len(shifts)))
    if max(own) <= 2 * args.step:
        break
    if attempt == 3:
        fail("%s has not settled after three rounds" % args.lib)
    moved = [(index, shift) for index, shift in shifts if abs(shift) > 1e-9]
    for index, shift in moved:
        model.shift(index, shift)
    model.write(args.lib)

for text in conflicts:
    print("Note: " + text)

# PIN LIMITS
# An output takes the limits of the cell that drives it. The parent adds the pin's capacitance, which
# holds the wire inside, to the load that it checks, so that limit is the cell's own. An input takes
# the tightest limit of the cells that its net drives, less the slew that the wire inside adds.
limits, defaults = pin_limits([args.cells] + args.macros)
model = Liberty(args.lib)
written = 0
for pin in model.signal_ports():
    if pin not in database["ports"]:
        continue
    direction, port_slew = database["ports"][pin]
    if direction == "output" and pin in database["drivers"]:
        transition, capacitance = limits.get(database["drivers"][pin], (None, None))
        if capacitance is not None:
            model.add_pin_attribute(pin, "max_capacitance", capacitance)
            written += 1
        if transition is not None:
            model.add_pin_attribute(pin, "max_transition", transition)
            written += 1
    elif direction == "input" and pin in database["sinks"]:
        bounds = []
        for cell, sink, slew in database["sinks"][pin]:
            transition = limits.get((cell, sink), (defaults.get(cell, (None, None))[0], None))[0]
            if transition is not None:
                bounds.append(transition - max(0.0, (slew or 0.0) - (port_slew or 0.0)))
        if bounds:
            model.add_pin_attribute(pin, "max_transition", min(bounds))
            written += 1

# LEAKAGE
scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
if model.leakage_unit is None or model.leakage_unit[1] not in scale:
    fail("%s gives no leakage_power_unit that this script knows" % args.lib)
unit = model.leakage_unit[0] * scale[model.leakage_unit[1]]
model.add_cell_attribute("cell_leakage_power", database["leakage"] / unit)
model.write(args.lib)
print("%s: %d pin limits, leakage %.4g W, derates late %.2f early %.2f" % (args.lib, written, database["leakage"], late, early))
