#!/usr/bin/env python3
"""Split full timing paths into clock, macro access, logic and wire."""

import argparse
import collections
import re
import statistics
import sys

ROW = re.compile(r"^\s*(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+(?:[\^v]\s+)?(.+?)\s*$")
PIN = re.compile(r"^(\S+?)(?:/(\S+))?\s+\((\S+)\)$")
MACRO = re.compile(r"^fake(ram|regfile)")
HOLD_CELL = re.compile(r"^hold\d+$")
LEAF = re.compile(r"^clkbuf_leaf_\S+$|^macro_clock_buffer_\d+$|^gated_clock_buffer\S*$")


class Unparsed(Exception):
    pass


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(ports)"


def read_paths(path):
    """Yield the text of each path in a report."""
    lines = []
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:") and lines:
                yield lines
                lines = []
            lines.append(line.rstrip("\n"))
    if lines and lines[0].startswith("Startpoint:"):
        yield lines


def split_path(lines):
    """Sum each part of one path from its rows."""
    header = "\n".join(lines[:8])
    start = re.search(r"^Startpoint: (\S+)", header, re.M)
    end = re.search(r"^Endpoint: (\S+)", header, re.M)
    kind = re.search(r"^Path Type: (max|min)", header, re.M)
    slack_line = next((line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)), None)
    if not (start and end and kind and slack_line):
        raise Unparsed(f"path without start, end, type or slack: {lines[:3]}")
    result = collections.OrderedDict(
        start=start.group(1), end=end.group(1), check="setup" if kind.group(1) == "max" else "hold",
        slack=float(slack_line.split()[0]), launch_clock=0.0, capture_clock=0.0, macro=0.0, logic=0.0,
        wire=0.0, hold_cells=0.0, external=0.0, constraint=0.0, uncertainty=0.0, pessimism=0.0,
        launch_leaf="", capture_leaf="", port=None)
    result["unit"] = unit_of(end.group(1)) if unit_of(end.group(1)) != "(ports)" else unit_of(start.group(1))

    # Walk the arrival rows, then the required rows
    # On the data path a row on a new instance is its input pin, and its increment is wire; the
    # next row on the same instance is its output, and its increment is the cell's delay.
    section = "launch"
    start_instance = start.group(1)
    end_instance = end.group(1)
    previous = None
    started = False
    for line in lines:
        if "data arrival time" in line:
            section = "required"
            continue
        if line.startswith("---") or "data required time" in line or "slack (" in line:
            continue
        row = ROW.match(line)
        if not row:
            continue
        increment, description = float(row.group(1)), row.group(3)
        if description.startswith("clock ") and ("edge" in description or "source latency" in description):
            continue
        if description == "clock uncertainty":
            result["uncertainty"] += increment
            continue
        if description == "clock reconvergence pessimism":
            result["pessimism"] += increment
            continue
        if description.startswith("library ") and description.endswith(" time"):
            result["constraint"] += increment
            continue
        if description in ("max_delay", "min_delay"):
            result["bound"] = increment
            continue
        if description in ("input external delay", "output external delay"):
            result["external"] += increment
            continue
        if description.startswith("clock network delay"):
            result["launch_clock" if section == "launch" else "capture_clock"] += increment
            continue
        pin = PIN.match(description)
        if not pin:
            raise Unparsed(f"row not understood: {line}")
        instance, pin_name, master = pin.groups()
        if section == "required":
            result["capture_clock"] += increment
            if pin_name in ("Y", "GCLK") and LEAF.match(instance):
                result["capture_leaf"] = instance
            continue
        if not started:
            if instance == start_instance:
                started = True
                if pin_name is None:
                    result["external"] += increment
                    result["port"] = instance
                else:
                    result["launch_clock"] += increment
                previous = instance
                continue
            result["launch_clock"] += increment
            if pin_name in ("Y", "GCLK") and LEAF.match(instance):
                result["launch_leaf"] = instance
            continue
        if instance != previous or pin_name is None:
            result["wire"] += increment
            if pin_name is None:
                result["port"] = instance
            if instance == end_instance:
                result["end_master"] = master
        elif MACRO.match(master):
            result["macro"] += increment
        else:
            result["logic"] += increment
            if HOLD_CELL.match(instance):
                result["hold_cells"] += increment
        previous = instance
    if not started:
        raise Unparsed(f"no startpoint row in the path from {start_instance}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output in full_clock_expanded format with input pins")
    parser.add_argument("--count", type=int, default=5, help="paths to list")
    parser.add_argument("--summary", action="store_true", help="statistics over every path instead of a list")
    parser.add_argument("--internal", action="store_true", help="only paths that neither start nor end at a port")
    args = parser.parse_args()

    paths = []
    try:
        for lines in read_paths(args.report):
            paths.append(split_path(lines))
    except (OSError, Unparsed) as error:
        print(f"path_split: cannot read {args.report}: {error}")
        return 2
    if not paths:
        print(f"path_split: no path in {args.report}")
        return 2
    paths.sort(key=lambda path: path["slack"])
    print(f"path_split: {len(paths)} paths in {args.report}", flush=True)
    if args.internal:
        paths = [path for path in paths if path["port"] is None]
        print(f"path_split: {len(paths)} of them inside the block", flush=True)

    if not args.summary:
        print(f"{'slack':>7} {'unit':18} {'launch':>7} {'macro':>7} {'logic':>7} {'wire':>7} {'capture':>8} "
              f"{'constr':>7} {'extern':>7}  start -> end")
        for path in paths[:args.count]:
            print(f"{path['slack']:7.1f} {path['unit']:18} {path['launch_clock']:7.1f} {path['macro']:7.1f} "
                  f"{path['logic']:7.1f} {path['wire']:7.1f} {path['capture_clock']:8.1f} {path['constraint']:7.1f} "
                  f"{path['external']:7.1f}  {path['start']} -> {path['end']}")
        return 0

    # Statistics of every path, for the study of the scan links
    def spread(key, selected):
        values = [path[key] for path in selected]
        return f"{key:14} mean {statistics.mean(values):7.1f}  min {min(values):7.1f}  max {max(values):7.1f}"

    padded = [path for path in paths if path["hold_cells"] > 0]
    same_leaf = [path for path in paths if path["launch_leaf"] and path["launch_leaf"] == path["capture_leaf"]]
    print(f"paths {len(paths)}, with hold cells {len(padded)}, launch and capture on one leaf {len(same_leaf)}")
    for selected, name in ((paths, "all"), (padded, "with hold cells"), (same_leaf, "one leaf")):
        if not selected:
            continue
        print(f"-- {name} ({len(selected)})")
        for key in ("slack", "launch_clock", "capture_clock", "pessimism", "constraint", "uncertainty", "logic",
                    "hold_cells", "wire"):
            print("   " + spread(key, selected))
        skew = [path["capture_clock"] + path["pessimism"] - path["launch_clock"] for path in selected]
        print(f"   {'skew less CRPR':14} mean {statistics.mean(skew):7.1f}  min {min(skew):7.1f}  max {max(skew):7.1f}")
        need = [path["constraint"] + path["uncertainty"] + path["capture_clock"] + path["pessimism"]
                - path["launch_clock"] - path["logic"] + path["hold_cells"] - path["wire"] for path in selected]
        print(f"   {'need for cells':14} mean {statistics.mean(need):7.1f}  min {min(need):7.1f}  max {max(need):7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
