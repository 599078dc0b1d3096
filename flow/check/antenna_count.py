"""Reads the report of the strict antenna deck (a KLayout marker database) and fails on any
marker, listing the count of each rule. A missing or unreadable report fails too.

Usage: antenna_count.py REPORT.lyrdb [LABEL]
"""
import collections
import sys
import xml.etree.ElementTree as ET


def main(path, label):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL {label}: report {path} unreadable: {error}")
        return 2
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"FAIL {label}: report {path} has no categories or items section")
        return 2
    rules = [c.findtext("name") for c in categories.findall("category")]
    if not rules:
        print(f"FAIL {label}: report {path} names no rule, so the deck did not run")
        return 2
    counts = collections.Counter(i.findtext("category", "").strip("'") for i in items.findall("item"))
    for rule, count in sorted(counts.items()):
        print(f"FAIL {label}: {rule} {count} markers")
    if counts:
        print(f"ANTENNA FAIL {label}: {sum(counts.values())} markers over {len(rules)} rules")
        return 1
    print(f"ANTENNA PASS {label}: 0 markers over {len(rules)} rules")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else sys.argv[1]))
