#!/usr/bin/env python3
"""Floorplan, scan and spare cell check of clu."""

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

# Targets of the floorplan plan
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.6
PLAN_WIDTH = 235.0
STORE_CHANNEL = 8.0
BINNER_BAND = 80.0
EAST_ZONE = 40.0
MACRO_ORIENT = "FN"
CHAIN_COUNT = 16
CLK_CHAINS = 15
TOP_SIGNAL_LAYER = "M7"
PIN_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
TAP_REACH = 30.0
PIN_EDGE_REACH = 0.2
SCAN_ENABLE_FANOUT = 64
SPARE_REACH = 25.0
FIFO_MASTER = "fakeregfile_64x64"
STORE_MASTER = "fakeram7_128x64"
FIFO_NAME = re.compile(r"^u_rx_align([0-3])\.u_fifo\.")
STORE_NAME = re.compile(r"^u_cell_store\.bank([0-3])_event([01])_half([01])\.")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF)")
SUPPLY_USES = ("POWER", "GROUND")
TURNED = ("E", "W", "FE", "FW")


class Failed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
        if match:
            value = match.group(2).strip()
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}, "uses": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE":
                macros[name]["uses"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_sections(path):
    text = Path(path).read_text()
    header = text.split("\nCOMPONENTS", 1)[0]
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise Failed(f"{path} has no {name} section")
        sections[name] = [entry.strip() for entry in re.split(r"^\s*- ", match.group(2), flags=re.M) if entry.strip()]
        if len(sections[name]) != int(match.group(1)):
            raise Failed(f"{path}: {name} declares {match.group(1)} entries, {len(sections[name])} were read")
    return header, sections


def read_def(path):
    header, sections = def_sections(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
    rows = []
    site_width = None
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", header, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
        site_width = step / units
    components = {}
    for entry in sections["COMPONENTS"]:
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        components[unescape(words[0])] = (words[1], location)
    pins = {}
    for entry in sections["PINS"]:
        name = unescape(entry.split()[0])
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        pins[name] = ((int(place.group(2)) / units, int(place.group(3)) / units) if place else None, layers)
    nets = {}
    for entry in sections["NETS"]:
        name = unescape(entry.split()[0])
        connections = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", entry)[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return {"die": die, "rows": rows, "site_width": site_width, "components": components, "pins": pins, "nets": nets}


class Design:
    def __init__(self, layout, cells, directions):
        self.layout = layout
        self.cells = cells
        self.components = layout["components"]
        self.pin_net = {}
        self.net_driver = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    drives = directions.get(pin) == "INPUT"
                else:
                    master = self.components[inst][0] if inst in self.components else None
                    drives = bool(master) and cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"
                if drives:
                    self.net_driver[net] = (inst, pin)

    def master(self, inst):
        return self.components[inst][0]

    def driver(self, net):
        return self.net_driver.get(net)

    def trace_back(self, net, through_clock_gates=False):
        """Driver of a net through buffers and inverters, with the count of inversions on the way."""
        inversions = 0
        for _ in range(256):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            inst, pin = driver
            master = self.master(inst)
            if CLOCK_GATE.match(master) and through_clock_gates:
                net = self.pin_net.get((inst, "CLK"))
            elif BUFFER.match(master):
                net = self.pin_net.get((inst, "A"))
                inversions += bool(INVERTER.match(master))
            else:
                return driver, inversions
            if net is None:
                return None, inversions
        return None, inversions


def port_directions(def_path):
    _, sections = def_sections(def_path)
    directions = {}
    for entry in sections["PINS"]:
        match = re.search(r"\+ DIRECTION (\S+)", entry)
        if match:
            directions[unescape(entry.split()[0])] = match.group(1)
    return directions


def area(cells, master):
    width, height = cells[master]["size"]
    return width * height


def core_box(rows):
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x1 for _, _, x1 in rows), max(y for _, y, _ in rows))


def macros_of(design, cells):
    macros = {}
    for name, (master, location) in design.components.items():
        if cells.get(master, {}).get("class", "").startswith("BLOCK"):
            width, height = cells[master]["size"]
            if location[2] in TURNED:
                width, height = height, width
            macros[name] = (master, location[0], location[1], location[0] + width, location[1] + height, location[2])
    return macros


def check_settings(settings):
    faults = []
    expected = {"core_utilization": UTILIZATION, "aspect_ratio": ASPECT_RATIO, "plan_width": PLAN_WIDTH,
                "store_channel": STORE_CHANNEL, "binner_band": BINNER_BAND, "east_zone": EAST_ZONE,
                "clk_chains": CLK_CHAINS, "pclk_chain": CHAIN_COUNT - 1, "tap_reach": TAP_REACH,
                "spare_reach": SPARE_REACH}
    for name, value in expected.items():
        if name not in settings:
            faults.append(f"setting {name} is missing")
        elif abs(float(settings[name]) - value) > 1e-9:
            faults.append(f"setting {name} is {settings[name]}, the plan has {value}")
    if settings.get("macro_orient") != "MY":
        faults.append(f"macro orientation {settings.get('macro_orient')} does not face the pins east")
    for name in ("halo_x", "halo_y"):
        if float(settings.get(name, 0)) <= 0:
            faults.append(f"keep-out {name} is {settings.get(name)}")
    return faults


def check_utilization(floorplan, cells, rows):
    x0, y0, x1, y1 = core_box(rows)
    row_height = rows[1][1] - rows[0][1] if len(rows) > 1 else 0.27
    core_area = (x1 - x0) * (y1 - y0 + row_height)
    used = 0.0
    for master, _ in floorplan["components"].values():
        if cells.get(master, {}).get("class") == "CORE WELLTAP":
            continue
        used += area(cells, master)
    utilization = used / core_area
    width, height = x1 - x0, y1 - y0 + row_height
    faults = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization at the start is {utilization:.4f}, planned {UTILIZATION}")
    if abs(width / height - ASPECT_RATIO) > 0.02:
        faults.append(f"core is {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    # The die is the block's boundary: east-west ASPECT_RATIO times north-south, within one site
    # across and one row up or down
    die_x0, die_y0, die_x1, die_y1 = floorplan["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    site_width = floorplan["site_width"]
    if not site_width:
        raise Failed("the floorplan has no rows to give the site width")
    if not any(abs(die_width - ASPECT_RATIO * (die_height + step * row_height)) <= site_width + 1e-6
               for step in (-1, 0, 1)):
        faults.append(f"die is {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f}, "
                      f"not {ASPECT_RATIO} within one site ({site_width} um) and one row ({row_height} um)")
    return faults, (f"start {utilization:.4f}, core {width:.3f} x {height:.3f} um, "
                    f"die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.4f})")


def check_macros(design, cells, rows, settings):
    faults = []
    macros = macros_of(design, cells)
    x0, y0, x1, y1 = core_box(rows)
    row_height = rows[1][1] - rows[0][1]
    y1 += row_height
    scale = (x1 - x0) / PLAN_WIDTH
    fifos = {}
    banks = collections.defaultdict(list)
    for name, (master, mx0, my0, mx1, my1, orient) in macros.items():
        if orient != MACRO_ORIENT:
            faults.append(f"{name} is placed {orient}, not {MACRO_ORIENT} with its pins east")
        fifo = FIFO_NAME.match(name)
        store = STORE_NAME.match(name)
        if master == FIFO_MASTER and fifo:
            fifos[int(fifo.group(1))] = (mx0, my0, mx1, my1)
        elif master == STORE_MASTER and store:
            banks[int(store.group(1))].append((mx0, my0, mx1, my1))
        else:
            faults.append(f"{name} ({master}) is not a macro of the plan")
    if sorted(fifos) != [0, 1, 2, 3] or sorted(banks) != [0, 1, 2, 3] or any(len(column) != 4 for column in banks.values()):
        faults.append("the plan's 4 FIFOs and 4 columns of 4 cell-store macros are not all there")
        return faults, macros, fifos, banks

    # FIFO column flush with the west edge, stream 0 northmost
    for stream, (mx0, _, _, _) in fifos.items():
        if abs(mx0 - x0) > 1e-6:
            faults.append(f"FIFO {stream} stands {mx0 - x0:.3f} um off the west edge")
    tops = [fifos[stream][3] for stream in range(4)]
    if tops != sorted(tops, reverse=True):
        faults.append("the FIFOs are not in stream order from the north")

    # Cell-store columns, centred, channels and zones
    columns = []
    for bank in range(4):
        xs = {round(box[0], 3) for box in banks[bank]}
        if len(xs) != 1:
            faults.append(f"bank {bank} is not one column")
        bottom = min(box[1] for box in banks[bank])
        top = max(box[3] for box in banks[bank])
        columns.append((min(box[0] for box in banks[bank]), max(box[2] for box in banks[bank]), bottom, top))
        # Macros sit on a grid of eight rows, so a column can lie half a step off centre
        if abs((bottom + top) / 2 - (y0 + y1) / 2) > 4 * row_height + 1e-6:
            faults.append(f"bank {bank} is not centred north-south")
    if [column[0] for column in columns] != sorted(column[0] for column in columns):
        faults.append("the banks are not in order from the west")
    for bank in range(4):
        channel_end = columns[bank + 1][0] if bank < 3 else x1 - EAST_ZONE * scale
        if channel_end - columns[bank][1] < STORE_CHANNEL - 1e-6:
            faults.append(f"the channel east of bank {bank} is {channel_end - columns[bank][1]:.2f} um")
    fifo_east = max(box[2] for box in fifos.values())
    if columns[0][0] - fifo_east < 0.9 * BINNER_BAND * scale:
        faults.append(f"the binner band is {columns[0][0] - fifo_east:.2f} um wide")

    # Keep-outs around every macro
    halo_x = float(settings["halo_x"])
    halo_y = float(settings["halo_y"])
    boxes = sorted((mx0 - halo_x, my0 - halo_y, mx1 + halo_x, my1 + halo_y, name)
                   for name, (_, mx0, my0, mx1, my1, _) in macros.items())
    for name, (master, location) in design.components.items():
        if name in macros or location is None:
            continue
        width, height = cells[master]["size"]
        cx0, cy0 = location[0], location[1]
        for bx0, by0, bx1, by1, macro in boxes:
            if cx0 < bx1 - 1e-6 and bx0 < cx0 + width - 1e-6 and cy0 < by1 - 1e-6 and by0 < cy0 + height - 1e-6:
                faults.append(f"{name} lies in the keep-out of {macro}")
    return faults, macros, fifos, banks


def check_pins(design, fifos, banks, rows):
    faults = []
    die_x0, die_y0, die_x1, die_y1 = design.layout["die"]
    x0, _, x1, _ = core_box(rows)
    fifo_east = max(box[2] for box in fifos.values()) if fifos else x0
    store_west = min(box[0] for column in banks.values() for box in column) if banks else x1

    def edge(position):
        x, y = position
        if abs(x - die_x0) < PIN_EDGE_REACH:
            return "west"
        if abs(x - die_x1) < PIN_EDGE_REACH:
            return "east"
        if abs(y - die_y1) < PIN_EDGE_REACH:
            return "north"
        if abs(y - die_y0) < PIN_EDGE_REACH:
            return "south"
        return "inside"

    halo_s_east = max((position[0] for name, (position, _) in design.layout["pins"].items()
                       if name.startswith("halo_s_") and position), default=x0)
    for name, (position, layers) in design.layout["pins"].items():
        if position is None:
            faults.append(f"pin {name} is not placed")
            continue
        stream = re.match(r"^rx([0-3])_", name)
        if stream:
            want = "west"
        elif name.startswith("cl_"):
            want = "east"
        elif name.startswith("halo_n_"):
            want = "north"
        else:
            want = "south"
        side = edge(position)
        if side != want:
            faults.append(f"pin {name} is on the {side} edge, planned {want}")
            continue
        if not layers <= PIN_LAYERS:
            faults.append(f"pin {name} is on {' '.join(sorted(layers))}")
        if stream and fifos:
            _, fy0, _, fy1 = fifos[int(stream.group(1))]
            if not fy0 - 1e-3 <= position[1] <= fy1 + 1e-3:
                faults.append(f"pin {name} is not beside the FIFO of stream {stream.group(1)}")
        if name.startswith("halo_") and not fifo_east <= position[0] <= store_west:
            faults.append(f"pin {name} is not above or below the binner band")
        if want == "south" and not name.startswith("halo_s_") and position[0] < halo_s_east:
            faults.append(f"pin {name} lies west of the halo_s ports")
    return faults


def read_chain_list(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            raise Failed(f"{path}: cannot read line '{line}'")
        entries.append((int(words[0]), int(words[1]), words[2], unescape(words[3])))
    return entries


def check_chains(design, chains_path, sync_path, spares):
    faults = []
    chains = collections.defaultdict(list)
    clocks = collections.defaultdict(set)
    for chain, position, clock, inst in read_chain_list(chains_path):
        if position != len(chains[chain]):
            faults.append(f"chain {chain} skips position {len(chains[chain])}")
        chains[chain].append(inst)
        clocks[chain].add(clock)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        faults.append(f"{len(chains)} chains, planned {CHAIN_COUNT}")
        return faults, ""
    lengths = [len(chains[chain]) for chain in range(CLK_CHAINS)]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"clk chain lengths run from {min(lengths)} to {max(lengths)}")

    sync_prefixes = [line.split()[0] + "." for line in Path(sync_path).read_text().splitlines() if line.strip()]
    scan_flops = {name for name, (master, _) in design.components.items()
                  if SCAN_FLOP.match(master) and name not in spares}
    chained = [inst for chain in chains.values() for inst in chain]
    if len(chained) != len(set(chained)):
        faults.append("a flop stands in two chains")
    if set(chained) != scan_flops:
        faults.append(f"{len(scan_flops - set(chained))} scan flops are in no chain, {len(set(chained) - scan_flops)} chain entries are no scan flop")
    for name, (master, _) in design.components.items():
        in_sync = any(name.startswith(prefix) for prefix in sync_prefixes)
        if in_sync and SCAN_FLOP.match(master):
            faults.append(f"synchronizer stage {name} is scanned")
        if not in_sync and PLAIN_FLOP.match(master):
            faults.append(f"flop {name} has no scan twin")

    # Domains and connections, traced in the layout
    for chain in range(CHAIN_COUNT):
        want = "pclk" if chain == CHAIN_COUNT - 1 else "clk"
        if clocks[chain] != {want}:
            faults.append(f"chain {chain} is listed on {' '.join(sorted(clocks[chain]))}, planned {want}")
        previous = ("PIN", f"scan_in[{chain}]")
        for inst in chains[chain]:
            if inst not in design.components:
                faults.append(f"chain {chain} lists {inst}, which the layout lacks")
                break
            source, _ = design.trace_back(design.pin_net.get((inst, "CLK")), through_clock_gates=True)
            if source != ("PIN", want):
                faults.append(f"{inst} in chain {chain} is clocked from {source}, not {want}")
            scan_input, inversions = design.trace_back(design.pin_net.get((inst, "SI")))
            if scan_input != previous or inversions % 2:
                faults.append(f"{inst} in chain {chain} takes its scan input from {scan_input} through {inversions} inversions, not from {previous}")
            previous = (inst, "QN")
        last = chains[chain][-1]
        if any(last.startswith(prefix) for prefix in sync_prefixes):
            faults.append(f"chain {chain} ends on synchronizer stage {last}")
        out_net = design.pin_net.get(("PIN", f"scan_out[{chain}]"))
        out, inversions = design.trace_back(out_net) if out_net else (None, 0)
        if out != (last, "QN") or inversions % 2:
            faults.append(f"scan_out[{chain}] is driven from {out}, not the last flop {last}")
    summary = f"{CHAIN_COUNT} chains, clk lengths {min(lengths)} to {max(lengths)}, pclk {len(chains[CHAIN_COUNT - 1])}"
    return faults, summary


def check_leaf_order(design, chains_path):
    """Each clock-tree leaf's flops stand together in the walk of their domain's chains."""
    chains = collections.defaultdict(list)
    for chain, _, _, inst in read_chain_list(chains_path):
        chains[chain].append(inst)
    faults = []
    walks = {"clk": [chains[chain] for chain in range(CLK_CHAINS)], "pclk": [chains[CHAIN_COUNT - 1]]}
    links = crossing = 0
    wire = 0.0
    leaves_seen = set()
    for domain, walk in walks.items():
        runs = collections.Counter()
        previous_leaf = None
        for members in walk:
            previous = None
            for inst in members:
                if inst not in design.components:
                    raise Failed(f"chain list names {inst}, which the layout lacks")
                driver = design.driver(design.pin_net.get((inst, "CLK")))
                if driver is None:
                    raise Failed(f"{inst} has no driven clock net")
                leaf = driver[0]
                leaves_seen.add(leaf)
                if leaf != previous_leaf:
                    runs[leaf] += 1
                if previous is not None:
                    links += 1
                    crossing += leaf != previous_leaf
                    (x0, y0, _), (x1, y1, _) = design.components[previous][1], design.components[inst][1]
                    wire += abs(x1 - x0) + abs(y1 - y0)
                previous, previous_leaf = inst, leaf
        for leaf, count in sorted(runs.items()):
            if count > 1:
                faults.append(f"the {domain} flops of leaf {leaf} stand in {count} separate runs of the chains")
    summary = (f"{len(leaves_seen)} leaves, {crossing} of {links} links across leaves, "
               f"flop-to-flop scan wire {wire:.0f} um")
    return faults, summary


def check_scan_enable(design, spares):
    faults = []
    start = design.pin_net.get(("PIN", "scan_en"))
    if start is None:
        return ["scan_en has no net"]
    reached = 0
    inverted = 0
    frontier = [(start, 0)]
    widest = 0
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in design.layout["nets"][net] if inst != "PIN" and (inst, pin) != design.driver(net)]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = design.master(inst)
            if BUFFER.match(master):
                output = design.pin_net.get((inst, "Y"))
                if output:
                    frontier.append((output, inversions + bool(INVERTER.match(master))))
            elif pin == "SE":
                reached += 1
                inverted += inversions % 2
    if inverted:
        faults.append(f"scan_en reaches {inverted} SE pins inverted")
    # Spare flops hold SE on their tie cell, so they are left out of the count
    scan_flops = sum(1 for name, (master, _) in design.components.items()
                     if SCAN_FLOP.match(master) and name not in spares)
    clock_gates = sum(1 for master, _ in design.components.values() if CLOCK_GATE.match(master))
    if reached != scan_flops + clock_gates:
        faults.append(f"scan_en reaches {reached} SE pins of {scan_flops + clock_gates}")
    if widest > SCAN_ENABLE_FANOUT:
        faults.append(f"a net of the scan_en tree drives {widest} pins")
    return faults, f"{reached} SE pins, widest net {widest}"


def check_taps(design, cells, rows):
    faults = []
    segments = collections.defaultdict(list)
    for x0, y, x1 in rows:
        segments[round(y, 3)].append((x0, x1))
    taps = collections.defaultdict(list)
    others = []
    for name, (master, location) in design.components.items():
        info = cells.get(master)
        if info is None or location is None or info["class"].startswith("BLOCK"):
            continue
        centre = location[0] + info["size"][0] / 2
        key = round(location[1], 3)
        if info["class"] == "CORE WELLTAP":
            taps[key].append(centre)
        else:
            others.append((name, key, centre))
    for key in taps:
        taps[key].sort()
    far = 0
    for name, key, centre in others:
        row = taps.get(key, [])
        segment = next(((x0, x1) for x0, x1 in segments.get(key, []) if x0 <= centre <= x1), None)
        index = bisect.bisect_left(row, centre)
        near = [row[i] for i in (index - 1, index) if 0 <= i < len(row)]
        if segment:
            near = [tap for tap in near if segment[0] <= tap <= segment[1]]
        if not near or min(abs(tap - centre) for tap in near) > TAP_REACH:
            far += 1
            if far <= 5:
                faults.append(f"{name} is over {TAP_REACH} um from a tap in its row")
    if far > 5:
        faults.append(f"{far} cells in all lie beyond the tap reach")
    return faults


def spare_plan(settings):
    names = ("spare_prefix", "spare_vt", "spare_gates", "spare_flop", "spare_clk_flops", "spare_pclk_flops", "spare_tie")
    missing = [name for name in names if name not in settings]
    if missing:
        raise Failed(f"the settings lack {' '.join(missing)}")
    gates = settings["spare_gates"]
    if not isinstance(gates, list) or not gates or len(gates) % 2:
        raise Failed(f"cannot read spare_gates '{gates}' as kinds and counts")
    try:
        counts = {kind: int(count) for kind, count in zip(gates[::2], gates[1::2])}
        clk_flops = int(settings["spare_clk_flops"])
        pclk_flops = int(settings["spare_pclk_flops"])
    except ValueError as error:
        raise Failed(f"cannot read the spare counts: {error}")
    flop = settings["spare_flop"]
    return {"prefix": settings["spare_prefix"], "vt": settings["spare_vt"], "tie": settings["spare_tie"],
            "gates": counts, "flop": flop, "clk": f"{flop}_clk", "pclk": f"{flop}_pclk",
            "counts": {**counts, f"{flop}_clk": clk_flops}, "pclk_flops": pclk_flops}


def find_spares(design, plan):
    """Spare cells by name, each with its group, kind and index, and the names that do not parse."""
    pattern = re.compile(rf"^({re.escape(plan['prefix'])}_g\d{{2,}})_(.+)$")
    spares = {}
    unparsed = []
    for name in design.components:
        if not name.startswith(plan["prefix"] + "_"):
            continue
        match = pattern.match(name)
        cell = match.group(2) if match else ""
        kind, _, index = cell.rpartition("_")
        if cell == "tie":
            kind, index = "tie", "0"
        elif kind == plan["clk"] or kind == plan["pclk"]:
            pass
        elif kind not in plan["gates"]:
            kind = ""
        if not kind or not index.isdigit():
            unparsed.append(name)
            continue
        spares[name] = (match.group(1), kind, int(index))
    return spares, unparsed


def spare_master(plan, kind):
    base = plan["tie"] if kind == "tie" else plan["flop"] if kind in (plan["clk"], plan["pclk"]) else kind
    return f"{base}_ASAP7_75t_{plan['vt']}"


def pins_of(cells, master, direction):
    info = cells[master]
    return [pin for pin, way in info["pins"].items() if way == direction and info["uses"].get(pin) not in SUPPLY_USES]


def centre(cells, master, location):
    width, height = cells[master]["size"]
    if location[2] in TURNED:
        width, height = height, width
    return location[0] + width / 2, location[1] + height / 2


def describe(source):
    if source is None:
        return "nothing"
    return f"port {source[1]}" if source[0] == "PIN" else f"{source[0]} {source[1]}"


def spare_groups(spares):
    groups = collections.defaultdict(collections.Counter)
    for group, kind, _ in spares.values():
        groups[group][kind] += 1
    return groups


def check_spare_counts(design, cells, plan, spares, unparsed):
    faults = [f"{name} is no spare cell of the plan" for name in unparsed]
    if not spares:
        faults.append("the layout holds no spare cells")
        return faults, "no spare cells", []
    groups = spare_groups(spares)

    # Groups numbered from 00 without a gap
    numbers = sorted(int(group.rsplit("_g", 1)[1]) for group in groups)
    if numbers != list(range(len(numbers))):
        faults.append(f"group numbers run from {numbers[0]:02d} to {numbers[-1]:02d} with {numbers[-1] + 1 - len(numbers)} missing")

    # Every kind in each group, exactly as planned
    plan_counts = {"tie": 1, **plan["counts"]}
    for group, kinds in sorted(groups.items()):
        for kind, count in plan_counts.items():
            if kinds[kind] != count:
                faults.append(f"{group} holds {kinds[kind]} {kind}, planned {count}")
        if kinds[plan["pclk"]] not in (0, plan["pclk_flops"]):
            faults.append(f"{group} holds {kinds[plan['pclk']]} {plan['pclk']}, planned 0 or {plan['pclk_flops']}")

    # Masters, placement and area by kind
    totals = collections.Counter()
    areas = collections.Counter()
    for name, (group, kind, _) in sorted(spares.items()):
        master, location = design.components[name]
        if master != spare_master(plan, kind):
            faults.append(f"{name} has master {master}, planned {spare_master(plan, kind)}")
        if location is None:
            faults.append(f"{name} is not placed")
        totals[kind] += 1
        areas[kind] += area(cells, master)
    pclk_groups = sum(1 for kinds in groups.values() if kinds[plan["pclk"]])
    planned = len(groups) * sum(plan_counts.values()) + pclk_groups * plan["pclk_flops"]
    if len(spares) != planned:
        faults.append(f"{len(spares)} spare cells in {len(groups)} groups, {pclk_groups} with pclk flops, planned {planned}")
    lines = [f"spare {kind:12} {totals[kind]:5d} cells {areas[kind]:7.2f} um2" for kind in ["tie", *plan["counts"], plan["pclk"]]]
    summary = (f"{len(groups)} groups ({pclk_groups} with pclk flops), {len(spares)} cells, "
               f"{sum(areas.values()):.1f} um2")
    return faults, summary, lines


def check_spare_ties(design, cells, spares):
    faults = []
    inputs = collections.defaultdict(set)
    for name, (group, kind, _) in sorted(spares.items()):
        if kind == "tie":
            continue
        for pin in pins_of(cells, design.master(name), "INPUT"):
            if pin == "CLK":
                continue
            inputs[group].add((name, pin))
            net = design.pin_net.get((name, pin))
            if net is None:
                faults.append(f"input {pin} of {name} is on no net")
            elif net != f"{group}_low":
                faults.append(f"input {pin} of {name} is on net {net}, not {group}_low")

    # Each tie net holds its own tie and its own group's inputs alone
    for group in sorted(spare_groups(spares)):
        net = f"{group}_low"
        tie = f"{group}_tie"
        connections = design.layout["nets"].get(net)
        if connections is None:
            faults.append(f"{group} has no net {net}")
            continue
        outputs = {(tie, pin) for pin in pins_of(cells, design.master(tie), "OUTPUT")} if tie in spares else set()
        if not outputs or not outputs <= set(connections):
            faults.append(f"net {net} is not driven by {tie}")
        for inst, pin in connections:
            if (inst, pin) in outputs or (inst, pin) in inputs[group]:
                continue
            faults.append(f"net {net} also reaches {'port' if inst == 'PIN' else inst} {pin}")
    count = sum(len(pins) for pins in inputs.values())
    return faults, f"{count} inputs on {len(inputs)} tie nets"


def check_spare_outputs(design, cells, spares):
    faults = []
    outputs = 0
    for name, (_, kind, _) in sorted(spares.items()):
        if kind == "tie":
            continue
        for pin in pins_of(cells, design.master(name), "OUTPUT"):
            outputs += 1
            net = design.pin_net.get((name, pin))
            others = [connection for connection in design.layout["nets"].get(net, []) if connection != (name, pin)]
            if others:
                inst, other_pin = others[0]
                faults.append(f"output {pin} of {name} is on net {net} with {len(others)} more pins, "
                              f"{'port' if inst == 'PIN' else inst} {other_pin} first")
    return faults, f"{outputs} outputs, {len(faults)} loaded"


def check_spare_clocks(design, plan, spares):
    faults = []
    clocked = collections.Counter()
    for name, (_, kind, _) in sorted(spares.items()):
        if kind not in (plan["clk"], plan["pclk"]):
            continue
        want = "clk" if kind == plan["clk"] else "pclk"
        net = design.pin_net.get((name, "CLK"))
        source, _ = design.trace_back(net, through_clock_gates=True) if net else (None, 0)
        if source != ("PIN", want):
            faults.append(f"{name} is clocked from {describe(source)}, not {want}")
        else:
            clocked[want] += 1
    return faults, f"{clocked['clk']} flops on clk, {clocked['pclk']} on pclk"


def check_spare_reach(design, cells, plan, spares):
    """Nearest spare of each kind to every register, through bins one reach wide."""
    faults = []
    bins = collections.defaultdict(list)
    by_kind = collections.defaultdict(list)
    for name, (_, kind, _) in spares.items():
        master, location = design.components[name]
        if kind == "tie" or location is None:
            continue
        x, y = centre(cells, master, location)
        bins[(int(x // SPARE_REACH), int(y // SPARE_REACH))].append((x, y, kind, name))
        by_kind[kind].append((x, y, name))

    # Registers and their clock ports
    registers = []
    for name, (master, location) in design.components.items():
        if name in spares or name.startswith(plan["prefix"] + "_") or not REGISTER.match(master) or location is None:
            continue
        net = design.pin_net.get((name, "CLK"))
        source, _ = design.trace_back(net, through_clock_gates=True) if net else (None, 0)
        if source not in (("PIN", "clk"), ("PIN", "pclk")):
            faults.append(f"register {name} is clocked from {describe(source)}, no clock port")
        registers.append((name, *centre(cells, master, location), source == ("PIN", "pclk")))

    # Nearest spare of each kind
    common = list(plan["counts"])
    worst = {}
    beyond = collections.Counter()
    for name, x, y, on_pclk in registers:
        column, row = int(x // SPARE_REACH), int(y // SPARE_REACH)
        nearest = {}
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for spare_x, spare_y, kind, spare in bins.get((column + step_x, row + step_y), ()):
                    distance = abs(spare_x - x) + abs(spare_y - y)
                    if kind not in nearest or distance < nearest[kind][0]:
                        nearest[kind] = (distance, spare)
        for kind in common + [plan["pclk"]] * on_pclk:
            # Look at every spare of the kind only where the bins hold none within reach
            if kind not in nearest or nearest[kind][0] > SPARE_REACH:
                nearest[kind] = min(((abs(spare_x - x) + abs(spare_y - y), spare) for spare_x, spare_y, spare in by_kind[kind]),
                                    default=(float("inf"), "none"))
            distance, spare = nearest[kind]
            if distance > SPARE_REACH + 1e-6:
                beyond[kind] += 1
            if kind not in worst or distance > worst[kind][0]:
                worst[kind] = (distance, name, spare)
    for kind, count in sorted(beyond.items()):
        distance, name, spare = worst[kind]
        faults.append(f"{count} registers have no {kind} within {SPARE_REACH} um, worst {name} at {distance:.2f} um from {spare}")
    lines = [f"spare {kind:12} worst {distance:6.2f} um, from {name} to {spare}"
             for kind, (distance, name, spare) in worst.items()]
    if not registers:
        faults.append("the layout holds no registers")
        return faults, "no registers", lines
    kind, (distance, name, _) = max(worst.items(), key=lambda item: item[1][0])
    pclk_registers = sum(1 for register in registers if register[3])
    summary = (f"{len(registers)} registers ({pclk_registers} on pclk), worst {distance:.2f} um ({kind} from {name}), "
               f"bound {SPARE_REACH} um")
    return faults, summary, lines


def check_spare_scan(plan, spares, chains_path):
    faults = []
    flops = sum(1 for _, kind, _ in spares.values() if kind in (plan["clk"], plan["pclk"]))
    for chain, position, _, inst in read_chain_list(chains_path):
        if inst in spares or inst.startswith(plan["prefix"] + "_"):
            faults.append(f"{inst} stands in chain {chain} at position {position}")
    return faults, f"{flops} spare flops, {len(faults)} in the chain list"


def region_report(design, cells, rows, fifos, banks):
    """Cell density of the plan's zones and the centre of each unit, for the run records."""
    x0, y0, x1, y1 = core_box(rows)
    y1 += rows[1][1] - rows[0][1]
    fifo_east = max(box[2] for box in fifos.values())
    store_west = min(box[0] for column in banks.values() for box in column)
    store_east = max(box[2] for column in banks.values() for box in column) + STORE_CHANNEL
    zones = [("FIFO column", x0, fifo_east), ("binner band", fifo_east, store_west),
             ("cell store", store_west, store_east), ("east zone", store_east, x1)]
    used = collections.Counter()
    blocked = collections.Counter()
    units = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, (master, location) in design.components.items():
        if location is None:
            continue
        width, height = cells[master]["size"]
        centre_x = location[0] + width / 2
        zone = next((zone for zone, left, right in zones if left <= centre_x < right), zones[-1][0])
        if cells[master]["class"].startswith("BLOCK"):
            blocked[zone] += width * height
            continue
        if "SPACER" in cells[master]["class"]:
            continue
        used[zone] += width * height
        unit = units[name.split(".", 1)[0] if "." in name else "(top)"]
        unit[0] += centre_x
        unit[1] += location[1] + height / 2
        unit[2] += 1
    lines = []
    for zone, left, right in zones:
        free = (right - left) * (y1 - y0) - blocked[zone]
        lines.append(f"zone {zone:12} x {left:6.1f} to {right:6.1f} um, cell density {100 * used[zone] / free:5.1f}%")
    for unit, (sum_x, sum_y, count) in sorted(units.items(), key=lambda item: -item[1][2]):
        if count >= 100:
            lines.append(f"unit {unit:20} {count:6d} cells, centre ({sum_x / count:6.1f}, {sum_y / count:6.1f}) um")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--sync", required=True, help="synchronizer instances")
    parser.add_argument("--leaf-order", action="store_true",
                        help="also check that each clock-tree leaf's flops stand together in the chains")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    args = parser.parse_args()

    results = []
    try:
        print("check_floorplan: reading views and layouts", flush=True)
        cells = read_lef(args.lef)
        settings = read_settings(args.settings)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan)
        design = Design(placed, cells, port_directions(args.placed))
        rows = floorplan["rows"]
        missing = sorted({master for master, _ in placed["components"].values()} - set(cells))
        if missing:
            raise Failed(f"no LEF for {' '.join(missing[:5])}")
        plan = spare_plan(settings)
        spares, unparsed = find_spares(design, plan)

        print("check_floorplan: settings and utilization", flush=True)
        results.append(("settings", check_settings(settings), ""))
        faults, summary = check_utilization(floorplan, cells, rows)
        results.append(("utilization", faults, summary))
        layers = settings.get("signal_layers", "")
        top = layers.split("-")[-1] if layers else ""
        results.append(("routing layers", [] if top == TOP_SIGNAL_LAYER else [f"signal layers {layers}, top planned {TOP_SIGNAL_LAYER}"], layers))

        print("check_floorplan: macros, keep-outs and pins", flush=True)
        faults, macros, fifos, banks = check_macros(design, cells, rows, settings)
        results.append(("macros and keep-outs", faults, f"{len(macros)} macros"))
        results.append(("pin sides", check_pins(design, fifos, banks, rows), f"{len(placed['pins'])} pins"))

        print("check_floorplan: scan chains and enable", flush=True)
        faults, summary = check_chains(design, args.chains, args.sync, spares)
        results.append(("scan chains", faults, summary))
        if args.leaf_order:
            faults, summary = check_leaf_order(design, args.chains)
            results.append(("scan leaf order", faults, summary))
        faults, summary = check_scan_enable(design, spares)
        results.append(("scan enable tree", faults, summary))

        print("check_floorplan: taps", flush=True)
        results.append(("taps", check_taps(design, cells, rows), f"reach {TAP_REACH} um"))

        print("check_floorplan: spare cells", flush=True)
        faults, summary, spare_lines = check_spare_counts(design, cells, plan, spares, unparsed)
        results.append(("spares: counts", faults, summary))
        results.append(("spares: tied inputs", *check_spare_ties(design, cells, spares)))
        results.append(("spares: open outputs", *check_spare_outputs(design, cells, spares)))
        results.append(("spares: clocks", *check_spare_clocks(design, plan, spares)))
        faults, summary, lines = check_spare_reach(design, cells, plan, spares)
        results.append(("spares: reach", faults, summary))
        spare_lines += lines
        results.append(("spares: scan", *check_spare_scan(plan, spares, args.chains)))
        regions = region_report(design, cells, rows, fifos, banks) if fifos and banks else []
    except (Failed, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"check_floorplan: cannot run: {error!r}")
        return 2

    failed = 0
    for name, faults, summary in results:
        status = "FAIL" if faults else "pass"
        failed += bool(faults)
        print(f"{status:5} {name:22} {summary}")
        for fault in faults[:20]:
            print(f"      {fault}")
        if len(faults) > 20:
            print(f"      and {len(faults) - 20} more")
    for line in spare_lines + regions:
        print(f"info  {line}")
    print(f"check_floorplan: {failed} of {len(results)} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
