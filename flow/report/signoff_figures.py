#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Verdict, figures and check items of a sign-off report.")
    parser.add_argument("report")
    parser.add_argument("--items", nargs="*", default=["*"], help="check/item patterns to list")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_figures: can't read {args.report}: {error}")

    checks = report.get("checks", {})
    passed = [name for name, check in checks.items() if check.get("status") == "pass"]
    print(f"verdict {report.get('verdict')} {report.get('name')}: {len(passed)} of {len(checks)} checks passed, "
          f"release {report.get('release')}")
    for name, check in checks.items():
        if check.get("status") != "pass":
            print(f"check {name}: {check.get('status')}")
    for name, value in report.get("figures", {}).items():
        print(f"figure {name} {value}")
    for name, check in checks.items():
        for item in check.get("items", []):
            key = f"{name}/{item.get('name')}"
            if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.items):
                print(f"item {key} {item.get('status')}: {item.get('text')}")


if __name__ == "__main__":
    main()
