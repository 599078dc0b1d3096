"""Fails unless a sign-off run's report lists each named file among its inputs with the file's
present SHA-256, so that a check that reads the run's parasitics or constraints judges the same
database."""
import hashlib
import json
import sys


def main(argv):
    if len(argv) < 3:
        print("usage: signoff_inputs.py REPORT.json FILE...")
        return 2
    report_path = argv[1]
    try:
        with open(report_path) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {report_path}: no inputs read ({error})")
        return 1
    failed = 0
    for path in argv[2:]:
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        recorded = inputs.get(path)
        if recorded is None:
            print(f"FAIL {path}: not an input of the run in {report_path}")
            failed += 1
        elif recorded != digest:
            print(f"FAIL {path}: changed since the run in {report_path}")
            failed += 1
        else:
            print(f"PASS {path}: input of the run in {report_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
