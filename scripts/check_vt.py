#!/usr/bin/env python3
"""Threshold-voltage mix of a layout."""

import argparse
import collections
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--max-slvt", type=float, default=0.25, help="largest share of SLVT instances")
    parser.add_argument("def_file")
    args = parser.parse_args()

    # Count the logic instances of each flavour
    text = Path(args.def_file).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"check_vt: {args.def_file} has no COMPONENTS section")
        return 2
    counts = collections.Counter()
    for line in section.group(2).splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        match = VT_SUFFIX.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: no cells of the kit in {args.def_file}")
        return 2

    share = counts["SL"] / total
    print(f"check_vt: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({100 * share:.1f}%)")
    if share > args.max_slvt:
        print(f"check_vt: SLVT share above {100 * args.max_slvt:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
