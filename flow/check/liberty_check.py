import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "deq_port"))
from liberty_view import Liberty, compare, model_timing, run_timing  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--rounding", type=float, default=0.005)
args = parser.parse_args()

label = "%s %s" % (args.level, args.corner)
failures = []


def verdict():
    for line in failures[:40]:
        print("FAIL %s: %s" % (label, line))
    if len(failures) > 40:
        print("FAIL %s: %d more" % (label, len(failures) - 40))
    print("LIBERTY CHECK %s %s" % ("FAIL" if failures else "PASS", label))
    sys.exit(1 if failures else 0)


for path in [args.lib, args.odb, args.spef, args.cells] + args.sdc + args.macros:
    if not os.path.isfile(path):
        failures.append("%s is missing" % path)
if failures:
    verdict()
os.makedirs(args.work, exist_ok=True)

# VIEW SECTIONS
model = Liberty(args.lib)
if model.cell_line is None or not model.arcs:
    failures.append("%s has no cell or no timing arc" % args.lib)
    verdict()
text = "\n".join(model.lines)
if "cell_leakage_power" not in text:
    failures.append("no cell_leakage_power in %s" % args.lib)

# TIMING
try:
    database = run_timing("openroad", os.path.join(args.work, "database.txt"), os.path.join(args.work, "database.log"),
                          [args.cells] + args.macros, args.sdc, model.clocked_pins(), args.threads,
                          odb=args.odb, spef=args.spef)
    layout = model_timing(args.lib, args.work, "parent", [args.cells], args.sdc, args.threads)
except (OSError, RuntimeError, ValueError) as error:
    failures.append(str(error))
    verdict()

# PINS
# An input that drives nothing inside (reg_wdata[31:21] of the top) has no arc and no limit.
unread = sorted(pin for pin, (direction, _) in database["ports"].items()
                if direction == "input" and pin not in database["sinks"])
for pin, (direction, _) in sorted(database["ports"].items()):
    if pin in unread:
        continue
    if pin not in model.pins:
        failures.append("port %s of the database has no pin in the view" % pin)
        continue
    wanted = ["max_transition"] + (["max_capacitance"] if direction == "output" else [])
    for attribute in wanted:
        if (pin, attribute) not in model.limits:
            failures.append("pin %s has no %s" % (pin, attribute))
        elif model.limits[(pin, attribute)] <= 0:
            failures.append("pin %s has %s %.4f" % (pin, attribute, model.limits[(pin, attribute)]))

# ARCS AGAINST THE LAYOUT
rows = compare(model, database, layout)
unjudged = sorted({row["pin"] for row in rows if row["parent"] is None and row["database"] is None})
for row in rows:
    if (row["parent"] is None) != (row["database"] is None):
        failures.append("%s %s %s to %s: slack %s in the parent, %s in the database"
                        % (row["pin"], row["kind"], row["rf"], row["clock"], row["parent"], row["database"]))
covered = {(row["pin"], row["rf"], row["side"]) for row in rows}
for (pin, clock, rf, side), value in sorted(database["slack"].items()):
    if value is not None and (pin, rf, side) not in covered and pin not in model.clocks and pin not in unread:
        failures.append("%s %s %s is timed in the database (slack %.3f ns) and has no arc in the view" % (pin, rf, side, value))

judged = [row for row in rows if row["optimism"] is not None]
worst = {}
for row in judged:
    entry = worst.setdefault(row["pin"], [None, None])
    if entry[0] is None or row["optimism"] > entry[0]["optimism"]:
        entry[0] = row
    if entry[1] is None or row["optimism"] < entry[1]["optimism"]:
        entry[1] = row
    if row["optimism"] > args.rounding:
        failures.append("%s %s %s to %s: optimistic by %.4f ns" % (row["pin"], row["kind"], row["rf"], row["clock"],
                                                                   row["optimism"]))

with open(os.path.join(args.work, "pins.txt"), "w") as file:
    file.write("pin optimism_ns arc pessimism_ns arc\n")
    for pin, (high, low) in sorted(worst.items()):
        file.write("%s %.4f %s/%s %.4f %s/%s\n" % (pin, max(high["optimism"], 0.0), high["kind"], high["rf"],
                                                   max(-low["optimism"], 0.0), low["kind"], low["rf"]))

for group in ("setup", "hold", "recovery", "clock_to_output_late", "clock_to_output_early"):
    members = [row for row in judged if row["kind"].startswith(group)]
    if not members:
        continue
    high = max(members, key=lambda row: row["optimism"])
    low = min(members, key=lambda row: row["optimism"])
    print("%s %-22s %4d tables  optimism from %+.4f ns (%s %s) to %+.4f ns (%s %s)"
          % (label, group, len(members), low["optimism"], low["pin"], low["rf"], high["optimism"], high["pin"], high["rf"]))
if unread:
    print("%s: %d inputs drive nothing inside, not judged: %s" % (label, len(unread), " ".join(unread)))
if unjudged:
    print("%s: %d pins unconstrained in both, not judged: %s" % (label, len(unjudged), " ".join(unjudged)))
verdict()
