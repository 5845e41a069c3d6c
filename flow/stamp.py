#!/usr/bin/env python3
"""Content stamps of flow stages."""

import argparse
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path


def content_hash(inputs, values, command):
    digest = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(name.encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for value in values:
        digest.update(value.encode())
    digest.update(" ".join(command).encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True, help="stamp file of the stage")
    parser.add_argument("--inputs", nargs="*", default=[], help="files the stage reads")
    parser.add_argument("--values", nargs="*", default=[], help="settings the stage reads")
    parser.add_argument("--outputs", nargs="*", default=[], help="files the stage writes")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- command of the stage")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stamp: no command given")
    stamp = Path(args.stamp)
    name = stamp.stem

    # Skip the stage when inputs and outputs are unchanged
    current = content_hash(args.inputs, args.values, command)
    if stamp.is_file():
        recorded = json.loads(stamp.read_text())
        outputs_intact = all(
            Path(path).is_file() and hashlib.sha256(Path(path).read_bytes()).hexdigest() == digest
            for path, digest in recorded.get("outputs", {}).items()
        )
        if recorded.get("inputs") == current and outputs_intact:
            print(f"stamp: {name} is up to date")
            return 0
    stamp.unlink(missing_ok=True)

    # Run the stage and record its inputs and outputs
    print(f"stamp: running {name}: {' '.join(command)}", flush=True)
    start = time.monotonic()
    result = subprocess.run(command)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        print(f"stamp: {name} failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.outputs if not Path(path).is_file()]
    if missing:
        print(f"stamp: {name} did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    outputs = {path: hashlib.sha256(Path(path).read_bytes()).hexdigest() for path in args.outputs}
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(json.dumps({"inputs": current, "outputs": outputs, "seconds": round(seconds, 1)}, indent=1) + "\n")
    print(f"stamp: {name} done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
