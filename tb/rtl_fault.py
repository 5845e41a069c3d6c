#!/usr/bin/env python3
# RTL copy with one line changed, for the self-tests of the testbenches

import argparse
import json
import re
import sys
from pathlib import Path


def prepare(case, out, files):
    target = Path(case["file"]).resolve()
    lines = target.read_text().splitlines()

    # Replace the one line that holds the statement, or its numbered occurrence, keeping its indent
    found = [index for index, line in enumerate(lines) if line.strip() == case["replace"]]
    occurrence = case.get("occurrence")
    if occurrence is None and len(found) != 1:
        sys.exit(f"fault: {len(found)} lines '{case['replace']}' in {case['file']}, expected 1")
    if occurrence is not None and not 1 <= occurrence <= len(found):
        sys.exit(f"fault: {len(found)} lines '{case['replace']}' in {case['file']}, no occurrence {occurrence}")
    changed = found[0] if occurrence is None else found[occurrence - 1]
    line = lines[changed]
    lines[changed] = line[:len(line) - len(line.lstrip())] + case["with"]
    print(f"fault: {case['description']}, line {changed + 1} of {case['file']} changed")

    # List the changed copy in place of the original
    out.mkdir(parents=True, exist_ok=True)
    copy = out / target.name
    copy.write_text("\n".join(lines) + "\n")
    listed = [str(copy) if Path(path).resolve() == target else path for path in files]
    if str(copy) not in listed:
        sys.exit(f"fault: {case['file']} is not in {files}")
    (out / "files.f").write_text("\n".join(listed) + "\n")


def judge(case, log):
    if not log.exists():
        print(f"MISS  {case['description']}: no log {log}")
        return 1
    lines = log.read_text(errors="replace").splitlines()
    ending = [line for line in lines if not line.startswith("- ")]
    if ending and ending[-1] == case.get("passed", "BENCH PASS"):
        print(f"MISS  {case['description']}: the run passed, see {log}")
        return 1
    hits = [line for line in lines if re.search(case["expected"], line)]
    if not hits:
        print(f"MISS  {case['description']}: the run failed without '{case['expected']}', see {log}")
        return 1
    print(f"pass  {case['description']}: {hits[0]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write an RTL copy with one line changed, or judge its run.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", help="folder of the copy and its file list")
    parser.add_argument("--files", help="file list of the good run")
    parser.add_argument("--field", help="print one field of the case")
    parser.add_argument("--judge", help="log of the run on the copy")
    args = parser.parse_args()
    case = json.loads(Path(args.case).read_text())
    if args.field:
        print(case[args.field])
        return 0
    if args.judge:
        return judge(case, Path(args.judge))
    if not args.out or not args.files:
        sys.exit("fault: give --out and --files, --field or --judge")
    prepare(case, Path(args.out).resolve(), Path(args.files).read_text().split())
    return 0


if __name__ == "__main__":
    sys.exit(main())
