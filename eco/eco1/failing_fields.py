#!/usr/bin/env python3
# Failing fields of a bench run

import argparse
import re
import sys
from pathlib import Path

FIELDS = ("boundary", "revision")
SHOWN_PER_FIELD = 3

FAILURE = re.compile(r"^BENCH FAIL cycle \d+: (.*)$")
RECORD = re.compile(r"^cycle (\d+) cl_valid/cl_data expected ([01])/([0-9a-f]{32}) got ([01x])/([0-9a-fxz]{32})$")
RECORD_BIT = re.compile(r"^cycle (\d+) record bit 126 \(boundary\) expected ([01]) got ([01xz])")
# The frozen bench pads its optional " or slverr 1" with spaces
READ = re.compile(r"^APB read 0x([0-9a-f]{3}) expected rdata 0x([0-9a-f]{8}) \(mask 0x([0-9a-f]{8})\) "
                  r"slverr ([01])\s+got rdata 0x([0-9a-fxz]{8}) slverr ([01xz])$")
READ_REVISION = re.compile(r"^APB read 0x([0-9a-f]{3}) ID bits 31:28 \(revision\) expected (\d+) got (\d+)$")
REVISION_MASK = 0xF0000000


def judge(message):
    """Returns (field, short line) when the failure differs only in bit 126 of a record or in the
    revision field of an ID read, and (None, message) otherwise."""
    found = RECORD_BIT.match(message)
    if found:
        return "boundary", f"cycle {found[1]}: record bit 126 expected {found[2]} got {found[3]}"

    found = READ_REVISION.match(message)
    if found:
        return "revision", f"ID read 0x{found[1]}: bits 31:28 expected {found[2]} got {found[3]}"

    # Records and reads of a bench that does not name the field
    found = RECORD.match(message)
    if found and found[2] == found[4] and "x" not in found[5] and "z" not in found[5]:
        expected = int(found[3], 16)
        got = int(found[5], 16)
        if expected ^ got == 1 << 126:
            return "boundary", f"cycle {found[1]}: record bit 126 expected {expected >> 126 & 1} got {got >> 126 & 1}"

    found = READ.match(message)
    if found and int(found[1], 16) & 0xFFC == 0 and found[4] == found[6] and not re.search("[xz]", found[5]):
        expected = int(found[2], 16)
        got = int(found[5], 16)
        difference = (expected ^ got) & int(found[3], 16)
        if difference and not difference & ~REVISION_MASK:
            return "revision", f"ID read 0x{found[1]}: bits 31:28 expected {expected >> 28} got {got >> 28}"
    return None, message


def main():
    parser = argparse.ArgumentParser(description="Check that a bench run failed only at the named fields.")
    parser.add_argument("log", type=Path)
    parser.add_argument("--expect", action="append", choices=FIELDS, required=True,
                        help="a field that must fail at least once")
    parser.add_argument("--allow", action="append", choices=FIELDS, default=[],
                        help="a field that may fail as well")
    args = parser.parse_args()
    name = args.log.stem

    # Read the run's failures
    if not args.log.is_file():
        print(f"{name}: FAIL no log {args.log}")
        return 1
    lines = args.log.read_text(errors="replace").splitlines()
    if not any(line.startswith("clu_tb: test ") for line in lines):
        print(f"{name}: FAIL the bench did not start, see {args.log}")
        return 1
    messages = [found[1] for found in map(FAILURE.match, lines) if found]

    # Sort them by field
    shown = {field: [] for field in FIELDS}
    counts = {field: 0 for field in FIELDS}
    others = []
    for message in messages:
        field, short = judge(message)
        if field is None:
            others.append(short)
            continue
        counts[field] += 1
        if len(shown[field]) < SHOWN_PER_FIELD:
            shown[field].append(short)
    for field in FIELDS:
        for short in shown[field]:
            print(f"  {name} {short}")
    for message in others[:SHOWN_PER_FIELD]:
        print(f"  {name} other failure: {message[:110]}")

    # Judge them
    problems = [f"no failure at the {field} field" for field in args.expect if not counts[field]]
    allowed = set(args.expect) | set(args.allow)
    problems += [f"{counts[field]} failures at the {field} field" for field in FIELDS
                 if counts[field] and field not in allowed]
    if others:
        problems.append(f"{len(others)} failures at other fields")
    summary = ", ".join(f"{counts[field]} at {field}" for field in FIELDS)
    if problems:
        print(f"{name}: FAIL {'; '.join(problems)} ({len(messages)} failures: {summary})")
        return 1
    print(f"{name}: failed as expected ({len(messages)} failures: {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
