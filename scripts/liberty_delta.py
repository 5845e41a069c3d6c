#!/usr/bin/env python3
"""Compare two Liberty views of the block pin by pin."""

import argparse
import bisect
import fnmatch
import re
import statistics
import sys
from pathlib import Path

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

# Port groups of the integration notes, first match wins
GROUPS = [
    ("cl_data, cl_valid, clock to output", ["cl_data*", "cl_valid"]),
    ("halo_*_tx_*, clock to output", ["halo_*_tx_*"]),
    ("halo_*_rx_*, setup and hold", ["halo_*_rx_*"]),
    ("rx*, setup and hold", ["rx*"]),
    ("apb_addr, apb_wdata, apb_sel, apb_write, apb_enable", ["apb_addr*", "apb_wdata*", "apb_sel", "apb_write", "apb_enable"]),
    ("apb_rdata, apb_ready, apb_slverr, clock to output", ["apb_rdata*", "apb_ready", "apb_slverr"]),
    ("scan_in, scan_en", ["scan_in*", "scan_en"]),
    ("scan_out", ["scan_out*"]),
    ("rst_n, presetn, test_mode, sector_id", ["rst_n", "presetn", "test_mode", "sector_id*"]),
    ("clk, pclk", ["clk", "pclk"]),
]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", text)]


def blocks(text, start, keyword):
    """Yield (argument, body, end) of each 'keyword(argument) { ... }' group from start."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1], index
        position = index


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def table_axes(body, template, templates):
    axes = list(templates.get(template, ([], [])))
    for position, name in enumerate(("index_1", "index_2")):
        match = re.search(r"\b" + name + r"\s*\(\s*\"([^\"]*)\"\s*\)", body)
        if match:
            axes[position] = numbers(match.group(1))
    return axes


def read_library(path):
    text = Path(path).read_text()
    templates = {}
    for name, body, _ in blocks(text, 0, "lu_table_template"):
        axes = []
        for index in ("index_1", "index_2"):
            match = re.search(r"\b" + index + r"\s*\(\s*\"([^\"]*)\"\s*\)", body)
            axes.append(numbers(match.group(1)) if match else [])
        templates[name] = tuple(axes)
    pins = {}
    for pin, body, _ in blocks(text, 0, "pin"):
        arcs = {}
        for _, timing, _ in blocks(body, 0, "timing"):
            related = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type") or "combinational"
            for table in DELAY_TABLES:
                for template, table_body, _ in blocks(timing, 0, table):
                    values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                    if not values:
                        raise SystemExit(f"liberty_delta: {path}: pin {pin} {table} has no values")
                    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                    key = (related, kind, table)
                    occurrence = sum(1 for existing in arcs if existing[:3] == key)
                    arcs[key + (occurrence,)] = (table_axes(table_body, template, templates), rows)
        pins[pin] = arcs
    if not pins:
        raise SystemExit(f"liberty_delta: no pin in {path}")
    return pins


def interpolate(axis, values, point):
    if len(axis) < 2:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def value_at(table, first, second):
    (axis_1, axis_2), rows = table
    if len(rows) == 1:
        return interpolate(axis_1 if len(rows[0]) == len(axis_1) else axis_2, rows[0], first)
    column = [interpolate(axis_2, row, second) for row in rows]
    return interpolate(axis_1, column, first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old = read_library(args.old)
    new = read_library(args.new)

    # Compare each arc at the new table's smallest index values
    changes = {}
    faults = 0
    arcs = 0
    for pin in sorted(new):
        if pin not in old:
            print(f"liberty_delta: pin {pin} only in {args.new}")
            faults += 1
            continue
        if set(old[pin]) != set(new[pin]):
            print(f"liberty_delta: pin {pin} has other arcs in the two views")
            faults += 1
        largest = None
        for key, table in new[pin].items():
            if key not in old[pin]:
                continue
            (axis_1, axis_2), rows = table
            first = axis_1[0] if axis_1 else 0.0
            second = axis_2[0] if axis_2 else 0.0
            change = value_at(table, first, second) - value_at(old[pin][key], first, second)
            arcs += 1
            if largest is None or abs(change) > abs(largest):
                largest = change
        if largest is not None:
            changes[pin] = largest
    for pin in sorted(set(old) - set(new)):
        print(f"liberty_delta: pin {pin} only in {args.old}")
        faults += 1
    print(f"liberty_delta: {arcs} arcs on {len(changes)} pins compared")

    # Report by port group
    print(f"{'ports':55s} {'pins':>5s} {'median':>8s} {'least':>8s} {'most':>8s}")
    placed = set()
    for name, patterns in GROUPS:
        members = [pin for pin in changes if pin not in placed
                   and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
        placed.update(members)
        if not members:
            continue
        values = [changes[pin] for pin in members]
        print(f"{name:55s} {len(values):5d} {statistics.median(values):+8.1f} {min(values):+8.1f} {max(values):+8.1f}")
    rest = sorted(set(changes) - placed)
    if rest:
        print(f"liberty_delta: pins in no group: {' '.join(rest)}")
        faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
