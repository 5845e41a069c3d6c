#!/usr/bin/env python3
"""Placed macros of the final layout, as a section of the bank map."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Die edge that a macro edge faces, as a unit vector, and each DEF orientation as a matrix
EDGES = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}
ROLES = (
    (re.compile(r"^u_cell_store\.bank(\d)_event(\d)_half(\d)\."), "bank {0}, event {1}, half {2}"),
    (re.compile(r"^u_rx_align(\d)\.u_fifo\."), "realignment FIFO, stream {0}"),
)
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)


def pin_edges(path, master):
    # Count the signal pins of the master by the macro edge that their shapes lie on
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"macro_table: {path} has no macro {master}")
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(1)).groups())
    edges = collections.Counter()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rects = [[float(value) for value in rect] for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
        if not rects:
            sys.exit(f"macro_table: pin {name} of {master} has no shape")
        gaps = {
            "west": min(rect[0] for rect in rects), "south": min(rect[1] for rect in rects),
            "east": width - max(rect[2] for rect in rects), "north": height - max(rect[3] for rect in rects),
        }
        edges[min(gaps, key=gaps.get)] += 1
    return edges


def facing(edge, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    x, y = EDGES[edge]
    turned = (a * x + b * y, c * x + d * y)
    return next(name for name, vector in EDGES.items() if vector == turned)


def placed_macros(def_file, masters):
    units = None
    statement = ""
    inside = False
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                match = COMPONENT.match(statement.strip())
                statement = ""
                if match and match.group(2) in masters:
                    name, master, x, y, orientation = match.groups()
                    yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation
    sys.exit(f"macro_table: {def_file} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--macro-list", required=True, help="macro list of the platform, with the macro LEFs")
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    args = parser.parse_args()

    # Read the macro LEFs and the placed macros
    for path in (args.def_file, args.macro_list):
        if not Path(path).is_file():
            sys.exit(f"macro_table: missing {path}")
    lefs = {}
    for line in Path(args.macro_list).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            lefs[line.split()[0]] = line.split()[1]
    rows = []
    edges = {}
    for name, master, x, y, orientation in sorted(placed_macros(args.def_file, lefs)):
        if master not in edges:
            edges[master] = pin_edges(lefs[master], master)
        sides = sorted({facing(edge, orientation) for edge in edges[master]})
        role = next((text.format(*pattern.match(name).groups()) for pattern, text in ROLES if pattern.match(name)), None)
        if role is None:
            sys.exit(f"macro_table: {name} ({master}) has no place in the bank map")
        rows.append((name, master, f"{x:.3f}", f"{y:.3f}", orientation, ", ".join(sides), role))
    if not rows:
        sys.exit(f"macro_table: no macro of the list is placed in {args.def_file}")

    # Write the section
    title = "Placed macros"
    lines = [
        title, "-" * len(title), "",
        "This section is generated. It was written by ``scripts/macro_table.py`` from",
        f"the final layout of run {args.run}, and ``make macro-table`` writes it again",
        "from the current final layout. The location is the lower-left corner of the",
        "placed macro, and the pin side is the die edge that the macro's signal pins",
        "face after its orientation.", "",
        ".. list-table::", "   :header-rows: 1", "",
    ]
    header = ("Instance", "Master", "x (um)", "y (um)", "Orientation", "Pin side", "Role")
    for row in [header] + [(f"``{row[0]}``", f"``{row[1]}``") + row[2:] for row in rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    print("\n".join(lines))
    print(f"macro_table: {len(rows)} macros", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
