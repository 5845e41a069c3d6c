#!/usr/bin/env python3
"""GDS of the routed layout, merged with the layouts of its cells."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

MACRO_LINE = re.compile(r"^\s*MACRO\s+(\S+)", re.M)


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(MACRO_LINE.findall(Path(path).read_text(errors="replace")))
    return names


def used_cells(layout, top):
    return {layout.cell(index).name for index in top.called_cells()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of the cells that have no layout, such as fake.*")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the DEF with the platform's reader settings and the LEFs given by full path
    # The technology file names its LEF relative to the DEF's folder, which would drop the vias here.
    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Empty the abstracts of the library cells, so that their layouts take their place
    macros = lef_macros(args.lef)
    cleared = 0
    for name in used_cells(layout, top) & macros:
        layout.cell(name).clear()
        cleared += 1
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Fail on a used cell that got no layout, unless it is allowed to stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(
        name for name in used_cells(layout, top) & macros if layout.cell(name).is_empty()
    )
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in missing:
            print(f"gds: {name} has no layout and stays empty")
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {' '.join(missing[:5])}")

    # Write the design's own tree alone
    result = kdb.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    result.write(args.out)
    print(f"gds: {cleared} cell layouts placed, written {args.out}")


if __name__ == "__main__":
    main()
