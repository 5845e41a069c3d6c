#!/usr/bin/env python3
"""Failing endpoints of a timing report by unit."""

import argparse
import collections
import re
import sys

ROW = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+\((VIOLATED|MET)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="end-format report of the worst path to each endpoint")
    args = parser.parse_args()

    # Sum the failing endpoints of each unit
    failing = collections.defaultdict(list)
    rows = 0
    with open(args.endpoints) as report:
        for line in report:
            match = ROW.match(line.strip())
            if not match:
                continue
            rows += 1
            if match.group(5) == "VIOLATED":
                endpoint = match.group(1)
                unit = endpoint.split(".", 1)[0] if "." in endpoint else "(ports)"
                failing[unit].append((float(match.group(4)), endpoint))
    if rows == 0:
        print(f"timing_by_unit: no endpoint rows in {args.endpoints}")
        return 2

    print(f"{'unit':20} {'failing':>8} {'worst ps':>9}  worst endpoint")
    for unit, ends in sorted(failing.items(), key=lambda item: min(item[1])[0]):
        slack, endpoint = min(ends)
        print(f"{unit:20} {len(ends):8d} {slack:9.1f}  {endpoint}")
    print(f"timing_by_unit: {sum(len(ends) for ends in failing.values())} failing of {rows} endpoints listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
