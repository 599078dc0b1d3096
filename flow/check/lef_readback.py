import os
import re
import sys

import odb
from openroad import Tech

ANTENNA = r"(ANTENNA(?:PARTIALMETALAREA|PARTIALCUTAREA|DIFFAREA|GATEAREA)) ([\d.]+)(?: LAYER (\S+))?"


def pin_figures(path, macro):
    text = open(path).read()
    body = re.search(rf"\nMACRO {re.escape(macro)}\n(.*?)\nEND {re.escape(macro)}", text, re.S)
    if not body:
        sys.exit(f"FAIL {macro}: no MACRO {macro} in {path}")
    figures = {}
    for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body.group(1), re.S):
        head = re.split(r"\n\s*PORT\b", pin_body)[0]
        figures[pin] = sorted((word, layer, float(value)) for word, value, layer in re.findall(ANTENNA, head))
    return figures


# OpenROAD writes six significant digits.
def same(given, read):
    return read is not None and len(given) == len(read) and all(
        a[:2] == b[:2] and abs(a[2] - b[2]) <= max(1e-4, 1e-5 * a[2]) for a, b in zip(given, read))


level, lef, written = os.environ["READBACK_LEVEL"], os.environ["READBACK_LEF"], os.environ["READBACK_OUT"]
tech = Tech()
for path in os.environ["READBACK_LIBRARY"].split():
    tech.readLef(path)
tech.readLef(lef)
master = tech.getDB().findMaster(level)
if master is None:
    sys.exit(f"FAIL {level}: OpenROAD read no {level} from {lef}")
odb.write_lef(master.getLib(), written)

given, read = pin_figures(lef, level), pin_figures(written, level)
failed = 0
for pin, figures in sorted(given.items()):
    if not same(figures, read.get(pin)):
        print(f"FAIL {level}: pin {pin} reads back as {read.get(pin)}, the abstract gives {figures}")
        failed += 1
lines = sum(len(figures) for figures in given.values())
print(f"{level}: OpenROAD read {lines} antenna figures of {len(given)} pins from {lef}, {failed} pins differ")
sys.exit(1 if failed or lines == 0 else 0)
