#!/usr/bin/env python3
"""Job file of the equivalence check."""

import argparse
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    boxes = f"{args.reference}.boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constants))
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        # Several clocks: crossings and glitches are left to the crossing checks
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted([args.hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"equivalence: job in {args.out}")


if __name__ == "__main__":
    main()
