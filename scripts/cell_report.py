#!/usr/bin/env python3
"""Cell count of a netlist by unit."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Count instances by the first level of their name
    counts = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            unit = unit_of(name)
            counts[unit] += 1
            if cell.startswith(("DFF", "SDF", "ASYNC")):
                flops[unit] += 1
            if cell.startswith(("fakeram", "fakeregfile")):
                macros[unit] += 1
    if not counts:
        sys.exit(f"cell_report: no instances found in {args.netlist}")

    # Write the table, largest unit first
    rows = [f"{'unit':24} {'cells':>8} {'flops':>8} {'macros':>6}"]
    for unit, count in counts.most_common():
        rows.append(f"{unit:24} {count:8d} {flops[unit]:8d} {macros[unit]:6d}")
    rows.append(f"{'total':24} {sum(counts.values()):8d} {sum(flops.values()):8d} {sum(macros.values()):6d}")
    with open(args.out, "w") as out:
        out.write("\n".join(rows) + "\n")
    print("\n".join(rows[:25] + rows[-1:] if len(rows) > 26 else rows))


if __name__ == "__main__":
    main()
