#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The scan data inputs of the first two scan flops in the file trade nets.
source, spoiled = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
pins = [match for match in re.finditer(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", text)]
first = pins[0]
second = next(match for match in pins[1:] if match[1] != first[1])
text = (text[:first.start(1)] + second[1] + text[first.end(1):second.start(1)] + first[1] + text[second.end(1):])
spoiled.write_text(text)
print(f"Swapped the scan inputs {first[1].strip()} and {second[1].strip()}")
