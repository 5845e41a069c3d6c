#!/usr/bin/env python3
"""Bad-input test of the floorplan check."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path

# Check results as the floorplan check prints them
RESULT = re.compile(r"^(pass|FAIL)\s+(.+?)\s{2,}")


def run_check(command):
    result = subprocess.run(command, capture_output=True, text=True)
    statuses = {}
    for line in result.stdout.splitlines():
        match = RESULT.match(line)
        if match:
            statuses[match.group(2).strip()] = match.group(1)
    return result.returncode, statuses, result.stdout


def component_lines(text, pattern, master="*"):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    lines = section.group(1).splitlines()
    return [line for line in lines if line.strip().startswith("- ")
            and fnmatch.fnmatchcase(line.split()[1].replace("\\", ""), pattern)
            and fnmatch.fnmatchcase(line.split()[2], master)]


def nets_section(text):
    return re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.S | re.M)


def remove_components(text, pattern):
    lines = component_lines(text, pattern)
    if not lines:
        sys.exit(f"selftest: no component matches {pattern}")
    names = {line.split()[1] for line in lines}
    for line in lines:
        text = text.replace(line + "\n", "", 1)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - len(names)} ;", 1)
    nets = nets_section(text)
    kept = re.sub(r"\( (\S+) \S+ \) ?", lambda match: "" if match.group(1) in names else match.group(0), nets.group(0))
    return text[:nets.start()] + kept + text[nets.end():]


def move_connection(text, inst, pin, target, connected=True):
    """Take a pin off its net and, where the start of a target net entry is given, put it there."""
    nets = nets_section(text)
    section = nets.group(0)
    connection = f"( {inst} {pin} )"
    if connected and connection not in section:
        sys.exit(f"selftest: {inst} {pin} is on no net")
    section = section.replace(connection, "", 1)
    if target:
        start = section.index(target)
        end = start + len(target)
        section = section[:end] + f"{connection} " + section[end:]
    return text[:nets.start()] + section + text[nets.end():]


def net_entry_of(text, connection):
    """Start of the net entry that holds a connection, up to the space after its name."""
    section = nets_section(text).group(0)
    index = section.index(connection)
    start = section.rindex("\n    - ", 0, index)
    return section[start:section.index(" ", start + 7) + 1]


def edit_placed(text, case):
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if case["edit"] == "move_pin":
        entry = re.search(rf"^    - {re.escape(case['name'])} \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.S | re.M)
        if not entry:
            sys.exit(f"selftest: no pin {case['name']}")
        x = {"west": die[0], "east": die[2]}.get(case["edge"], int(entry.group(1)))
        y = {"south": die[1], "north": die[3]}.get(case["edge"], int(entry.group(2)))
        old = entry.group(0)
        new = old[: entry.start(1) - entry.start(0)] + f"{x} {y}" + old[entry.end(2) - entry.start(0):]
        return text.replace(old, new, 1)
    if case["edit"] == "orient_component":
        line = component_lines(text, case["name"], case["master"])[0]
        return text.replace(line, re.sub(r"\) \S+ ;$", f") {case['orient']} ;", line), 1)
    if case["edit"] == "move_into_keepout":
        macro = component_lines(text, case["name"], case["master"])[0]
        x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", macro).groups())
        mover = component_lines(text, "*", case["mover"])[0]
        return text.replace(mover, re.sub(r"\( -?\d+ -?\d+ \)", f"( {x + 8500} {y + 1080} )", mover), 1)
    if case["edit"] == "move_group":
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        near_x, near_y = (value * units for value in case["near"])

        def distance(line):
            x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", line).groups())
            return abs(x - near_x) + abs(y - near_y)
        tie = min(component_lines(text, case["ties"]), key=distance).split()[1]
        group = tie.rsplit("_", 1)[0]
        print(f"selftest: moving {group} by {case['dx']} {case['dy']} um", flush=True)
        for line in component_lines(text, f"{group}_*"):
            x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", line).groups())
            moved = f"( {x + round(case['dx'] * units)} {y + round(case['dy'] * units)} )"
            text = text.replace(line, re.sub(r"\( -?\d+ -?\d+ \)", moved, line), 1)
        return text
    if case["edit"] == "remove_components":
        return remove_components(text, case["name"])
    if case["edit"] == "set_master":
        line = component_lines(text, case["name"])[0]
        words = line.split()
        return text.replace(line, line.replace(f" {words[1]} {words[2]} ", f" {words[1]} {case['master']} ", 1), 1)
    if case["edit"] == "untie_input":
        return move_connection(text, case["name"], case["pin"], None)
    if case["edit"] == "join_output":
        load = component_lines(text, case["load"], case["load_master"])[0].split()[1]
        target = net_entry_of(text, f"( {load} {case['load_pin']} )")
        return move_connection(text, case["name"], case["pin"], target, connected=False)
    if case["edit"] == "move_connection":
        target = net_entry_of(text, f"( {case['next_to'][0]} {case['next_to'][1]} )")
        return move_connection(text, case["name"], case["pin"], target)
    if case["edit"] == "rename_component":
        line = component_lines(text, case["name"])[0]
        old = line.split()[1]
        text = text.replace(line, line.replace(f"- {old} ", f"- {case['new_name']} ", 1), 1)
        nets = nets_section(text)
        section = nets.group(0).replace(f"( {old} ", f"( {case['new_name']} ")
        return text[:nets.start()] + section + text[nets.end():]
    if case["edit"] == "drop_dash":
        line = component_lines(text, case["name"])[0]
        return text.replace(line, line.replace("- ", "", 1), 1)
    sys.exit(f"selftest: unknown edit {case['edit']}")


def edit_floorplan(text, case):
    if case["edit"] == "die_east":
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x1 = int(match.group(3)) + round(case["microns"] * units)
        return text.replace(match.group(0), f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {x1} {match.group(4)} )", 1)
    sys.exit(f"selftest: unknown edit {case['edit']}")


def edit_settings(text, case):
    if case["edit"] != "drop_setting":
        sys.exit(f"selftest: unknown edit {case['edit']}")
    lines = [line for line in text.splitlines() if line.split()[:2] != ["set", case["name"]]]
    return "\n".join(lines) + "\n"


def edit_chains(text, case):
    lines = text.splitlines()
    if case["edit"] in ("remove_entry", "swap_entries"):
        def index_of(chain, position):
            for index, line in enumerate(lines):
                if line.split()[:2] == [str(chain), str(position)]:
                    return index
            sys.exit(f"selftest: no entry {chain} {position} in the chain list")
        if case["edit"] == "remove_entry":
            lines.pop(index_of(case["chain"], case["position"]))
            renumbered = []
            position = 0
            for line in lines:
                words = line.split()
                if words[:1] == [str(case["chain"])]:
                    renumbered.append(f"{words[0]} {position} {words[2]} {words[3]}")
                    position += 1
                else:
                    renumbered.append(line)
            return "\n".join(renumbered) + "\n"
        first = index_of(case["chain"], case["first"])
        second = index_of(case["chain"], case["second"])
        first_words, second_words = lines[first].split(), lines[second].split()
        lines[first] = " ".join(first_words[:3] + second_words[3:])
        lines[second] = " ".join(second_words[:3] + first_words[3:])
        return "\n".join(lines) + "\n"
    if case["edit"] == "append_entry":
        positions = [int(line.split()[1]) for line in lines if line.split()[:1] == [str(case["chain"])]]
        last = max(index for index, line in enumerate(lines) if line.split()[:1] == [str(case["chain"])])
        clock = lines[last].split()[2]
        lines.insert(last + 1, f"{case['chain']} {max(positions) + 1} {clock} {case['name']}")
        return "\n".join(lines) + "\n"
    if case["edit"] != "move_chain_entry":
        sys.exit(f"selftest: unknown edit {case['edit']}")
    source = next(index for index, line in enumerate(lines) if line.split()[:1] == [str(case["from_chain"])])
    target_positions = [int(line.split()[1]) for line in lines if line.split()[:1] == [str(case["to_chain"])]]
    words = lines.pop(source).split()
    last_target = max(index for index, line in enumerate(lines) if line.split()[:1] == [str(case["to_chain"])])
    lines.insert(last_target + 1, f"{case['to_chain']} {max(target_positions) + 1} {words[2]} {words[3]}")
    renumbered = []
    position = 0
    for line in lines:
        if line.split()[:1] == [str(case["from_chain"])]:
            words = line.split()
            renumbered.append(f"{words[0]} {position} {words[2]} {words[3]}")
            position += 1
        else:
            renumbered.append(line)
    return "\n".join(renumbered) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="folder of bad-input cases")
    parser.add_argument("--work", required=True, help="scratch folder for edited inputs")
    parser.add_argument("check", nargs=argparse.REMAINDER,
                        help="-- command of the check, with --placed, --floorplan, --settings and --chains")
    args = parser.parse_args()

    command = args.check[1:] if args.check[:1] == ["--"] else args.check
    placed = Path(command[command.index("--placed") + 1])
    floorplan = Path(command[command.index("--floorplan") + 1])
    chains = Path(command[command.index("--chains") + 1])
    settings = Path(command[command.index("--settings") + 1])
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Run the check on the design as built
    print("selftest: floorplan check on the design as built", flush=True)
    code, clean, output = run_check(command)
    if not clean:
        print(output)
        sys.exit("selftest: the check gave no results on the design as built")

    # Run it on each bad input and expect the named check to fail, or the whole check to stop
    cases = sorted(Path(args.cases).glob("*.json"))
    if not cases:
        sys.exit(f"selftest: no cases in {args.cases}")
    misses = 0
    for path in cases:
        case = json.loads(path.read_text())
        name = case["check"]
        refused = name == "cannot run"
        if not refused and clean.get(name) != "pass":
            print(f"MISS  {path.name}: '{name}' does not pass on the design as built, so the case decides nothing")
            misses += 1
            continue
        edited = list(command)
        if case["file"] == "placed":
            target = work / f"{path.stem}.def"
            target.write_text(edit_placed(placed.read_text(), case))
            edited[edited.index("--placed") + 1] = str(target)
        elif case["file"] == "settings":
            target = work / f"{path.stem}_settings.tcl"
            target.write_text(edit_settings(settings.read_text(), case))
            edited[edited.index("--settings") + 1] = str(target)
        elif case["file"] == "floorplan":
            target = work / f"{path.stem}_floorplan.def"
            target.write_text(edit_floorplan(floorplan.read_text(), case))
            edited[edited.index("--floorplan") + 1] = str(target)
        else:
            target = work / f"{path.stem}.txt"
            target.write_text(edit_chains(chains.read_text(), case))
            edited[edited.index("--chains") + 1] = str(target)
        code, statuses, output = run_check(edited)
        message = case.get("message", "")
        if refused:
            found = next((line for line in output.splitlines()
                          if line.startswith("check_floorplan: cannot run") and message in line), "")
            if code == 2 and found:
                print(f"pass  {path.name}: {case['description']}: the check stops as it should", flush=True)
                print(f"      {found}", flush=True)
            else:
                print(f"MISS  {path.name}: {case['description']}: exit {code}, no 'cannot run' line with '{message}'")
                misses += 1
            continue
        found = next((line.strip() for line in output.splitlines()
                      if message and line.startswith("      ") and message in line), "")
        if code == 1 and statuses.get(name) == "FAIL" and (found or not message):
            print(f"pass  {path.name}: {case['description']}: '{name}' fails as it should", flush=True)
            if found:
                print(f"      {found}", flush=True)
        elif code == 1 and statuses.get(name) == "FAIL":
            print(f"MISS  {path.name}: {case['description']}: '{name}' fails, but without '{message}'")
            misses += 1
        else:
            print(f"MISS  {path.name}: {case['description']}: exit {code}, '{name}' {statuses.get(name, 'not reported')}")
            misses += 1
    print(f"selftest: {len(cases) - misses} of {len(cases)} bad inputs caught")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
