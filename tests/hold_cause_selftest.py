#!/usr/bin/env python3
"""Hold cause classifier on good and bad endpoint reports."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CASES = Path("tests/cases/hold_cause")
GOOD_CELLS = {"untimed": 1, "not needed": 2, "repair margin": 1, "port least delay": 2, "tree spread": 1,
              "macro hold time": 2, "short path, leaf": 1, "short path": 1}


def classify(report):
    result = subprocess.run([sys.executable, "scripts/hold_cause.py", str(report)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the empty report")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "empty.rpt").write_text("")
    failures = 0

    # Expect the good report to pass with its cells in the classes written into it
    status, output = classify(CASES / "good.rpt")
    counts = {}
    for line in output.splitlines():
        row = re.match(r"^(\D+?)\s+(\d+)\s+(\d+)\s", line)
        if row and row.group(1) in GOOD_CELLS:
            counts[row.group(1)] = int(row.group(2))
    if status == 0 and counts == GOOD_CELLS:
        print("pass  good report: every class holds the cells expected")
    else:
        print(f"MISS  good report: exit {status}, cells by class {counts}\n{output}")
        failures += 1

    # Expect each bad report to fail with its reason
    bad = ((CASES / "wrong_count.rpt", "header counts 12"), (CASES / "unparsed_line.rpt", "line 8 has 24 fields"),
           (work / "empty.rpt", "is empty"), (work / "missing.rpt", "cannot read"))
    for report, reason in bad:
        status, output = classify(report)
        if status == 1 and reason in output:
            print(f"pass  {report.name}: the classifier fails ({reason})")
        else:
            print(f"MISS  {report.name}: exit {status}, expected exit 1 with '{reason}'\n{output}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
