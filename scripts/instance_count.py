#!/usr/bin/env python3
"""Placed instances of a DEF by kind."""

import argparse
import re
import sys
from pathlib import Path

KINDS = [
    ("spare cells", re.compile(r"^spare_g\d+_")),
    ("taps and row ends", re.compile(r"^(TAP_|PHY_EDGE_ROW_)")),
    ("fillers", re.compile(r"^FILLER_")),
    ("clock tree", re.compile(r"^(clkbuf_|macro_clock_buffer_|gated_clock_buffer)")),
    ("hold cells", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair cells", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_length|fanout)\d+$")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the area of each kind")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]) * float(words[3])

    text = Path(args.def_file).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"instance_count: no COMPONENTS section in {args.def_file}")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        sys.exit(f"instance_count: COMPONENTS declares {section.group(1)} entries, {len(entries)} were read")
    names = [name for name, _ in entries]
    counts = {kind: 0 for kind, _ in KINDS}
    counts["function cells"] = 0
    areas = {kind: 0.0 for kind in counts}
    for name, master in entries:
        if master not in sizes:
            sys.exit(f"instance_count: no LEF size for {master}")
        for kind, pattern in KINDS:
            if pattern.match(name):
                break
        else:
            kind = "function cells"
        if sizes[master] > 50.0:
            continue
        counts[kind] += 1
        areas[kind] += sizes[master]

    order = ["function cells", "port buffers", "repair cells", "hold cells", "clock tree", "taps and row ends",
             "spare cells"]
    print(f"{'kind':20s} {'instances':>10s} {'area um2':>10s}")
    for kind in order:
        print(f"{kind:20s} {counts[kind]:10,d} {areas[kind]:10.1f}")
    cells = sum(counts[kind] for kind in order)
    area = sum(areas[kind] for kind in order)
    print(f"{'standard cells':20s} {cells:10,d} {area:10.1f}")
    print(f"{'less spare cells':20s} {cells - counts['spare cells']:10,d} {area - areas['spare cells']:10.1f}")
    print(f"{'fillers':20s} {counts['fillers']:10,d} {areas['fillers']:10.1f}")
    print(f"spare cells: {100 * areas['spare cells'] / (area - areas['spare cells']):.2f}% of the area of the other standard cells")


if __name__ == "__main__":
    main()
