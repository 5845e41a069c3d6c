#!/usr/bin/env python3
"""Bad-input test of the reset testbench."""

import argparse
import json
import sys
from pathlib import Path


def prepare(case, out, files):
    target = Path(case["file"]).resolve()
    lines = target.read_text().splitlines()

    # Take out the first matching line below the anchor
    anchor = next((index for index, line in enumerate(lines) if line.strip() == case["anchor"]), None)
    if anchor is None:
        sys.exit(f"selftest: no line '{case['anchor']}' in {case['file']}")
    removed = next((index for index in range(anchor + 1, len(lines)) if lines[index].strip() == case["remove"]), None)
    if removed is None:
        sys.exit(f"selftest: no line '{case['remove']}' below '{case['anchor']}' in {case['file']}")
    print(f"selftest: {case['description']}, line {removed + 1} of {case['file']} taken out")
    del lines[removed]

    # List the edited copy in place of the original
    copy = out / target.name
    copy.write_text("\n".join(lines) + "\n")
    listed = [str(copy) if Path(path).resolve() == target else path for path in files]
    if str(copy) not in listed:
        sys.exit(f"selftest: {case['file']} is not in the file list")
    (out / "files.f").write_text("\n".join(listed) + "\n")


def judge(case, log):
    if not log.exists():
        print(f"MISS  no log {log}")
        return 1
    text = log.read_text(errors="replace")
    if case["expected"] in text:
        print(f"pass  {case['description']}: '{case['expected']}' reported")
        return 0
    print(f"MISS  {case['description']}: the run failed without '{case['expected']}'")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", nargs="+", help="file list of the good run")
    parser.add_argument("--judge", help="log of the run on the edited copy")
    args = parser.parse_args()
    case = json.loads(Path(args.case).read_text())
    if args.judge:
        return judge(case, Path(args.judge))
    if not args.files:
        sys.exit("selftest: give --files or --judge")
    prepare(case, Path(args.out).resolve(), args.files)
    return 0


if __name__ == "__main__":
    sys.exit(main())
