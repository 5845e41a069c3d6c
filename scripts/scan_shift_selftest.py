#!/usr/bin/env python3
"""Bad-input test of the scan shift simulation."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s+|[\w\[\]\.']+)\s*\)")


def chain_members(lines):
    members = {}
    for line in lines:
        words = line.split()
        if len(words) == 4 and not line.startswith("#"):
            members[(int(words[0]), int(words[1]))] = words[3]
    return members


def instance_span(text, name):
    match = re.search(rf"^\s*SDF\w+\s+\\?{re.escape(name)}\s*\(.*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"selftest: no scan flop {name} in the netlist")
    return match


def scan_input(text, name):
    span = instance_span(text, name)
    connection = SCAN_INPUT.search(span.group(0))
    if not connection:
        sys.exit(f"selftest: no SI connection on {name}")
    return span, connection


def set_scan_input(text, name, net):
    span, connection = scan_input(text, name)
    block = span.group(0)
    block = block[:connection.start(1)] + net + block[connection.end(1):]
    return text[:span.start()] + block + text[span.end():]


def edit_netlist(text, edit, members):
    if edit["edit"] == "swap_scan_inputs":
        first = members[tuple(edit["first"])]
        second = members[tuple(edit["second"])]
        first_net = scan_input(text, first)[1].group(1)
        second_net = scan_input(text, second)[1].group(1)
        text = set_scan_input(text, first, second_net)
        return set_scan_input(text, second, first_net)
    if edit["edit"] == "tie_scan_input":
        return set_scan_input(text, members[tuple(edit["flop"])], "1'b0")
    if edit["edit"] == "invert_scan_out":
        # Find the buffer by the port it drives, since placement repair may have replaced the stitched one
        port = re.escape(f"scan_out[{edit['chain']}]")
        driver = re.compile(rf"^(\s*)BUF\w+(\s+\S+\s*\([^;]*?\.Y\(\s*{port}\s*\))", re.M)
        text, count = driver.subn(r"\1INVx2_ASAP7_75t_R\2", text)
        if count != 1:
            sys.exit(f"selftest: no buffer on scan_out[{edit['chain']}]")
        return text
    sys.exit(f"selftest: unknown netlist edit {edit['edit']}")


def edit_chains(lines, edit):
    if edit["edit"] == "list_spare":
        return list_spare(lines, edit)
    if edit["edit"] != "remove_flop":
        sys.exit(f"selftest: unknown chain list edit {edit['edit']}")
    chain, position = edit["flop"]
    kept = []
    removed = False
    for line in lines:
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and int(words[0]) == chain:
            if int(words[1]) == position:
                removed = True
                continue
            if int(words[1]) > position:
                words[1] = str(int(words[1]) - 1)
                line = " ".join(words)
        kept.append(line)
    if not removed:
        sys.exit(f"selftest: no flop at chain {chain} position {position}")
    return kept


def list_spare(lines, edit):
    chain, position = edit["flop"]
    edited = []
    for line in lines:
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and int(words[0]) == chain and int(words[1]) == position:
            words[3] = edit["spare"]
            line = " ".join(words)
        edited.append(line)
    if edited == lines:
        sys.exit(f"selftest: no flop at chain {chain} position {position}")
    return edited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the scan shift command without its inputs")
    args = parser.parse_args()
    command = args.check[1:] if args.check[:1] == ["--"] else args.check

    case = json.loads(Path(args.case).read_text())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"selftest: {case['description']}")

    # Make the bad netlist and chain list
    lines = Path(args.chains).read_text().splitlines()
    members = chain_members(lines)
    text = Path(args.netlist).read_text()
    for edit in case["netlist_edits"]:
        text = edit_netlist(text, edit, members)
    for edit in case["chain_edits"]:
        lines = edit_chains(lines, edit)
    bad_netlist = work / "bad_netlist.v"
    bad_chains = work / "bad_chains.txt"
    bad_netlist.write_text(text)
    bad_chains.write_text("\n".join(lines) + "\n")

    # Run the check on them
    print(f"selftest: scan shift simulation of {bad_netlist} and {bad_chains}", flush=True)
    results_path = work / "results.json"
    results_path.unlink(missing_ok=True)
    full = [*command, "--netlist", str(bad_netlist), "--chains", str(bad_chains),
            "--work", str(work / "run"), "--results", str(results_path)]
    result = subprocess.run(full, capture_output=True, text=True)
    (work / "check.log").write_text(result.stdout + result.stderr)
    if not results_path.exists():
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("selftest: FAIL, the check wrote no results")
        return 1
    results = json.loads(results_path.read_text())

    # Compare each chain and the list errors with the case
    misses = 0
    if result.returncode != 1:
        print(f"MISS  the check exited {result.returncode} on bad inputs, 1 was due")
        misses += 1
    expected = case["expected_chains"]
    for chain, outcome in sorted(results["chains"].items(), key=lambda item: int(item[0])):
        message = outcome["message"]
        if chain in expected:
            caught = not outcome["passed"] and f": {expected[chain]}," in message
            print(f"{'pass' if caught else 'MISS'}  chain {chain} should be {expected[chain]}: {message}")
        else:
            caught = outcome["passed"]
            print(f"{'pass' if caught else 'MISS'}  chain {chain} should pass: {message}")
        misses += 0 if caught else 1
    for text_due in case["expected_list_errors"]:
        found = [error for error in results["errors"] if text_due in error]
        print(f"{'pass' if found else 'MISS'}  chain list error '{text_due}': {found[0] if found else 'not reported'}")
        misses += 0 if found else 1
    print(f"selftest: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
