import argparse
import glob
import os
import re
import sys

# Worst slack by clock from the top's sign-off session (slack_by_clock.tcl) beside the flat
# timing check's, as an RST table.
parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="folder of slack_by_clock.tcl outputs, MODE_CORNER.txt")
parser.add_argument("--flat", required=True, help="folder of the flat timing check's MODE_CORNER.log")
args = parser.parse_args()

line_pattern = re.compile(r"^(?:\S+ )?(\w+)\s+(setup|hold)\s+(.+?)\s+WNS\s+(-?[\d.]+) ns at (\S+)")


def read(path):
    figures = {}
    for line in open(path):
        match = line_pattern.match(line.replace("PASS ", "").replace("FAIL ", ""))
        if match:
            mode, check, label, slack, pin = match.groups()
            figures[(check, label.strip())] = (float(slack), pin)
    return figures


rows = []
missing = []
for path in sorted(glob.glob(os.path.join(args.top, "*.txt"))):
    stem = os.path.basename(path)[:-4]
    mode, corner = stem.split("_", 1)
    flat_path = os.path.join(args.flat, "%s_%s.log" % (mode, corner.split("_")[0]))
    if not os.path.isfile(flat_path):
        missing.append(stem)
        continue
    top = read(path)
    flat = read(flat_path)
    if not top or not flat:
        missing.append(stem)
        continue
    for key in sorted(set(top) | set(flat)):
        check, label = key
        if "max_delay" in label or "recovery" in label or "removal" in label:
            continue
        top_slack = "%+.3f" % top[key][0] if key in top else "-"
        flat_slack = "%+.3f" % flat[key][0] if key in flat else "-"
        rows.append((mode, corner, check, label, top_slack, flat_slack))
if missing or not rows:
    print("by-clock comparison could not be made for: %s" % " ".join(missing or ["any run"]))
    sys.exit(1)
widths = [6, 16, 5, 8, 9, 9]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(name.ljust(width) for name, width in zip(["Mode", "Corner", "Check", "Clock", "Top (ns)", "Flat (ns)"], widths)))
print(rule)
for row in rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
print(rule)
