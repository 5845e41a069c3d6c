#!/usr/bin/env python3
"""Output port removal from a flat netlist."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True, help="output port, a bus named without its bits")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    port = re.escape(args.port)

    # Turn the declaration into a wire and take the name off the port list
    text, declarations = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?){port}\s*;", rf"\1wire\2{args.port};", text, flags=re.M)
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if declarations != 1 or not header:
        print(f"remove_port: no output {args.port} in {args.netlist}")
        return 2
    ports = [name.strip() for name in header.group(1).split(",")]
    if args.port not in ports:
        print(f"remove_port: {args.port} is not in the port list of {args.netlist}")
        return 2
    kept = ",\n    ".join(name for name in ports if name != args.port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    Path(args.out).write_text(text)
    print(f"remove_port: {args.port} taken off {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
