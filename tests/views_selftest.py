#!/usr/bin/env python3
"""Bad-input test of the hand-off view check."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

RESULT = re.compile(r"^views: (?:FAIL (\S+): (.*)|(\S+) read, )")
SUMMARY = re.compile(r"^views: FAIL, (\d+) of (\d+) views", re.M)


def drop_net(source, target, net):
    key = None
    skipping = dropped = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if key is None and len(words) == 2 and words[1] == net and words[0][1:].isdigit():
                key = words[0]
            if words[:1] == ["*D_NET"] and words[1] in (net, key):
                skipping = dropped = True
            if not skipping:
                out.write(line)
            elif words[:1] == ["*END"]:
                skipping = False
    if not dropped:
        sys.exit(f"views selftest: {source} has no net {net}")


def apply(fault, views, folder):
    source = views / fault["view"]
    target = folder / fault["view"]
    target.unlink(missing_ok=True)
    kind = fault["fault"]
    if kind == "truncate":
        data = source.read_bytes()
        target.write_bytes(data[: len(data) // 2])
    elif kind == "append":
        target.write_text(source.read_text() + fault["text"] + "\n")
    elif kind == "copy":
        shutil.copyfile(views / fault["from"], target)
    elif kind == "drop_net":
        drop_net(source, target, fault["net"])
    elif kind == "die":
        header = []
        with open(source) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["DIEAREA"]:
                    words[6] = str(int(words[6]) + fault["grow_x"])
                    header.append(" ".join(words) + "\n")
                    break
                header.append(line)
        target.write_text("".join(header) + "END DESIGN\n")
    elif kind != "remove":
        sys.exit(f"views selftest: unknown fault {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="fault list (JSON)")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--work", required=True, help="scratch folder of the faulty views")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- command of the view check, without --views, --work")
    args = parser.parse_args()
    check = args.check[1:] if args.check[:1] == ["--"] else args.check
    views = Path(args.views)
    misses = 0

    for run in json.loads(Path(args.cases).read_text())["runs"]:
        # Link the built views and put the faults in place
        folder = Path(args.work) / run["name"]
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for view in views.iterdir():
            if view.is_file():
                (folder / view.name).symlink_to(view.resolve())
        for fault in run["faults"]:
            apply(fault, views, folder)

        # Run the check and compare every view's line with the expected outcome
        print(f"views selftest: {run['name']}, {len(run['faults'])} faults in {folder}", flush=True)
        result = subprocess.run(check + ["--views", str(folder), "--work", str(folder / "logs")],
                                capture_output=True, text=True)
        print(result.stdout + result.stderr, end="")
        outcome = {}
        for match in map(RESULT.match, result.stdout.splitlines()):
            if match:
                outcome[match.group(1) or match.group(3)] = match.group(2)
        for name, expected in run["expect"].items():
            if outcome.get(name) is None or expected not in outcome[name]:
                print(f"MISS  {name}: expected a failure with '{expected}'")
                misses += 1
            else:
                print(f"pass  {name}: fails with '{expected}'")
        unexpected = sorted(name for name, error in outcome.items() if error is not None and name not in run["expect"])
        summary = SUMMARY.search(result.stdout)
        counts = (len(run["expect"]), len(outcome))
        if unexpected or not summary or tuple(map(int, summary.groups())) != counts or result.returncode != 1:
            print(f"MISS  exit {result.returncode}, {len(outcome)} views reported, other views failing: "
                  f"{' '.join(unexpected) or 'none'}")
            misses += 1
    print(f"views selftest: {'FAIL' if misses else 'PASS'}, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
