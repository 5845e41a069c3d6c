#!/usr/bin/env python3
"""Log check of a flow stage."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="file of regular expressions, one a line")
    parser.add_argument("log")
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not rules:
        sys.exit(f"check_log: no rules in {args.rules}")
    patterns = [re.compile(rule) for rule in rules]

    # Report every line that a rule matches
    hits = []
    with open(args.log, errors="replace") as log:
        for number, line in enumerate(log, 1):
            if any(pattern.search(line) for pattern in patterns):
                hits.append(f"{args.log}:{number}: {line.rstrip()}")
    if hits:
        print("\n".join(hits[:50]))
        sys.exit(f"check_log: {len(hits)} lines of {args.log} break the rules")
    print(f"check_log: {args.log} clean")


if __name__ == "__main__":
    main()
