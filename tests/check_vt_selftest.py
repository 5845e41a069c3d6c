#!/usr/bin/env python3
"""SLVT share check on a layout with too many SLVT cells."""

import argparse
import json
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Write the placed cells of the case as a small DEF
    cells = json.loads(Path(args.case).read_text())["cells"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN slvt_heavy ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {1080 * (len(cells) + 1)} 2700 ) ;",
             f"COMPONENTS {len(cells)} ;"]
    for index, (name, master) in enumerate(cells):
        status = "FIXED" if master.startswith("TAPCELL") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {1080 * index} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    layout = work / "slvt_heavy.def"
    layout.write_text("\n".join(lines))

    # Expect the check to fail with exit code 1
    print(f"vt selftest: {layout}")
    result = subprocess.run([sys.executable, "scripts/check_vt.py", str(layout)])
    if result.returncode == 1:
        print("pass  SLVT share above the limit: check_vt fails as it should")
        return 0
    print(f"MISS  SLVT share above the limit: check_vt exited {result.returncode}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
