#!/usr/bin/env python3
"""Test of the macro library."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

WITHDRAWN_SHAPES = {"fakeram_256x64"}
CASES = Path("tests/cases/platform")


def withdrawn_in_list(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0])
    return sorted(names & WITHDRAWN_SHAPES)


def link(command, tech_lef, macro_list, netlist, top, work):
    script = work / f"link_{top}.tcl"
    lines = [f"read_lef {tech_lef}"]
    for line in Path(macro_list).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, lef, lib = line.split()[:3]
            lines.append(f"read_lef {lef}")
            lines.append(f"read_liberty {lib}")
    lines += [f"read_verilog {netlist}", f"link_design {top}", "puts \"link: done\""]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(shlex.split(command) + [str(script)], capture_output=True, text=True, timeout=600)
    (work / f"link_{top}.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0 and "link: done" in result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="built macro list")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layout", required=True, help="command that runs a layout script and exits")
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # Withdrawn shapes in the built list and folder, and in a bad list
    print("check_platform: withdrawn shapes in the built list", flush=True)
    found = withdrawn_in_list(args.list)
    copies = [path.name for path in Path(args.list).parent.rglob("*") if path.stem in WITHDRAWN_SHAPES]
    if found or copies:
        failures.append(f"built library holds {' '.join(found + copies)}")
    if withdrawn_in_list(CASES / "withdrawn.list") != sorted(WITHDRAWN_SHAPES):
        failures.append("the list check missed the withdrawn shape in tests/cases/platform/withdrawn.list")

    # A released shape links and the withdrawn one does not
    print("check_platform: linking a netlist with a released shape", flush=True)
    if not link(args.layout, args.tech_lef, args.list, CASES / "released_macro.v", "released_macro", work):
        failures.append(f"a netlist with fakeram7_128x64 did not link, see {work}/link_released_macro.log")
    print("check_platform: linking a netlist with the withdrawn shape", flush=True)
    if link(args.layout, args.tech_lef, args.list, CASES / "withdrawn_macro.v", "withdrawn_macro", work):
        failures.append(f"a netlist with fakeram_256x64 linked, see {work}/link_withdrawn_macro.log")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_platform: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
