#!/usr/bin/env python3
"""Timing of the wrap-around halo link, and reading of the hand-off views."""

import argparse
import gzip
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

FIELDS = (("valid", 1), ("step", 5), ("energy", 16), ("seed", 1), ("sector", 3))
BITS = sum(width for _, width in FIELDS)
DIRECTIONS = (
    ("s5_to_s0", "sector5", "halo_n_tx", "sector0", "halo_s_rx"),
    ("s0_to_s5", "sector0", "halo_s_tx", "sector5", "halo_n_rx"),
)
CORNERS = (("slow", "setup"), ("fast", "hold"))
RESULT = re.compile(r"^wrap: (\w+) (setup|hold) (\w+) endpoints (\d+) timed (\d+) worst (\S+) wire (\S+)$")
LIMITS = re.compile(r"^wrap: limits (\w+) violations (\d+)$")
SEGMENT_UM = 10.0
RULES_TO_FF = 1000.0
TIMEOUT_S = 900
VIEW_LINE = re.compile(r"^view: (\w+) ?(.*)$")
GDS_READER = """
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("view: top", *[cell.name for cell in tops])
for cell in tops[:1]:
    box = cell.dbbox()
    print("view: bbox", box.left, box.bottom, box.right, box.top)
print("view: layers", len(layout.layer_indexes()))
"""


class Failure(Exception):
    pass


def halo_bits():
    for field, width in FIELDS:
        for index in range(width):
            if width == 1:
                yield field, f"{field}"
            else:
                yield f"{field}{index}", f"{field}[{index}]"


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def read_route(path):
    route = json.loads(Path(path).read_text())
    for key in ("sectors", "layers", "tracks", "repeaters", "coupling"):
        if key not in route:
            raise Failure(f"route {path} has no '{key}'")
    if route["repeaters"]["spacing"] <= 0 or route["repeaters"]["first"] < 0:
        raise Failure(f"route {path}: repeater spacing must be positive and the first position not negative")
    return route


def read_abstract(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Failure(f"{path} has no SIZE line")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))
        if shape:
            layer, x1, y1, x2, y2 = shape.groups()
            pins[match.group(1)] = (layer, (float(x1) + float(x2)) / 2, float(y1), float(y2))
    return width, height, pins


def halo_pins(abstract, path, height, pin_layer):
    found = {}
    for _, _, tx, _, rx in DIRECTIONS:
        for prefix in (tx, rx):
            edge = prefix.split("_")[1]
            for _, suffix in halo_bits():
                name = f"{prefix}_{suffix}"
                if name not in abstract:
                    raise Failure(f"{path} has no pin {name}")
                layer, x, y1, y2 = abstract[name]
                on_edge = math.isclose(y2, height, abs_tol=1e-3) if edge == "n" else math.isclose(y1, 0.0, abs_tol=1e-3)
                if not on_edge:
                    raise Failure(f"pin {name} of {path} is not on the {'north' if edge == 'n' else 'south'} edge")
                if layer != pin_layer:
                    raise Failure(f"pin {name} of {path} is on {layer}, the route expects {pin_layer}")
                found[name] = x
    extra = sorted(name for name in abstract if name.startswith("halo_") and name not in found)
    if extra:
        raise Failure(f"{path} has halo pins outside the link's bit list: {' '.join(extra)}")
    return found


def read_layer_rc(path, layers):
    text = Path(path).read_text()
    wires, vias = {}, {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_layer_rc":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-layer" in options:
            wires[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
    missing = [layer for layer in layers if layer not in wires]
    top = max(int(layer[1:]) for layer in layers)
    missing += [f"V{level}" for level in range(1, top) if f"V{level}" not in vias]
    if missing:
        raise Failure(f"{path} gives no set_layer_rc for {' '.join(missing)}")
    return wires, vias


def check_units(library):
    # setRC.tcl gives its values in the units of the cell libraries, which the SPEF takes over
    opener = gzip.open if str(library).endswith(".gz") else open
    with opener(library, "rt") as handle:
        head = handle.read(20000)
    resistance = re.search(r'pulling_resistance_unit\s*:\s*"1kohm"', head)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", head, re.I)
    if not resistance or not capacitance:
        raise Failure(f"{library} is not in kohm and fF, which the wire values of setRC.tcl are read in")


def read_coupling_rules(path):
    tables = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        header = re.match(r"^Metal (\d+) (OVER \d+(?: UNDER \d+)?|UNDER \d+)$", lines[index])
        if header and index + 1 < len(lines) and lines[index + 1].startswith("DIST"):
            rows = []
            index += 2
            while index < len(lines) and not lines[index].startswith("END DIST"):
                words = lines[index].split()
                if len(words) != 4:
                    raise Failure(f"unparsed line {index + 1} of {path}: {lines[index]}")
                distance, coupling, fringe, _ = (float(word) for word in words)
                rows.append((distance, coupling, fringe))
                index += 1
            if rows:
                tables.setdefault(int(header.group(1)), {})[header.group(2)] = rows
        index += 1
    return tables


def coupled_capacitance(tables, layer, spacing, miller, pick):
    # Take each context's row at the largest distance not above the spacing, which errs on the
    # side of more coupling, and the context that gives the most (setup) or least (hold) charge.
    level = int(layer[1:])
    if level not in tables:
        raise Failure(f"the extraction rules have no coupling table of {layer}")
    totals = []
    for context, rows in tables[level].items():
        usable = [row for row in rows if row[0] <= spacing + 1e-9] or rows[:1]
        _, coupling, fringe = usable[-1]
        totals.append(((fringe + 2 * miller * coupling) * RULES_TO_FF, context))
    return pick(totals)


def track_spacing(route, technology_lef):
    text = Path(technology_lef).read_text()
    spacing = {}
    for role in ("horizontal", "vertical"):
        layer = route["layers"][role]
        block = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}", text, re.S | re.M)
        pitch = re.search(r"^\s*PITCH\s+(\S+)\s*;", block.group(1), re.M) if block else None
        width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", block.group(1), re.M) if block else None
        if not pitch or not width:
            raise Failure(f"{technology_lef} gives no pitch and width of {layer}")
        ratio = route["tracks"]["pitch"] / float(pitch.group(1))
        if abs(ratio - round(ratio)) > 1e-6 or round(ratio) < 1:
            raise Failure(f"track pitch {route['tracks']['pitch']} um is no multiple of the {layer} pitch")
        spacing[layer] = route["tracks"]["pitch"] - float(width.group(1))
    return spacing


def wire_values(route, wires, rules, spacing):
    values = {}
    for corner, check in CORNERS:
        miller = route["coupling"][f"{check}_miller"]
        pick = max if check == "setup" else min
        layers = {}
        for role, layer in route["layers"].items():
            resistance, capacitance = wires[layer]
            if role == "pin":
                layers[layer] = (resistance, capacitance, capacitance, "setRC, no coupling margin")
                continue
            coupled, context = coupled_capacitance(rules, layer, spacing[layer], miller, pick)
            used = pick(capacitance, coupled)
            layers[layer] = (resistance, used, coupled, f"Miller {miller:g}, {context}, {spacing[layer]:.3f} um apart")
        values[corner] = layers
    return values


def build_links(route, pins, height):
    tracks = route["tracks"]
    layers = route["layers"]
    column = route["sectors"] * height
    links = []
    slot = 0
    for direction, driver, tx, receiver, rx in DIRECTIONS:
        for label, suffix in halo_bits():
            tx_x, rx_x = pins[f"{tx}_{suffix}"], pins[f"{rx}_{suffix}"]
            north = tracks["north_offset"] + slot * tracks["pitch"]
            south = tracks["south_offset"] + slot * tracks["pitch"]
            west = tracks["west_offset"] + slot * tracks["pitch"]
            first_stub, last_stub = (north, south) if tx.startswith("halo_n") else (south, north)
            legs = [
                (layers["pin"], first_stub),
                (layers["horizontal"], tx_x + west),
                (layers["vertical"], column + north + south),
                (layers["horizontal"], rx_x + west),
                (layers["pin"], last_stub),
            ]
            length = sum(leg for _, leg in legs)
            positions = []
            position = route["repeaters"]["first"]
            while position < length:
                positions.append(position)
                position += route["repeaters"]["spacing"]
            links.append({
                "direction": direction, "label": label, "slot": slot,
                "driver": f"{driver}:{tx}_{suffix}", "receiver": f"{receiver}:{rx}_{suffix}",
                "driver_port": (driver, tx, suffix), "receiver_port": (receiver, rx, suffix),
                "legs": legs, "length": length, "repeaters": positions,
            })
            slot += 1
    return links


def layer_at(legs, position, side):
    start = 0.0
    for layer, length in legs:
        end = start + length
        if (side == "start" and start <= position < end) or (side == "end" and start < position <= end):
            return layer
        start = end
    return legs[-1][0] if side == "end" else legs[0][0]


def pieces_between(legs, start, end):
    pieces = []
    leg_start = 0.0
    for layer, length in legs:
        leg_end = leg_start + length
        low, high = max(start, leg_start), min(end, leg_end)
        if high > low + 1e-9:
            pieces.append((layer, high - low))
        leg_start = leg_end
    return pieces


def via_stack(vias, layer):
    return sum(vias[f"V{level}"] for level in range(1, int(layer[1:])))


def net_elements(legs, start, end, vias, repeater_start, repeater_end):
    # A repeater's pin is on M1, so its end of each piece takes the via stack down from the route layer.
    elements = []
    if repeater_start:
        elements.append(("via", via_stack(vias, layer_at(legs, start, "start"))))
    previous = None
    for layer, length in pieces_between(legs, start, end):
        if previous and previous != layer:
            low = min(int(previous[1:]), int(layer[1:]))
            elements.append(("via", vias[f"V{low}"]))
        elements.append(("wire", layer, length))
        previous = layer
    if repeater_end:
        elements.append(("via", via_stack(vias, layer_at(legs, end, "end"))))
    return elements


def spef_net(name, driver, load, elements, layers):
    nodes = [driver]
    caps = {}
    resistors = []

    def step(resistance, capacitance):
        node = f"{name}:{len(nodes)}"
        resistors.append((nodes[-1], node, resistance))
        caps[nodes[-1]] = caps.get(nodes[-1], 0.0) + capacitance / 2
        caps[node] = caps.get(node, 0.0) + capacitance / 2
        nodes.append(node)

    for element in elements:
        if element[0] == "via":
            step(element[1], 0.0)
            continue
        _, layer, length = element
        resistance, capacitance = layers[layer][0], layers[layer][1]
        count = max(1, math.ceil(length / SEGMENT_UM))
        for _ in range(count):
            step(resistance * length / count, capacitance * length / count)

    # Let the last node be the load pin itself
    last = nodes[-1]
    resistors[-1] = (resistors[-1][0], load, resistors[-1][2])
    caps[load] = caps.pop(last)
    total = sum(caps.values())
    lines = [f"*D_NET {name} {total:.6f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
    charged = [(node, value) for node, value in caps.items() if value > 0]
    lines += [f"{number} {node} {value:.6f}" for number, (node, value) in enumerate(charged, 1)]
    lines.append("*RES")
    lines += [f"{number} {a} {b} {value:.6f}" for number, (a, b, value) in enumerate(resistors, 1)]
    lines += ["*END", ""]
    return lines


def chain_nets(link, route):
    base = f"{link['direction']}_{link['label']}"
    cell = route["repeaters"]
    points = [0.0] + link["repeaters"] + [link["length"]]
    nets = []
    for index in range(len(points) - 1):
        driver = link["driver"] if index == 0 else f"{base}_r{index}:{cell['output']}"
        load = link["receiver"] if index == len(points) - 2 else f"{base}_r{index + 1}:{cell['input']}"
        nets.append((f"{base}_w{index}", driver, load, points[index], points[index + 1], index > 0, index < len(points) - 2))
    return nets


def write_spef(path, command, links, route, layers, vias):
    lines = [
        f"// generated by {command}",
        '*SPEF "IEEE 1481-1998"',
        '*DESIGN "clu_wrap_link"',
        f'*DATE "{time.strftime("%a %b %d %H:%M:%S %Y")}"',
        '*VENDOR "clu"',
        '*PROGRAM "scripts/wrap_link.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 KOHM",
        "*L_UNIT 1 HENRY",
        "",
    ]
    for link in links:
        for name, driver, load, start, end, repeater_start, repeater_end in chain_nets(link, route):
            elements = net_elements(link["legs"], start, end, vias, repeater_start, repeater_end)
            lines += spef_net(name, driver, load, elements, layers)
    Path(path).write_text("\n".join(lines))


def write_netlist(path, command, links, route):
    cell = route["repeaters"]
    wires, repeaters = [], []
    ports = {"sector5": {}, "sector0": {}}
    for link in links:
        nets = chain_nets(link, route)
        wires += [name for name, *_ in nets]
        driver, tx, suffix = link["driver_port"]
        receiver, rx, _ = link["receiver_port"]
        ports[driver][f"{tx}_{suffix}"] = nets[0][0]
        ports[receiver][f"{rx}_{suffix}"] = nets[-1][0]
        for index in range(1, len(nets)):
            repeaters.append(f"  {cell['cell']} {link['direction']}_{link['label']}_r{index} "
                             f"(.{cell['input']}({nets[index - 1][0]}), .{cell['output']}({nets[index][0]}));")

    def connections(instance):
        buses = {}
        for pin, net in ports[instance].items():
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                buses[pin] = net
        parts = [".clk(clk)"]
        for port, net in sorted(buses.items()):
            if isinstance(net, dict):
                bits = ", ".join(net[index] for index in sorted(net, reverse=True))
                parts.append(f".{port}({{{bits}}})")
            else:
                parts.append(f".{port}({net})")
        return ",\n    ".join(parts)

    lines = [f"// generated by {command}", "module clu_wrap_link (clk);", "  input clk;"]
    lines += [f"  wire {name};" for name in wires]
    for instance in ("sector5", "sector0"):
        lines.append(f"  clu {instance} (\n    {connections(instance)});")
    lines += repeaters
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run_session(command, env, out, log_rules, label):
    try:
        run = subprocess.run(shlex.split(command), env={**os.environ, **env}, capture_output=True,
                             text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"the {label} did not end within {TIMEOUT_S} s")
    except FileNotFoundError as error:
        raise Failure(f"the {label} could not be started: {error}")
    output = run.stdout + run.stderr
    Path(out).write_text(output)
    if run.returncode != 0:
        tail = "\n".join(output.strip().splitlines()[-15:])
        raise Failure(f"the {label} failed with exit {run.returncode}:\n{tail}")
    broken = [line for line in output.splitlines() if any(rule.search(line) for rule in log_rules)]
    if broken:
        raise Failure(f"the {label} printed lines that its log rules forbid:\n" + "\n".join(broken[:10]))
    return output


def run_corner(args, corner, check, work, files):
    log = work / f"{corner}.log"
    results = work / f"{corner}_results.txt"
    paths = work / f"{corner}_paths.rpt"
    for stale in (log, results, paths):
        stale.unlink(missing_ok=True)
    env = {
        "WRAP_CORNER": corner, "WRAP_CHECK": check,
        "WRAP_LEFS": " ".join(files["lefs"]), "WRAP_LIBS": " ".join(files[f"{corner}_libs"]),
        "WRAP_VIEW": files[f"{corner}_view"], "WRAP_NETLIST": str(files["netlist"]),
        "WRAP_SPEF": str(work / f"wrap_link_{corner}.spef"),
        "WRAP_RESULTS": str(results), "WRAP_PATHS": str(paths),
    }
    command = args.timer.format(script=args.tcl, log=log)
    print(f"wrap: {corner} corner, {check}: {command}", flush=True)
    started = time.time()
    run_session(command, env, work / f"{corner}.out", files["log_rules"], f"{corner} timing run")
    print(f"wrap: {corner} run ended after {time.time() - started:.0f} s", flush=True)
    if not results.exists():
        raise Failure(f"the {corner} timing run wrote no results")
    found = {}
    for line in results.read_text().splitlines():
        limits = LIMITS.match(line)
        if limits:
            found["limits"] = int(limits.group(2))
            continue
        match = RESULT.match(line)
        if not match:
            raise Failure(f"unparsed line in {results}: {line}")
        direction, kind, seen_corner, endpoints, timed, worst, wire = match.groups()
        found[direction] = {
            "check": kind, "corner": seen_corner, "endpoints": int(endpoints), "timed": int(timed),
            "worst": None if worst == "none" else float(worst), "wire": None if wire == "none" else float(wire),
        }

    # Expect the worst path of each direction that has one
    reported = sum(1 for direction, *_ in DIRECTIONS if found.get(direction, {}).get("worst") is not None)
    if not paths.exists() or paths.read_text().count("slack (") != reported:
        raise Failure(f"the {corner} path report {paths} does not hold the worst path of each direction")
    return found


def route_lines(args, route, links, wires, values, width, height):
    repeaters = route["repeaters"]
    layers = route["layers"]
    lines = [
        f"Abstract {args.lef} ({width:g} x {height:g} um, sha256 {digest(args.lef)})",
        f"Views {args.slow_view} (sha256 {digest(args.slow_view)})",
        f"      {args.fast_view} (sha256 {digest(args.fast_view)})",
        f"Route {args.route}: {layers['pin']} stubs, {layers['horizontal']} legs, {layers['vertical']} run "
        f"of {route['sectors']} block heights, tracks {route['tracks']['pitch']:g} um apart",
        f"Repeaters {repeaters['cell']}, the first {repeaters['first']:g} um from the transmit pin, "
        f"then one every {repeaters['spacing']:g} um",
        "",
        "Wire values (kohm/um, fF/um): R and C of setRC.tcl, C of the extraction rules, C in the SPEF",
        f"{'layer':<6} {'corner':<6} {'R':>9} {'C setRC':>8} {'C rules':>8} {'C used':>8}  basis",
    ]
    for corner, _ in CORNERS:
        for layer, (resistance, used, coupled, basis) in values[corner].items():
            rules = "-" if basis.startswith("setRC") else f"{coupled:.4f}"
            lines.append(f"{layer:<6} {corner:<6} {resistance:>9.5f} {wires[layer][1]:>8.4f} {rules:>8} {used:>8.4f}  {basis}")

    lines += ["", "Lengths in um, with the stubs and legs of both ends of a bit added",
              f"{'direction':<10} {'bits':>4} {'total':>15} {'stubs':>10} {'legs':>12} {'run':>13} {'repeaters':>10} {'all':>4}"]
    for direction, *_ in DIRECTIONS:
        chosen = [link for link in links if link["direction"] == direction]
        spans = []
        for index in range(3):
            if index == 2:
                amounts = [link["legs"][2][1] for link in chosen]
            else:
                amounts = [link["legs"][index][1] + link["legs"][4 - index][1] for link in chosen]
            spans.append(f"{min(amounts):.1f}-{max(amounts):.1f}")
        total = [link["length"] for link in chosen]
        counts = [len(link["repeaters"]) for link in chosen]
        per_bit = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)}-{max(counts)}"
        lines.append(f"{direction:<10} {len(chosen):>4} {min(total):>7.1f}-{max(total):<7.1f} {spans[0]:>10} "
                     f"{spans[1]:>12} {spans[2]:>13} {per_bit:>10} {sum(counts):>4}")
    return lines


def judge(found, corner, check, failures):
    lines = []
    for direction, *_ in DIRECTIONS:
        result = found.get(direction)
        if result is None:
            failures.append(("report", f"no {check} result of {direction} at the {corner} corner"))
            continue
        worst = "-" if result["worst"] is None else f"{result['worst']:+.1f}"
        wire = "-" if result["wire"] is None else f"{result['wire']:.1f}"
        lines.append(f"{check:<6} {corner:<6} {direction:<10} {result['timed']:>3} of {result['endpoints']:<3} "
                     f"{worst:>10} {wire:>8}")
        if result["check"] != check or result["corner"] != corner:
            failures.append(("report", f"{direction} reported {result['check']} at {result['corner']}, "
                                       f"expected {check} at {corner}"))
        elif result["endpoints"] != BITS or result["timed"] != BITS:
            failures.append(("path", f"{direction} {check} at the {corner} corner: {result['timed']} of "
                                     f"{result['endpoints']} receive pins have a path, expected {BITS} of {BITS}"))
        elif result["worst"] < 0:
            failures.append(("slack", f"{direction} {check} slack {worst} ps at the {corner} corner"))
    if "limits" not in found:
        failures.append(("report", f"no count of slew and load violations at the {corner} corner"))
    elif found["limits"]:
        failures.append(("limits", f"{found['limits']} slew or load violations at the {corner} corner"))
    lines.append(f"{'':<6} {corner:<6} slew and load violations: {found.get('limits', '-')}")
    return lines


def platform_lefs(platform):
    cell_lefs = [str(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    return [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + cell_lefs


def read_log_rules(path):
    if not path:
        return []
    if not Path(path).is_file():
        raise Failure(f"missing log rules {path}")
    lines = Path(path).read_text().splitlines()
    return [re.compile(line) for line in lines if line.strip() and not line.startswith("#")]


def check_link(args, work, command, failures):
    platform = Path(args.platform_dir)
    set_rc = platform / "setRC.tcl"
    rules = platform / "rcx_patterns.rules"
    technology = platform / "lef" / "asap7_tech_1x_201209.lef"
    files = {
        "slow_view": args.slow_view, "fast_view": args.fast_view,
        "slow_libs": args.slow_libs.split(), "fast_libs": args.fast_libs.split(),
    }

    # Check the inputs
    for label, path in (("abstract", args.lef), ("slow view", args.slow_view), ("fast view", args.fast_view),
                        ("route", args.route), ("wire values", set_rc), ("extraction rules", rules),
                        ("technology LEF", technology), ("timing script", args.tcl)):
        if not Path(path).is_file():
            raise Failure(f"missing {label} {path}")
    for corner, _ in CORNERS:
        if not files[f"{corner}_libs"]:
            raise Failure(f"no cell libraries given for the {corner} corner")
        for library in files[f"{corner}_libs"]:
            if not Path(library).is_file():
                raise Failure(f"missing cell library {library}")
        check_units(files[f"{corner}_libs"][0])

    # Read the log rules
    files["log_rules"] = read_log_rules(args.log_rules)

    # Read the route, the pins and the wire values
    route = read_route(args.route)
    width, height, abstract = read_abstract(args.lef)
    pins = halo_pins(abstract, args.lef, height, route["layers"]["pin"])
    spacing = track_spacing(route, technology)
    wires, vias = read_layer_rc(set_rc, route["layers"].values())
    values = wire_values(route, wires, read_coupling_rules(rules), spacing)

    # Lay out every bit and write the top
    links = build_links(route, pins, height)
    files["netlist"] = work / "wrap_link.v"
    write_netlist(files["netlist"], command, links, route)
    for corner, _ in CORNERS:
        write_spef(work / f"wrap_link_{corner}.spef", command, links, route, values[corner], vias)
    keys = ("direction", "label", "slot", "driver", "receiver", "legs", "length", "repeaters")
    (work / "route.json").write_text(json.dumps([{key: link[key] for key in keys} for link in links], indent=1) + "\n")
    files["lefs"] = platform_lefs(platform) + [args.lef]
    count = sum(len(link["repeaters"]) for link in links)
    print(f"wrap: {len(links)} bits with {count} repeaters written to {work}", flush=True)
    lines = route_lines(args, route, links, wires, values, width, height)

    # Time each corner in a session of its own
    lines += ["", "Slack in ps, and wire as the longest (setup) or shortest (hold) delay from a transmit pin to its receive pin",
              f"{'check':<6} {'corner':<6} {'direction':<10} {'timed':>9} {'slack':>10} {'wire':>8}"]
    for corner, check in CORNERS:
        try:
            found = run_corner(args, corner, check, work, files)
        except Failure as error:
            failures.append(("run", str(error)))
            continue
        lines += judge(found, corner, check, failures)
    return lines


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units and len(words) >= 9:
                return tuple(float(words[index]) / units for index in (2, 3, 6, 7))
            elif words[:1] in (["COMPONENTS"], ["ROW"]):
                break
    raise Failure(f"{path} gives no UNITS and DIEAREA in its header")


def liberty_arcs(path):
    # Key every pin to the first table row of its first timing group, or to its direction without one
    arcs = {}
    for chunk in re.split(r'\bpin\s*\(\s*"?', Path(path).read_text())[1:]:
        name = re.match(r'[^")\s]+', chunk).group(0)
        table = re.search(r'timing\s*\(\s*\)\s*\{.*?values\s*\(\s*"([^"]*)"', chunk, re.S)
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        arcs[name] = table.group(1) if table else (direction and direction.group(1))
    return arcs


def judge_view(kind, path, corner, values, seen, top):
    die = seen.get("die")
    if kind in ("lef", "gds") and die is None:
        raise Failure("no die to compare with, because the DEF was not read")
    if kind == "lef":
        width, height = (float(value) for value in values["size"])
        total, supply = (int(value) for value in values["pins"])
        if not (math.isclose(width, die[2] - die[0], abs_tol=1e-3)
                and math.isclose(height, die[3] - die[1], abs_tol=1e-3)):
            raise Failure(f"macro {top} is {width:g} x {height:g} um, which is not the die of the DEF")
        return f"macro {top} {width:g} x {height:g} um as the die, {total - supply} signal and {supply} supply pins"
    if kind == "liberty":
        if values["cells"] != [top]:
            raise Failure(f"the library holds the cells {' '.join(values['cells']) or 'none'}, not {top} alone")
        arcs = seen[corner] = liberty_arcs(path)
        timed = [pin for pin, arc in arcs.items() if arc not in (None, "input", "output", "inout")]
        untimed = [pin for pin, arc in arcs.items() if arc == "output"]
        text = f"cell {top}, {values['pins'][0]} pins, outputs without an arc: {' '.join(untimed) or 'none'}"
        if corner != "fast":
            return text
        if "slow" not in seen:
            raise Failure("no slow view was read to compare the corner with")
        same = [pin for pin in timed if seen["slow"].get(pin) == arcs[pin]]
        if same or not timed:
            raise Failure(f"{len(same)} of {len(timed)} timed pins have the arcs of the slow view, "
                          f"such as {' '.join(same[:3])}")
        return f"{text}, all {len(timed)} timed pins differ from the slow view"
    if kind == "netlist":
        return f"{values['instances'][0]} instances linked to the cell and macro Liberty"
    if kind == "spef":
        total, loaded, *names = values["unannotated"]
        if int(loaded):
            raise Failure(f"drivers with a load and no parasitics: {loaded}, such as {' '.join(names)}")
        with open(path) as handle:
            nets = sum(1 for line in handle if line.startswith("*D_NET"))
        return f"{nets} nets annotated, {total} drivers unannotated, none of them with a load"
    if kind == "sdc":
        if not values["clocks"]:
            raise Failure("no clock defined")
        clocks = ", ".join(clock.replace(":", " ") + " ps" for clock in values["clocks"])
        return f"{values['instances'][0]} instances, clocks {clocks}"
    box = tuple(float(value) for value in values["bbox"])
    if values["top"] != [top]:
        raise Failure(f"the top cells are {' '.join(values['top']) or 'none'}, not {top} alone")
    if not all(math.isclose(a, b, abs_tol=1e-3) for a, b in zip(box, die)):
        raise Failure(f"the bounding box {box} of {top} is not the die {die} of the DEF")
    return f"top cell {top}, {box[2] - box[0]:g} x {box[3] - box[1]:g} um as the die, {values['layers'][0]} layers"


def check_views(args):
    folder, work, top = Path(args.views), Path(args.work), args.top
    rules = read_log_rules(args.log_rules)
    macros = [line.split() for line in Path(args.macro_list).read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    macro_libs = [words[2] for words in macros]
    libs = {"slow": args.slow_libs.split() + macro_libs, "fast": args.fast_libs.split() + macro_libs}
    views = [(f"{top}.def", "def", None), (f"{top}.lef", "lef", None),
             (f"{top}_slow.lib", "liberty", "slow"), (f"{top}_fast.lib", "liberty", "fast"),
             (f"{top}.v", "netlist", "slow"), (f"{top}_slow.spef", "spef", "slow"),
             (f"{top}_fast.spef", "spef", "fast"), (f"{top}_func.sdc", "sdc", "slow"),
             (f"{top}_shift.sdc", "sdc", "slow"), (f"{top}.gds", "gds", None)]
    environment = {"VIEW_TOP": top, "VIEW_LEFS": " ".join(platform_lefs(Path(args.platform_dir))),
                   "VIEW_NETLIST": str(folder / f"{top}.v")}
    seen = {}
    failed = []

    # Read every view in a session of its own
    for name, kind, corner in views:
        path = folder / name
        started = time.time()
        try:
            if not path.is_file():
                raise Failure("missing (make handoff writes it)")
            if kind == "def":
                seen["die"] = read_die(path)
                x1, y1, x2, y2 = seen["die"]
                text = f"die {x2 - x1:g} x {y2 - y1:g} um from ({x1:g}, {y1:g})"
            else:
                if kind == "gds":
                    command = f"{args.gds_python} -c {shlex.quote(GDS_READER)} {path}"
                else:
                    command = args.timer.format(script=args.view_tcl, log=work / f"{name}.log")
                env = {**environment, "VIEW_KIND": kind, "VIEW_FILE": str(path),
                       "VIEW_LIBS": " ".join(libs.get(corner, []))}
                output = run_session(command, env, work / f"{name}.out", rules, f"{kind} session")
                values = {}
                for match in filter(None, map(VIEW_LINE.match, output.splitlines())):
                    values[match.group(1)] = match.group(2).split()
                try:
                    text = judge_view(kind, path, corner, values, seen, top)
                except (KeyError, ValueError) as error:
                    raise Failure(f"the {kind} session did not report {error}")
            print(f"views: {name} read, {text} ({time.time() - started:.1f} s)", flush=True)
        except Failure as error:
            failed.append(name)
            print(f"views: FAIL {name}: {error}", flush=True)
    if failed:
        print(f"views: FAIL, {len(failed)} of {len(views)} views of {top}: {' '.join(failed)}")
        return 1
    print(f"views: PASS, {len(views)} views of {top} read")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The route file gives the layers, the track offsets and pitch, the repeater cell, its first "
               "position and spacing, and the Miller factors of the neighbours (tests/cases/wrap/route.json).")
    parser.add_argument("--route", help="route description (JSON)")
    parser.add_argument("--lef", help="abstract of the block")
    parser.add_argument("--slow-view", help="Liberty of the block at the slow corner")
    parser.add_argument("--fast-view", help="Liberty of the block at the fast corner")
    parser.add_argument("--slow-libs", required=True, help="cell libraries of the slow corner, space-separated")
    parser.add_argument("--fast-libs", required=True, help="cell libraries of the fast corner, space-separated")
    parser.add_argument("--platform-dir", required=True, help="ASAP7 platform with setRC.tcl and the extraction rules")
    parser.add_argument("--tcl", default="scripts/wrap_link.tcl", help="timing script run at each corner")
    parser.add_argument("--timer", required=True, help="batch command of the layout tool, with {script} and {log}")
    parser.add_argument("--log-rules", help="file of regular expressions of log lines that fail a run")
    parser.add_argument("--work", required=True, help="folder of the netlist, SPEF, logs and report")
    parser.add_argument("--views", help="read each hand-off view in this folder in a fresh session, and time nothing")
    parser.add_argument("--top", default="clu", help="name of the block, which names its views")
    parser.add_argument("--macro-list", help="macro list of the platform, with the macro Liberty files")
    parser.add_argument("--view-tcl", default="scripts/read_view.tcl", help="script that reads one view")
    parser.add_argument("--gds-python", default="python3", help="Python with the KLayout module")
    args = parser.parse_args()
    needed = ["macro_list"] if args.views else ["route", "lef", "slow_view", "fast_view"]
    missing = [f"--{name.replace('_', '-')}" for name in needed if getattr(args, name) is None]
    if missing:
        parser.error(f"{' '.join(missing)} required")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.views:
        try:
            return check_views(args)
        except (Failure, OSError) as error:
            print(f"views: FAIL {error}")
            return 1
    report = work / "wrap_link.rpt"
    report.unlink(missing_ok=True)
    command = f"scripts/wrap_link.py --route {args.route} --lef {args.lef} --work {args.work}"
    failures = []
    lines = [f"# generated by {command}", "Wrap-around halo link", ""]
    try:
        lines += check_link(args, work, command, failures)
    except Failure as error:
        failures.append(("input", str(error)))
    except (KeyError, ValueError, OSError) as error:
        failures.append(("input", f"{type(error).__name__} {error}"))
    lines.append("")
    lines += [f"FAIL {kind}: {text}" for kind, text in failures]
    lines += ["wrap: FAIL" if failures else "wrap: PASS", ""]
    report.write_text("\n".join(lines))
    print("\n".join(lines[1:]), end="")
    print(f"wrap: report {report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
