#!/usr/bin/env python3
# Combahee-CLU test vector generator

import argparse
import random
import re
import sys
from dataclasses import dataclass, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import clu_model as model
from clu_model import Cell, Config, HaloWord, NORTH, SOUTH, SECTORS

GENERATOR = "model/gen_vectors.py"

# Entry kinds of a vector file
END = 0
SETUP = 1
STREAM = 2
HALO_RX = 3
EXPECT_CL = 4
EXPECT_HALO = 5
APB = 6
RESET = 7
MARK = 8
DEPOSIT = 9

RST_N = 0
PRESETN = 1

# Register map
ID = 0x000
CELL_THRESHOLD = 0x004
SEED_THRESHOLD = 0x008
LATENCY = 0x00C
CONTROL = 0x010
STATUS = 0x014
COUNTER_ADDRESS = {name: 0x100 + 4 * index for index, name in enumerate(model.COUNTER_NAMES)}
COUNTER_AT = {address: name for name, address in COUNTER_ADDRESS.items()}
IMMEDIATE = (ID, CELL_THRESHOLD, SEED_THRESHOLD, LATENCY, CONTROL)
DEFAULT_REGISTERS = {"cell": 0x0004, "seed": 0x0040, "latency": model.LATENCY_MAX}

# Schedule of a run
RELEASE = 8
BOOT_READY = 400
FIRST_EVENT = 420
WRITE_SPACING = 25
COUNTER_SPACING = 80
COUNTER_DEADLINE = 400
ACCESS_DEADLINE = 1000
TAIL = 40

# Last list place whose seed can share a bin with seed 0
LAST_SHARED_PLACE = 9

# Least length of a long core reset, and the earliest start of event seen after a core reset in cycles after rst_n rises
LONG_CORE_RESET = 100
FIRST_START = 4
TEST_MODE_FIRST_START = 2

# Latest end of the wait for the configuration, in cycles after rst_n falls: 5 pclk periods and 4 clk cycles.
# The testbenches run pclk at 10.03 ns rather than 10 ns, which still ends the wait within that cycle.
LATEST_WAIT = 49

# Clock edges of the testbenches in picoseconds, which a clear timed to the cycle depends on: the first
# rising edge of clk and of pclk, and their periods at a clk period of 1.111 ns
CLK_FIRST_RISE_PS = 556
CLK_PERIOD_PS = 1111
PCLK_FIRST_RISE_PS = 8315
PCLK_PERIOD_PS = 10030

# Least distance between the pclk edge that raises a timed clear and the nearest clk edge
EDGE_MARGIN_PS = 100

# Cycles after an APB access's deadline by which the testbench has released the bus
ACCESS_RELEASE = 12

# Fewest wait cycles of a counter read, since its request and the snapshot's acknowledge each cross a
# two-stage synchronizer
COUNTER_LEAST_WAITS = 4


def id_value(sector):
    return model.SEED_DEPTH | model.LATENCY_MIN << 8 | sector << 24 | model.REVISION << 28


@dataclass
class ApbOp:
    cycle: int
    unit: int
    write: bool
    address: int
    wdata: int = 0
    poll: bool = False
    either: bool = False
    first: bool = False
    mask: int = 0xFFFFFFFF
    expect: int = 0
    slverr: int = 0
    deadline: int = ACCESS_DEADLINE
    counter: str = None
    exact: bool = False

    def pack(self):
        payload = (int(self.write) << 127
                   | int(self.poll) << 126
                   | int(self.either) << 125
                   | int(self.first) << 124
                   | (self.address & 0xFFF) << 112
                   | (self.wdata & 0xFFFFFFFF) << 80
                   | (self.expect & 0xFFFFFFFF) << 48
                   | (self.mask & 0xFFFFFFFF) << 16
                   | self.slverr << 15
                   | int(self.exact) << 14)
        return entry(APB, self.cycle, payload, unit=self.unit, aux=self.deadline)


def entry(kind, cycle, payload, unit=0, aux=0):
    assert 0 <= cycle < 1 << 32 and 0 <= aux < 1 << 25 and 0 <= payload < 1 << 128
    return (kind, cycle, kind << 188 | unit << 185 | aux << 160 | cycle << 128 | payload)


# Register file of the APB side

def register_write(registers, address, data):
    """Returns (slverr, clear) and updates the registers of an accepted write."""
    address &= 0xFFC
    if address == CELL_THRESHOLD:
        registers["cell"] = data & 0xFFFF
    elif address == SEED_THRESHOLD:
        registers["seed"] = data & 0xFFFF
    elif address == LATENCY:
        latency = data & 0x3FF
        if not model.LATENCY_MIN <= latency <= model.LATENCY_MAX:
            return 1, False
        registers["latency"] = latency
    elif address == CONTROL:
        return 0, bool(data & 1)
    else:
        return 1, False
    return 0, False


def register_read(registers, address, sector):
    """Returns (rdata, slverr), or the counter's name for a counter read."""
    address &= 0xFFC
    if address == ID:
        return id_value(sector), 0
    if address == CELL_THRESHOLD:
        return registers["cell"], 0
    if address == SEED_THRESHOLD:
        return registers["seed"], 0
    if address == LATENCY:
        return registers["latency"], 0
    if address in COUNTER_AT:
        return COUNTER_AT[address]
    assert address != STATUS, "STATUS is read by a poll"
    return 0, 1


def config_of(registers):
    return Config(registers["cell"], registers["seed"], registers["latency"])


def clear_cycle(cycle):
    """Clear cycle of a write to CONTROL that the testbench starts in the cycle, with no transfer under way.

    Returns the cycle and the distance in picoseconds from the pclk edge that raises the transfer to
    the nearest clk edge. The access starts 1 ps after clk edge `cycle`, its setup begins at the next
    pclk rise, it completes two rises later, and the rise after that raises the transfer. The clear
    cycle is the third clk cycle that begins after that edge.
    """
    start = CLK_FIRST_RISE_PS + CLK_PERIOD_PS * cycle + 1
    setup = max(0, (start - PCLK_FIRST_RISE_PS) // PCLK_PERIOD_PS + 1)
    request = PCLK_FIRST_RISE_PS + PCLK_PERIOD_PS * (setup + 3)
    edge = (request - CLK_FIRST_RISE_PS) // CLK_PERIOD_PS + 1
    after = CLK_FIRST_RISE_PS + CLK_PERIOD_PS * edge - request
    before = request - (CLK_FIRST_RISE_PS + CLK_PERIOD_PS * (edge - 1))
    return edge + 2, min(after, before)


def pclk_rise(time_ps, coincident):
    """Number of the first pclk rise after time_ps, counting a rise at time_ps itself when coincident is set."""
    if time_ps < PCLK_FIRST_RISE_PS:
        return 0
    number, rest = divmod(time_ps - PCLK_FIRST_RISE_PS, PCLK_PERIOD_PS)
    return number if coincident and rest == 0 else number + 1


def pclk_rise_ps(number):
    return PCLK_FIRST_RISE_PS + PCLK_PERIOD_PS * number


def cut_read_edges(cycle, fall):
    """pclk rises of a counter read that the testbench starts in the cycle, with rst_n falling at clk edge `fall`.

    Returns the latest rise at which its setup can begin, the earliest rise at which its apb_ready can
    rise, and the earliest edge p. Where two edges coincide, either order is taken, so that the setup
    is as late and the other two are as early as the race allows.
    """
    start_ps = CLK_FIRST_RISE_PS + CLK_PERIOD_PS * cycle + 1
    fall_ps = CLK_FIRST_RISE_PS + CLK_PERIOD_PS * fall
    setup = pclk_rise(start_ps, False)
    ready = pclk_rise(start_ps, True) + 1 + COUNTER_LEAST_WAITS

    # p is the third rise after the fall, or the fourth when no clk rise comes before the first of them
    first = pclk_rise(fall_ps, True)
    report = first + 2 if fall_ps + CLK_PERIOD_PS <= pclk_rise_ps(first) else first + 3
    return setup, ready, report


def cut_counter_read(scenario, cycle, fall, name):
    """A counter read in progress when rst_n falls at clk edge `fall`, which must end with apb_slverr and read 0.

    The description lets such a read return the count when its apb_ready rises before p, so the read is
    placed only where its setup begins before the fall and its apb_ready cannot rise before p. It must
    start in its own cycle, because a late start moves both edges.
    """
    assert all(op.cycle + op.deadline + ACCESS_RELEASE <= cycle for op in scenario.ops), \
        f"{scenario.name}: counter read at {cycle} may start after its cycle"
    setup, ready, report = cut_read_edges(cycle, fall)
    assert pclk_rise_ps(setup) < CLK_FIRST_RISE_PS + CLK_PERIOD_PS * fall, \
        f"{scenario.name}: counter read at {cycle} begins its setup after rst_n falls in {fall}"
    assert ready >= report, \
        f"{scenario.name}: counter read at {cycle} can complete at pclk rise {ready}, before p at rise {report}"
    return scenario._add(ApbOp(cycle, scenario.unit_index(scenario.dut), False, COUNTER_ADDRESS[name],
                               slverr=1, deadline=COUNTER_DEADLINE, exact=True))


# Cell patterns

def make_cells(rng, bins):
    """Cells with random positions inside their bins, from {(row, column): [energy]}."""
    cells = []
    for (row, column), energies in bins.items():
        for energy in energies:
            cells.append(Cell(energy, row * 16 + rng.randrange(16), column * 16 + rng.randrange(16),
                              rng.randrange(64)))
    return cells


def split(rng, total, parts):
    cuts = sorted(rng.randint(0, total) for _ in range(parts - 1))
    edges = [0] + cuts + [total]
    return [edges[index + 1] - edges[index] for index in range(parts)]


def lattice_centres(rng, count, offset=None):
    """Seed candidates three bins apart, so that no two windows share a bin."""
    if offset is None:
        offset = (rng.randrange(3), rng.randrange(3))
    spots = [(row, column) for row in range(offset[0], model.ROWS, 3)
             for column in range(offset[1], model.COLUMNS, 3)]
    rng.shuffle(spots)
    return spots[:count]


def scattered_centres(rng, count, spacing=2):
    chosen = []
    for _ in range(count * 40):
        spot = (rng.randrange(model.ROWS), rng.randrange(model.COLUMNS))
        if all(max(abs(spot[0] - other[0]), abs(spot[1] - other[1])) >= spacing for other in chosen):
            chosen.append(spot)
        if len(chosen) == count:
            break
    return chosen


def shower_bins(rng, centres, low=300, high=12000, cells=(1, 3), spread=0.6):
    bins = {}
    for row, column in centres:
        peak = rng.randint(low, high)
        count = rng.randint(*cells)
        bins.setdefault((row, column), []).extend(max(1, part) for part in split(rng, peak, count))
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                spot = (row + dr, column + dc)
                if (dr, dc) == (0, 0) or not model.inside(spot) or rng.random() < 0.35:
                    continue
                energy = rng.randint(peak // 20, int(peak * spread * 0.5))
                bins.setdefault(spot, []).extend(max(1, part) for part in split(rng, energy, rng.randint(1, 2)))
    return bins


def noise_bins(rng, count, top):
    bins = {}
    for _ in range(count):
        spot = (rng.randrange(model.ROWS), rng.randrange(model.COLUMNS))
        bins.setdefault(spot, []).append(rng.randint(0, top))
    return bins


def pair_fillers(column, later, count):
    """Bins between seed 0 at (0, column) and the later seed in row-major order that can all be seeds.

    Two seeds of one sector are never neighbours, so the fillers stand a bin
    apart. They keep three columns from the seed column, clear of both windows,
    unless that leaves too few.
    """
    def neighbours(first, second):
        return max(abs(first[0] - second[0]), abs(first[1] - second[1])) <= 1

    between = [(row, spot) for row in range(3) for spot in range(model.COLUMNS)
               if (0, column) < (row, spot) < later
               and not neighbours((row, spot), (0, column)) and not neighbours((row, spot), later)]
    for candidates in ([spot for spot in between if abs(spot[1] - column) >= 3], between):
        chosen = []
        for spot in candidates:
            if len(chosen) < count and not any(neighbours(spot, other) for other in chosen):
                chosen.append(spot)
        if len(chosen) == count:
            return chosen
    return None


def first_seed_pair(rng, column, place, group, order, later_column=None):
    """Seed 0 at (0, column) and the seed at list place `place` two rows below it, sharing row 1.

    The two energies agree above the four-bit group `group` and differ by one
    in it; `order` tells which seed is higher, or makes them equal.
    """
    def energy(upper, value):
        lower = rng.randrange(1 << 4 * group)
        return upper << 4 * (group + 1) | value << 4 * group | lower

    later_column = column if later_column is None else later_column
    upper = rng.randrange(1 << 4 * (3 - group)) if group < 3 else 0
    if group < 3:
        upper |= 1 << 4 * (2 - group)
    value = rng.randint(1 if group == 3 else 0, 14)
    low = energy(upper, value)
    high = energy(upper, value + 1)
    first, later = {"above": (low, high), "below": (high, low), "equal": (high, high)}[order]

    # Equal fillers between the two, below both of them
    fillers = pair_fillers(column, (2, later_column), place - 1)
    assert fillers is not None, f"no room for {place - 1} seeds between (0, {column}) and (2, {later_column})"
    filler = rng.randint(0x100, 0xF00)
    bins = {spot: [filler] for spot in fillers}
    bins[(0, column)] = [first]
    bins[(2, later_column)] = [later]

    # Low cells in the shared row and around the two seeds
    for spot in range(min(column, later_column) - 1, max(column, later_column) + 2):
        if 0 <= spot < model.COLUMNS:
            bins[(1, spot)] = [rng.randint(8, 60) for _ in range(rng.randint(1, 2))]
    bins[(0, column + 1)] = [rng.randint(8, 60)]
    bins[(3, later_column)] = [rng.randint(8, 60)]
    return bins


def trim(cells, per_stream):
    """Keeps at most per_stream cells of each stream."""
    kept = []
    counts = [0] * model.STREAMS
    for cell in cells:
        if counts[cell.column & 3] < per_stream:
            counts[cell.column & 3] += 1
            kept.append(cell)
    return kept


def merge(*patterns):
    bins = {}
    for pattern in patterns:
        for spot, energies in pattern.items():
            bins.setdefault(spot, []).extend(energies)
    return bins


# Scenario

class Scenario:
    def __init__(self, name, dut, seed, ring=False):
        self.name = name
        self.dut = dut
        self.ring = ring
        self.rng = random.Random(seed)
        self.units = list(range(SECTORS)) if ring else [dut]
        self.words = {sector: [] for sector in range(SECTORS)}
        self.configs = {sector: [(0, Config())] for sector in range(SECTORS)}
        self.blind = {sector: [] for sector in range(SECTORS)}
        self.resets = {sector: [] for sector in range(SECTORS)}
        self.apb_resets = {sector: [] for sector in range(SECTORS)}
        self.clears = {sector: [] for sector in range(SECTORS)}
        self.presets = {sector: [] for sector in range(SECTORS)}
        self.overrides = {sector: {} for sector in range(SECTORS)}
        self.unsure = {sector: [] for sector in range(SECTORS)}
        self.registers = {unit: dict(DEFAULT_REGISTERS) for unit in self.units}
        self.ops = []
        self.reset_entries = []
        self.sustained = False
        self.test_mode = False
        self.tag = seed * 97 % 3564
        self.notes = []
        self.quiet_spans = []

    def unit_index(self, sector):
        return sector if self.ring else 0

    # Resets and boot
    def boot(self):
        for unit in self.units:
            self.reset_entries += [(RELEASE, RST_N, 1, unit), (RELEASE, PRESETN, 1, unit)]
            self.resets[unit].append((0, BOOT_READY))
            self.unsure[unit].append((RELEASE, BOOT_READY))
        for unit in self.units:
            self.poll(RELEASE + 2, unit, mask=0x3, value=0, deadline=BOOT_READY)
        for unit in self.units:
            self.read(RELEASE + 4, unit, ID, first=True)

    def core_reset(self, fall, rise):
        """A core reset. Returns the cycle in which the wait for the configuration ends at the latest.

        Starts before the earliest end of the wait are ignored, and a start from
        there up to the returned cycle is refused, because the core may or may
        not have its configuration by then.
        """
        unit = self.dut
        self.reset_entries += [(fall, RST_N, 0, unit), (rise, RST_N, 1, unit)]
        earliest = rise + (TEST_MODE_FIRST_START if self.test_mode else FIRST_START)
        ready = max(earliest, fall + LATEST_WAIT)

        # An APB side in reset prolongs the wait by an amount that the description leaves open
        assert not any(low <= ready and fall <= high + LATEST_WAIT for low, high in self.apb_resets[unit]), \
            f"{self.name}: rst_n at {fall} while the APB side may be in reset"
        if ready > earliest:
            self.unsure[unit].append((earliest, ready))
        self.resets[unit].append((fall, ready))
        self.configs[unit].append((ready, config_of(self.registers[unit])))
        return ready

    def hold_write(self, cycle, address, data):
        """A configuration write while the core is in reset, taken by the core when it is ready."""
        unit = self.dut
        fall, ready = self.resets[unit][-1]
        assert fall <= cycle < ready
        slverr, clear = register_write(self.registers[unit], address, data)
        assert not slverr and not clear
        self._add(ApbOp(cycle, self.unit_index(unit), True, address, data, first=True))
        self.configs[unit] = [item for item in self.configs[unit] if item[0] != ready]
        self.configs[unit].append((ready, config_of(self.registers[unit])))

    def apb_reset(self, fall, rise, deadline):
        unit = self.dut
        self.reset_entries += [(fall, PRESETN, 0, unit), (rise, PRESETN, 1, unit)]
        self.apb_resets[unit].append((fall, rise))
        self.registers[unit] = dict(DEFAULT_REGISTERS)
        self.blind[unit].append((fall, deadline))
        self.configs[unit].append((deadline, config_of(self.registers[unit])))

    # APB accesses
    def _add(self, op):
        assert not self.ops or op.cycle >= self.ops[-1].cycle, "APB accesses out of order"
        self.ops.append(op)
        return op

    def read(self, cycle, unit, address, first=False, either=False, deadline=ACCESS_DEADLINE):
        result = register_read(self.registers[unit], address, unit)
        op = ApbOp(cycle, self.unit_index(unit), False, address, first=first, either=either, deadline=deadline)
        if isinstance(result, str):
            op.counter = result
            op.deadline = COUNTER_DEADLINE
            op.first = False
        else:
            op.expect, op.slverr = result
        return self._add(op)

    def write(self, cycle, unit, address, data):
        """A write that changes nothing, such as a refused one."""
        registers = dict(self.registers[unit])
        slverr, clear = register_write(registers, address, data)
        assert registers == self.registers[unit] and not clear, "use configure() or clear_counters()"
        first = address & 0xFFC in IMMEDIATE
        return self._add(ApbOp(cycle, self.unit_index(unit), True, address, data, first=first, slverr=slverr))

    def poll(self, cycle, unit, mask, value, deadline):
        return self._add(ApbOp(cycle, self.unit_index(unit), False, STATUS, poll=True, mask=mask,
                               expect=value, deadline=deadline - cycle))

    def configure(self, cycle, deadline, writes, chip_wide=True):
        """Writes configuration registers and waits for the transfer to reach the core."""
        unit = self.dut
        registers = self.registers[unit]
        at = cycle
        for address, data in writes:
            slverr, clear = register_write(registers, address, data)
            assert not clear
            self._add(ApbOp(at, self.unit_index(unit), True, address, data, first=True, slverr=slverr))
            at += WRITE_SPACING
        self.poll(at, unit, mask=0x1, value=0, deadline=deadline)
        sectors = range(SECTORS) if chip_wide else [unit]
        for sector in sectors:
            self.blind[sector].append((cycle, deadline))
            self.configs[sector].append((deadline, config_of(registers)))

    def clear_counters(self, cycle, deadline):
        """A clear with no counter moving from the write to the deadline."""
        unit = self.dut
        self._add(ApbOp(cycle, self.unit_index(unit), True, CONTROL, 1, first=True))
        self.poll(cycle + WRITE_SPACING, unit, mask=0x1, value=0, deadline=deadline)
        self.clears[unit].append(clear_cycle(cycle)[0])
        self.quiet_spans.append((unit, cycle, deadline))

    def timed_clear(self, earliest):
        """A clear whose clear cycle is known exactly, at or after `earliest`. Returns the clear cycle.

        The write must start in its own cycle, so it waits until every earlier access is past its
        deadline, and every earlier transfer has been seen to end by a STATUS poll. Its request edge
        keeps EDGE_MARGIN_PS from the clk edges, so that the cycle does not hang on a race.
        """
        unit = self.dut
        assert not self.ring
        transfers = [op.cycle for op in self.ops if op.write and not op.slverr
                     and (op.address & 0xFFC in (CELL_THRESHOLD, SEED_THRESHOLD, LATENCY)
                          or op.address & 0xFFC == CONTROL and op.wdata & 1)]
        polls = [op.cycle for op in self.ops if op.poll and op.mask & 1]
        assert not transfers or polls and max(polls) > max(transfers), \
            f"{self.name}: timed clear before the last transfer was seen to end"
        cycle = max([op.cycle + op.deadline + ACCESS_RELEASE for op in self.ops] + [earliest - 60])
        while True:
            clear, margin = clear_cycle(cycle)
            if clear >= earliest and margin >= EDGE_MARGIN_PS:
                break
            cycle += 1
        self._add(ApbOp(cycle, self.unit_index(unit), True, CONTROL, 1, first=True, exact=True))
        self.poll(cycle + WRITE_SPACING, unit, mask=0x1, value=0, deadline=cycle + COUNTER_DEADLINE)
        self.clears[unit].append(clear)
        return clear

    def deposit(self, cycle, name, value):
        """Sets a counter in the cycle, which only the saturation testbench can do."""
        self.presets[self.dut].append((cycle, name, value))

    def read_counters(self, cycle, unit=None):
        units = self.units if unit is None else [unit]
        for each in units:
            for name in model.COUNTER_NAMES:
                self.read(cycle, each, COUNTER_ADDRESS[name])
                cycle += COUNTER_SPACING
        return cycle

    # Streams
    def next_tag(self):
        self.tag = (self.tag + self.rng.randint(1, 40)) % 3564
        return self.tag

    def event(self, base, cells, offsets=(0, 0, 0, 0), sector_offsets=None, missing=None, tags=None,
              tag=None, wrong=None, placements=None, junk=False):
        """Sends one event on every sector's four streams, each frame starting at base + offset."""
        tag = self.next_tag() if tag is None else tag
        sector_offsets = sector_offsets or {}
        missing = missing or {}
        tags = tags or {}
        wrong = wrong or {}
        placements = placements or {}
        starts = {}
        for sector in range(SECTORS):
            streams = {stream: [] for stream in range(model.STREAMS)}
            for cell in cells.get(sector, []):
                streams[cell.column & 3].append(cell)
            for stream, cell in wrong.get(sector, []):
                streams[stream].append(cell)
            shift = sector_offsets.get(sector, offsets)
            starts[sector] = {}
            for stream in range(model.STREAMS):
                if stream in missing.get(sector, ()):
                    continue
                soe = base + shift[stream]
                starts[sector][stream] = soe
                fixed = placements.get(sector, {}).get(stream)
                slots = fixed if fixed is not None else self._place(streams[stream])
                self._frame(sector, stream, soe, tags.get((sector, stream), tag), slots, junk)
        return starts

    def _place(self, cells):
        assert len(cells) <= model.FRAME_CYCLES
        order = list(cells)
        self.rng.shuffle(order)
        cycles = sorted(self.rng.sample(range(model.FRAME_CYCLES), len(order)))
        return list(zip(cycles, order))

    def _frame(self, sector, stream, soe, tag, slots, junk):
        by_cycle = dict(slots)
        assert len(by_cycle) == len(slots), "two cells in one frame cycle"
        for offset in range(model.FRAME_CYCLES):
            cell = by_cycle.get(offset)
            first = offset == 0
            if cell is None and not first and not (junk and self.rng.random() < 0.2):
                continue
            bx = tag if first else (self.rng.randrange(4096) if junk else 0)
            if cell is not None:
                data = model.cell_word(cell.energy, cell.rz, cell.phi, cell.layer,
                                       self.rng.randrange(1 << 26))
                valid = 1
            else:
                data = self.rng.randrange(1 << 64) if junk else 0
                valid = 0
            self.words[sector].append(model.StreamWord(soe + offset, stream, valid, int(first), bx, data))

    def stray(self, sector, stream, cycle, cell):
        """A valid word outside every frame."""
        data = model.cell_word(cell.energy, cell.rz, cell.phi, cell.layer)
        self.words[sector].append(model.StreamWord(cycle, stream, 1, 0, 0, data))

    def bare_start(self, sector, stream, cycle, tag):
        """A start of event on a word that the stream sends anyway, or on an empty one."""
        words = self.words[sector]
        for index, word in enumerate(words):
            if word.cycle == cycle and word.stream == stream:
                words[index] = replace(word, soe=1, bx=tag)
                return
        words.append(model.StreamWord(cycle, stream, 0, 1, tag, 0))

    # Model run and checks
    def run(self):
        inputs = []
        for sector in range(SECTORS):
            inputs.append(model.SectorInput(
                sector=sector, words=self.words[sector], configs=self.configs[sector],
                config_blind=self.blind[sector], resets=self.resets[sector],
                clears=self.clears[sector], presets=self.presets[sector],
                halo_overrides=self.overrides[sector]))
        self.model = model.Ring(inputs).run()
        self._check_inputs()
        return self.model

    def _check_inputs(self):
        for unit in self.units:
            events = self.model.events[unit]
            for first, last in self.unsure[unit]:
                for word in self.words[unit]:
                    assert not (word.soe and first <= word.cycle < last), \
                        f"{self.name}: start of event at {word.cycle} while the core may be waiting for its configuration"
            taken_frames = {(event.soe[stream], stream) for event in events for stream in range(model.STREAMS)}
            for stream in range(model.STREAMS):
                mine = sorted((word for word in self.words[unit] if word.stream == stream), key=lambda w: w.cycle)
                loose = [word.cycle for word in mine if word.soe and (word.cycle, stream) not in taken_frames
                         and not any(fall <= word.cycle < ready for fall, ready in self.resets[unit])]
                for start in loose:
                    inside = [word for word in mine if start <= word.cycle < start + model.FRAME_CYCLES and word.valid]
                    counts = {}
                    for word in inside:
                        cell = Cell.from_word(word.data)
                        assert cell.phi >> 4 & 3 == stream, \
                            f"{self.name}: wrong-stream cell in the frame of a discarded event at {word.cycle}"
                        counts[(cell.row, cell.column)] = counts.get((cell.row, cell.column), 0) + 1
                    assert max(counts.values(), default=0) <= model.BIN_SLOTS, \
                        f"{self.name}: full bin in the frame of a discarded event at {start}"
            for event in events:
                for stream in range(model.STREAMS):
                    begin = event.soe[stream]
                    for word in self.words[unit]:
                        if word.stream == stream and word.valid and begin <= word.cycle < begin + model.FRAME_CYCLES:
                            cell = Cell.from_word(word.data)
                            if cell.phi >> 4 & 3 != stream:
                                assert cell.energy >= event.config.cell_threshold, \
                                    f"{self.name}: wrong-stream cell below the threshold at {word.cycle}"

    def quiet(self, unit, first, last):
        for begin, end in self.model.activity(unit):
            if not (end + 2 < first or last < begin - 2):
                return False
        return True

    # Output
    def emit(self, folder):
        ring = self.model
        rows = []
        records = 0
        events = 0
        for unit in self.units:
            index = self.unit_index(unit)
            rows.append(entry(SETUP, 0, int(self.test_mode) << 3 | unit, unit=index))

            # Streams
            for word in self.words[unit]:
                payload = word.stream << 78 | word.valid << 77 | word.soe << 76 | word.bx << 64 | word.data
                rows.append(entry(STREAM, word.cycle, payload, unit=index))

            # Counter deposits
            for cycle, name, value in self.presets[unit]:
                rows.append(entry(DEPOSIT, cycle, model.COUNTER_NAMES.index(name) << 32 | value, unit=index))

            # Event marks and records
            numbers = {}
            for event in ring.events[unit]:
                if event.alive(event.T):
                    numbers[id(event)] = events
                    rows.append(entry(MARK, event.T, int(self.sustained), unit=index, aux=events))
                    events += 1
            for cycle, cluster, event in ring.records(unit):
                last = int(cycle == event.T + event.config.latency)
                aux = numbers[id(event)] | last << 16
                rows.append(entry(EXPECT_CL, cycle, cluster.pack(), unit=index, aux=aux))
                records += 1

            # Halo words
            for side in (NORTH, SOUTH):
                for cycle, word in sorted(ring.tx[(unit, side)].items()):
                    if word.pack():
                        rows.append(entry(EXPECT_HALO, cycle, side << 32 | word.pack(), unit=index))
                if not self.ring:
                    source = (model.north_of(unit), SOUTH) if side == NORTH else (model.south_of(unit), NORTH)
                    cycles = set(ring.tx[source]) | {cycle for (at, cycle) in self.overrides[unit] if at == side}
                    for cycle in sorted(cycles):
                        word = ring.received(unit, side, cycle)
                        if word.pack():
                            rows.append(entry(HALO_RX, cycle, side << 32 | word.pack(), unit=index))

        # APB accesses with the counters filled in
        for op in self.ops:
            unit = op.unit if self.ring else self.dut
            if op.counter and not op.either:
                in_reset = any(fall <= op.cycle < ready for fall, ready in self.resets[unit])
                if in_reset:
                    op.expect, op.slverr = 0, 1
                else:
                    assert self.quiet(unit, op.cycle - 5, op.cycle + op.deadline), \
                        f"{self.name}: counter read at {op.cycle} overlaps traffic"
                    op.expect = ring.counter(unit, op.counter, op.cycle)
            rows.append(op.pack())
        for unit, first, last in self.quiet_spans:
            assert self.quiet(unit, first, last), f"{self.name}: counter clear at {first} overlaps traffic"
        for cycle, signal, level, unit in self.reset_entries:
            rows.append(entry(RESET, cycle, level << 1 | signal, unit=self.unit_index(unit)))

        last_cycle = max([row[1] for row in rows] + [op.cycle + 1 for op in self.ops])
        rows.append(entry(END, last_cycle + TAIL, records))
        rows.sort(key=lambda row: (row[1], row[0]))

        path = Path(folder) / f"{self.name}.hex"
        with open(path, "w") as out:
            out.write(f"// Generated by {GENERATOR} ({self.command}); do not edit\n")
            for note in self.notes:
                out.write(f"// {note}\n")
            for _, _, value in rows:
                out.write(f"{value:048x}\n")
        discards = sum(len(ring.discards[unit]) for unit in self.units)
        print(f"{path}: {len(rows)} entries, {events} events, {discards} discards, "
              f"{records} records, last cycle {last_cycle + TAIL}")
        return path


# Runs of the sign-off bench

def full_event_cells(rng, seeds=30, noise=160, offset=None):
    """One sector of a busy event: about `seeds` showers on the lattice and low noise."""
    bins = merge(shower_bins(rng, lattice_centres(rng, seeds, offset)), noise_bins(rng, noise, 40))
    return make_cells(rng, bins)


def first_starts_after_reset(scenario):
    """Two long core resets after the traffic, with starts at the first cycle seen and one cycle before it."""
    rng = scenario.rng
    dut = scenario.dut

    def busy():
        return {sector: full_event_cells(rng, seeds=20) for sector in range(SECTORS)}

    # All four starts in the first cycle that the core sees
    ring = scenario.run()
    fall = max(event.last_activity() for event in ring.events[dut]) + 10
    rise = fall + LONG_CORE_RESET
    ready = scenario.core_reset(fall, rise)
    scenario.poll(rise + 5, dut, mask=0x3, value=0, deadline=rise + 280)
    scenario.event(ready, busy())

    # Stream 0 a cycle early, so that the window of the other three fails
    ring = scenario.run()
    fall = max(event.last_activity() for event in ring.events[dut]) + 10
    rise = fall + LONG_CORE_RESET
    ready = scenario.core_reset(fall, rise)
    scenario.poll(rise + 5, dut, mask=0x3, value=0, deadline=rise + 280)
    partial = {sector: make_cells(rng, shower_bins(rng, lattice_centres(rng, 10), cells=(1, 2)))
               for sector in range(SECTORS)}
    scenario.event(ready, partial, sector_offsets={dut: (-1, 0, 0, 0)})

    # One more event after the failed window
    scenario.event(ready + model.FRAME_CYCLES + 10, busy())


def scenario_workload(seed=11):
    for attempt in range(20):
        scenario = Scenario("workload", dut=2, seed=seed + attempt)
        scenario.sustained = True
        scenario.notes.append("back-to-back events every 384 cycles with full seed lists, latency 448")
        scenario.boot()
        rng = scenario.rng
        offsets = (0, 3, 9, 1)
        base = FIRST_EVENT
        for _ in range(16):
            cells = {sector: full_event_cells(rng, noise=300) for sector in range(SECTORS)}
            scenario.event(base, cells, offsets=offsets)
            base += model.FRAME_CYCLES
        ring = scenario.run()
        if all(len(event.listed) == model.SEED_DEPTH for event in ring.events[2]):
            break
    end = max(event.last_activity() for event in ring.events[2]) + 10
    scenario.read_counters(end)
    return scenario


def scenario_random(seed, dut):
    scenario = Scenario(f"random_{seed}", dut=dut, seed=1000 + seed)
    scenario.notes.append(f"random events, skews, energies and thresholds, seed {seed}")
    rng = scenario.rng
    scenario.boot()
    registers = [(CELL_THRESHOLD, rng.randint(0, 24)), (SEED_THRESHOLD, rng.randint(8, 400)),
                 (LATENCY, rng.randint(model.LATENCY_MIN, model.LATENCY_MAX))]
    scenario.configure(BOOT_READY - 200, BOOT_READY + 10, registers)
    last_soe = [0] * 4
    base = FIRST_EVENT + 20
    for number in range(12):
        offsets = [rng.randint(0, 48) for _ in range(4)]
        low = min(offsets)
        offsets = [offset - low for offset in offsets]
        start = max(base, max(last_soe[stream] + model.FRAME_CYCLES - offsets[stream] for stream in range(4)))
        start += rng.choice([0, 0, 0, rng.randint(1, 200)])
        cells = {}
        for sector in range(SECTORS):
            showers = rng.randint(0, 32)
            bins = merge(shower_bins(rng, scattered_centres(rng, showers), low=20, high=30000,
                                     cells=(1, 4), spread=0.9),
                         noise_bins(rng, rng.randint(0, 200), 80))
            if rng.random() < 0.3:
                spot = (rng.randrange(16), rng.randrange(16))
                bins.setdefault(spot, []).extend(rng.randint(20000, 65535) for _ in range(rng.randint(3, 7)))
            cells[sector] = trim(make_cells(rng, bins), 300)
        wrong = {}
        if rng.random() < 0.4:
            stream = rng.randrange(4)
            column = rng.choice([c for c in range(16) if c & 3 != stream])
            wrong[dut] = [(stream, Cell(rng.randint(30, 3000), rng.randrange(256), column * 16 + 5, 7))]
        starts = scenario.event(start, cells, offsets=tuple(offsets), wrong=wrong, junk=True)
        for stream in range(4):
            last_soe[stream] = starts[dut][stream]
        take = start + max(offsets)
        T = take + model.FRAME_CYCLES - 1
        if rng.random() < 0.4:
            side = rng.choice([NORTH, SOUTH])
            step = rng.randrange(model.HALO_STEPS)
            bad = HaloWord(valid=rng.randint(0, 1), step=(step + 1) % 32, energy=rng.randrange(1 << 16),
                           seed=1, sector=rng.randrange(6))
            scenario.overrides[dut][(side, T + model.HALO_START + step)] = bad
        base = start + model.FRAME_CYCLES
        if number == 5:
            scenario.configure(take + 20, take + 300, [(SEED_THRESHOLD, rng.randint(8, 400)),
                                                       (CELL_THRESHOLD, rng.randint(0, 24))])
            base = max(base, take + 310)

    # Junk halo words outside the steps
    ring = scenario.run()
    steps = set()
    for event in ring.events[dut]:
        steps |= set(range(event.T + model.HALO_START, event.T + model.HALO_START + model.HALO_STEPS))
    for _ in range(60):
        cycle = rng.randint(FIRST_EVENT, base)
        if cycle not in steps:
            word = HaloWord(1, rng.randrange(32), rng.randrange(1 << 16), rng.randint(0, 1), rng.randrange(8))
            scenario.overrides[dut][(rng.choice([NORTH, SOUTH]), cycle)] = word
    end = max(event.last_activity() for event in ring.events[dut]) + 10
    scenario.read_counters(end)
    return scenario


def scenario_limits(seed=31):
    """Bin truncation, saturation, thresholds at their edges and seed-list overflow."""
    scenario = Scenario("limits", dut=2, seed=seed)
    scenario.notes.append("bin truncation, saturation, seed-list overflow with a shared boundary seed, "
                          "seed energies one bit apart, seed 0 against a later seed at list places 1 to 9, "
                          "a flat sector at each power of two, a seed threshold of 0, equal neighbours W-E, N-S, "
                          "NW-SE and NE-SW inside the sector, at columns 0 and 15 and across both halo edges, "
                          "flat areas, a seed at the threshold, a seed threshold of 0 with empty bins, "
                          "every bin once a probe at 65535 beside an earlier neighbour at 65534")
    rng = scenario.rng
    scenario.boot()
    base = FIRST_EVENT

    # Event 0: five and more cells in bins of every stream
    bins = {
        (2, 4): [1000, 900, 800, 700, 600],
        (6, 5): [3000, 20, 30, 40, 50, 60, 70, 80],
        (10, 6): [500, 400, 3, 300, 200, 100],
        (13, 7): [2000, 2000, 2000, 2000, 2000, 2000, 2000],
        (7, 12): [40000, 30000, 20000],
        (3, 9): [4, 4, 4, 4, 4, 3, 3],
        (11, 1): [64, 1, 2],
        (11, 2): [64],
    }
    pattern = {2: make_cells(rng, bins)}
    for sector in range(SECTORS):
        if sector != 2:
            pattern[sector] = full_event_cells(rng, seeds=8, noise=40)
    scenario.event(base, pattern)
    base += model.FRAME_CYCLES

    # Event 1: more seeds than the list holds, the last one shared at the north edge
    centres = [(row, column) for row in (0, 2, 4, 6, 8, 10, 12) for column in (1, 4, 7, 10, 13)]
    bins = {spot: [rng.randint(200, 5000)] for spot in centres}
    bins[(15, 15)] = [7777]
    north = {(15, 0): [7777]}
    pattern = {2: make_cells(rng, bins), 3: make_cells(rng, merge(north, noise_bins(rng, 20, 30)))}
    for sector in (0, 1, 4, 5):
        pattern[sector] = full_event_cells(rng, seeds=10, noise=40)
    scenario.event(base, pattern)
    base += model.FRAME_CYCLES

    # Events 2 and 3: full showers with truncated neighbours
    for _ in range(2):
        pattern = {}
        for sector in range(SECTORS):
            bins = merge(shower_bins(rng, lattice_centres(rng, 30), cells=(3, 6)), noise_bins(rng, 80, 40))
            pattern[sector] = make_cells(rng, bins)
        scenario.event(base, pattern)
        base += model.FRAME_CYCLES

    # Seed pairs that share bins, the later one higher by one bit, each bit at each place of the list
    spots = [(row, column) for row in (2, 6, 10, 14) for column in (1, 8)]
    for lone in (False, True):
        for rotation in range(16):
            bins = {(0, 14): [0x1234]} if lone else {}
            for index, (row, column) in enumerate(spots):
                bit = (index + rotation) % 16
                lower = 0x2000 if bit == 14 else 0x4000
                bins[(row, column)] = [lower]
                bins[(row, column + 2)] = [lower | 1 << bit]
                bins[(row, column + 1)] = [5 + index]
            scenario.event(base, {2: make_cells(rng, bins)})
            base += model.FRAME_CYCLES

    # Seed 0 against a later seed two rows below it, at each place of the list where the two can
    # share a bin. At most eight seeds fit between them, since no two seeds of a sector touch, so
    # place 9 takes the later seed two columns over as well and the places after it are out of reach.
    places = range(1, min(LAST_SHARED_PLACE, model.SEED_DEPTH - 1) + 1)
    cases = [(place, group, "above") for place in places for group in range(4)]
    cases += [(place, (place + 1) % 4, "below") for place in places]
    cases += [(place, 0, "equal") for place in places]
    pairs = {}
    for number, (place, group, order) in enumerate(cases):
        column = number % 4
        later_column = column
        if place == LAST_SHARED_PLACE:
            column, later_column = 0, 2
        elif pair_fillers(column, (2, column), place - 1) is None:
            column = later_column = 0
        bins = first_seed_pair(rng, column, place, group, order, later_column)
        scenario.event(base, {2: make_cells(rng, bins)})
        pairs[base] = (column, later_column, place)
        base += model.FRAME_CYCLES

    # Every bin at one power of two with the seed threshold there. Each sector is one flat
    # area, so bin (0, 0) is its only seed, and each bit is compared equal in every direction
    for bit in range(16):
        take = base - model.FRAME_CYCLES
        scenario.configure(take + 10, base - 5, [(CELL_THRESHOLD, 0), (SEED_THRESHOLD, 1 << bit)])
        bins = {(row, column): [1 << bit] for row in range(model.ROWS) for column in range(model.COLUMNS)}
        scenario.event(base, {sector: make_cells(rng, bins) for sector in range(SECTORS)})
        base += model.FRAME_CYCLES

    # A seed threshold of 0 with a few cells, where no empty bin may be a seed
    take = base - model.FRAME_CYCLES
    scenario.configure(take + 10, base - 5, [(CELL_THRESHOLD, 0x0004), (SEED_THRESHOLD, 0)])
    scenario.event(base, {sector: make_cells(rng, shower_bins(rng, lattice_centres(rng, 4), cells=(1, 2)))
                          for sector in range(SECTORS)})
    base += model.FRAME_CYCLES

    # Ties between neighbouring bins at a seed threshold of 50, then of 0
    ties = seed_ties(scenario, base)

    # Probe pairs for stuck bits in the bin sums, still at a seed threshold of 0
    probes = probe_pairs(scenario, ties[-1] + model.FRAME_CYCLES)

    ring = scenario.run()
    end = max(event.last_activity() for event in ring.events[2]) + 10

    # Check the list places of the pairs
    for event in ring.events[2]:
        if min(event.soe) in pairs:
            column, later_column, place = pairs[min(event.soe)]
            assert event.listed[0] == (0, column) and event.listed[place] == (2, later_column), \
                f"limits: seed pair at place {place} listed as {event.listed}"

    # Check the seeds of the ties
    by_start = {min(event.soe): event for event in ring.events[2]}
    events = [by_start[start] for start in ties]
    assert (5, 5) in events[0].listed and (5, 6) not in events[0].listed and (13, 6) in events[0].listed
    assert events[2].seeds == [(2, 0), (2, 15), (6, 0), (6, 15), (10, 0), (10, 15), (13, 0), (13, 15)]
    assert events[2].listed == [(2, 15), (6, 15), (10, 15), (13, 0), (13, 15)]
    assert events[4].seeds == [] and events[5].seeds == [(3, 3), (9, 12), (12, 6)]

    # Check that a stuck-at-0 bit in any probe's sum moves a listed seed or changes a halo word
    probed = set()
    for start in probes:
        event = by_start[start]
        saturated = [spot for spot, content in sorted(event.bins.items()) if content.energy == model.ENERGY_MAX]
        assert event.listed == saturated, f"limits: probes at {saturated} listed as {event.listed}"
        normal = outcome(event, {})
        for spot in saturated:
            for bit in range(16):
                assert outcome(event, {spot: model.ENERGY_MAX & ~(1 << bit)}) != normal, \
                    f"limits: bit {bit} of probe {spot} stuck at 0 is not seen"
        probed.update(saturated)
    assert len(probed) == model.ROWS * model.COLUMNS, f"limits: {len(probed)} bins probed"

    # Check that a stuck-at-1 bit in any empty bin makes a seed at a seed threshold of 0
    empty = events[4]
    assert empty.config.seed_threshold == 0
    for spot in empty.bins:
        for bit in range(16):
            assert spot in outcome(empty, {spot: 1 << bit})[0], f"limits: bit {bit} of {spot} stuck at 1 is not seen"

    scenario.read_counters(end)
    return scenario


def scenario_skew(seed=41):
    """Stream skew at and beyond the window, missing streams, tag mismatches and repeats."""
    scenario = Scenario("skew", dut=3, seed=seed)
    scenario.notes.append("stream skew 48 and 49, missing stream, tag mismatch, repeated start, stray words")
    rng = scenario.rng
    scenario.boot()
    slot = 460
    base = FIRST_EVENT

    def cells():
        return {sector: full_event_cells(rng, seeds=12, noise=60) for sector in range(SECTORS)}

    def light():
        return {sector: make_cells(rng, shower_bins(rng, lattice_centres(rng, 6), cells=(1, 2)))
                for sector in range(SECTORS)}

    # Skew of exactly 48 is taken
    scenario.event(base, cells(), offsets=(0, 48, 20, 5))
    base += slot

    # Skew of 49 fails at the 48th cycle and the late start opens a window of its own
    scenario.event(base, light(), offsets=(0, 10, 49, 3))
    base += slot

    # Skew of 48 the other way round
    scenario.event(base, cells(), offsets=(48, 0, 0, 47))
    base += slot

    # Stream 1 missing
    scenario.event(base, light(), missing={sector: (1,) for sector in range(SECTORS)})
    base += slot
    scenario.event(base, cells(), offsets=(2, 0, 7, 7))
    base += slot

    # Tag mismatch on the last stream
    tag = scenario.next_tag()
    wrong_tag = {(sector, 2): (tag + 1) % 4096 for sector in range(SECTORS)}
    scenario.event(base, light(), offsets=(0, 4, 30, 9), tag=tag, tags=wrong_tag)
    base += slot

    # Tag mismatch in the middle, the later starts open a new window
    tag = scenario.next_tag()
    wrong_tag = {(sector, 1): (tag + 7) % 4096 for sector in range(SECTORS)}
    scenario.event(base, light(), offsets=(0, 10, 0, 20), tag=tag, tags=wrong_tag)
    base += slot

    # A second start on stream 0 inside the window
    starts = scenario.event(base, light(), offsets=(0, 3, 3, 30))
    for sector in range(SECTORS):
        scenario.bare_start(sector, 0, starts[sector][0] + 12, scenario.tag)
    base += slot

    # Clean events after the failures, with stray words between frames
    for _ in range(2):
        starts = scenario.event(base, cells(), offsets=(0, 0, 0, 0))
        for stream in range(4):
            cycle = base + model.FRAME_CYCLES + 10 + stream
            scenario.stray(3, stream, cycle, Cell(5000, 0x77, stream * 16 + 0x40, 3))
        base += slot

    # Wrong-stream cells inside a taken frame
    wrong = {3: [(0, Cell(900, 0x45, 0x17, 2)), (2, Cell(1200, 0x81, 0xF3, 5))]}
    scenario.event(base, cells(), offsets=(5, 0, 0, 0), wrong=wrong)
    base += slot
    scenario.event(base, cells(), offsets=(0, 0, 0, 0))

    ring = scenario.run()
    end = max(event.last_activity() for event in ring.events[3]) + 10
    scenario.read_counters(end)
    return scenario


def scenario_halo(dut, seed=51):
    """Boundary seeds shared with both neighbours, silent neighbours and bad words."""
    scenario = Scenario(f"halo_s{dut}", dut=dut, seed=seed)
    scenario.notes.append(f"boundary arbitration with the DUT as sector {dut}, silent neighbours, bad halo words")
    rng = scenario.rng
    scenario.boot()
    north = model.north_of(dut)
    south = model.south_of(dut)
    base = FIRST_EVENT

    def background(rows_free):
        """Showers away from the edge columns and the rows under test."""
        spots = [(row, column) for row in range(16) for column in (3, 6, 9, 12)
                 if all(abs(row - free) > 1 for free in rows_free)]
        rng.shuffle(spots)
        chosen = []
        for spot in spots:
            if all(max(abs(spot[0] - o[0]), abs(spot[1] - o[1])) >= 3 for o in chosen):
                chosen.append(spot)
        return shower_bins(rng, chosen[:8], low=300, high=3000)

    def layout(rows_free, edges):
        """edges: sector -> {(row, column): [energies]} on top of the background."""
        pattern = {}
        for sector in range(SECTORS):
            bins = merge(background(rows_free), edges.get(sector, {}))
            pattern[sector] = make_cells(rng, bins)
        return pattern

    # Ties at rows 0 and 13 on both edges, a diagonal tie at row 7
    edges = {
        dut: {(0, 0): [900], (0, 15): [1100], (13, 0): [700, 500], (13, 15): [2500],
              (7, 0): [1500], (7, 15): [640]},
        south: {(0, 15): [900], (13, 15): [1200], (8, 15): [1500]},
        north: {(0, 0): [1100], (13, 0): [2000, 500], (6, 0): [640]},
    }
    scenario.event(base, layout([0, 13, 7], edges))
    base += model.FRAME_CYCLES

    # Ties at row 14, a higher edge bin one row above a candidate seed at rows 3 and 9
    edges = {
        dut: {(14, 0): [3000], (14, 15): [4000], (3, 0): [2000], (9, 15): [800]},
        south: {(14, 15): [3000], (4, 15): [2001]},
        north: {(14, 0): [4000], (10, 0): [801]},
    }
    scenario.event(base, layout([14, 3, 9], edges))
    base += model.FRAME_CYCLES

    # Ties at row 15 and a lower diagonal neighbour at row 5
    edges = {
        dut: {(15, 0): [5000], (15, 15): [6000], (5, 0): [900], (5, 15): [901]},
        south: {(15, 15): [5000], (4, 15): [899]},
        north: {(15, 0): [6000], (6, 0): [900]},
    }
    scenario.event(base, layout([15, 5], edges))
    base += model.FRAME_CYCLES

    def halo_errors(base):
        """Reads both halo counters after the last event's records and returns the next start."""
        at = base - 1 + model.LATENCY_MAX + 10
        scenario.read(at, dut, COUNTER_ADDRESS["HALO_N_ERRORS"])
        scenario.read(at + COUNTER_SPACING, dut, COUNTER_ADDRESS["HALO_S_ERRORS"])
        return at + COUNTER_SPACING + COUNTER_DEADLINE + 10

    # Clean event with full lists, then no halo errors so far
    scenario.event(base, {sector: full_event_cells(rng) for sector in range(SECTORS)})
    base = halo_errors(base + model.FRAME_CYCLES)

    # North neighbour silent: its stream 2 is missing
    edges = {dut: {(4, 15): [800], (11, 0): [900]}, north: {(4, 0): [5000]}, south: {(11, 15): [100]}}
    scenario.event(base, layout([4, 11], edges), missing={north: (2,)})
    base = halo_errors(base + model.FRAME_CYCLES)

    # South neighbour silent
    edges = {dut: {(4, 0): [800], (12, 15): [600]}, south: {(4, 15): [5000]}, north: {(12, 0): [600]}}
    scenario.event(base, layout([4, 12], edges), missing={south: (0,)})
    base = halo_errors(base + model.FRAME_CYCLES)

    # Bad words from both sides: wrong step, valid low, and a word one cycle late
    edges = {dut: {(6, 0): [1000], (10, 15): [1000]}, south: {(6, 15): [1000]}, north: {(10, 0): [1000]}}
    scenario.event(base, layout([6, 10], edges))
    T = base + model.FRAME_CYCLES - 1
    at = T + model.HALO_START
    scenario.overrides[dut][(SOUTH, at + 6)] = HaloWord(1, 7, 1000, 0, south)
    scenario.overrides[dut][(SOUTH, at + 9)] = HaloWord(0, 9, 0, 1, south)
    scenario.overrides[dut][(NORTH, at + 13)] = HaloWord(1, 12, 0, 1, north)
    base += model.FRAME_CYCLES

    scenario.event(base, {sector: full_event_cells(rng, seeds=20) for sector in range(SECTORS)})

    ring = scenario.run()
    end = max(event.last_activity() for event in ring.events[dut]) + 10
    scenario.read_counters(end)
    return scenario


def scenario_config(seed=61):
    """Thresholds and latency changed between events, refused accesses and a counter clear."""
    scenario = Scenario("config", dut=3, seed=seed)
    scenario.notes.append("configuration written while events flow, refused accesses, counter clear")
    rng = scenario.rng
    scenario.boot()
    dut = 3
    base = FIRST_EVENT
    frame = model.FRAME_CYCLES

    def busy(seeds=30):
        return {sector: full_event_cells(rng, seeds=seeds) for sector in range(SECTORS)}

    def take_of(starts):
        return max(starts[dut].values())

    # Event 0 with the reset values, then a new cell threshold
    take = take_of(scenario.event(base, busy(14)))
    scenario.configure(take + 10, take + frame - 5, [(CELL_THRESHOLD, 0x0030)])
    base += frame

    # Event 1, then a new seed threshold
    take = take_of(scenario.event(base, busy(14)))
    scenario.configure(take + 10, take + frame - 5, [(SEED_THRESHOLD, 0x0800)])
    base += frame

    # Event 2, then the least latency
    take = take_of(scenario.event(base, busy(14)))
    scenario.configure(take + 10, take + frame - 5, [(LATENCY, model.LATENCY_MIN), (SEED_THRESHOLD, 0x0040),
                                                      (CELL_THRESHOLD, 0x0004)])
    base += frame

    # Events 3 and 4 with full lists at the least latency, refused writes between them
    take = take_of(scenario.event(base, busy()))
    unit = dut
    scenario.write(take + 10, unit, LATENCY, model.LATENCY_MIN - 1)
    scenario.read(take + 35, unit, LATENCY, first=True)
    scenario.write(take + 60, unit, LATENCY, model.LATENCY_MAX + 1)
    scenario.read(take + 85, unit, LATENCY | 1, first=True)
    scenario.write(take + 110, unit, ID, 0x12345678)
    scenario.write(take + 135, unit, STATUS, 0x3)
    scenario.write(take + 160, unit, COUNTER_ADDRESS["EVENTS"], 0)
    scenario.write(take + 185, unit, 0x018, 0xFFFFFFFF)
    scenario.read(take + 210, unit, ID | 2, first=True)
    base += frame
    take = take_of(scenario.event(base, busy()))
    for offset, address in enumerate((CONTROL, 0x018, 0x0FC, 0x128, 0x800, 0xFFC)):
        scenario.read(take + 10 + 25 * offset, unit, address)
    scenario.read(take + 170, unit, SEED_THRESHOLD, first=True)
    scenario.read(take + 195, unit, CELL_THRESHOLD, first=True)
    base += frame

    # Event 5, then both thresholds and the latency in one transfer with unused bits set
    take = take_of(scenario.event(base, busy(20)))
    scenario.configure(take + 10, take + frame - 5, [(CELL_THRESHOLD, 0xABCD0006), (SEED_THRESHOLD, 0x5A5A0080),
                                                      (LATENCY, 400)])
    base += frame
    scenario.event(base, busy(20))
    base += frame

    # Quiet gap: counters, a clear, counters again
    scenario.run()
    last = max(event.last_activity() for event in scenario.model.events[dut]) + 10
    after = scenario.read_counters(last)
    scenario.read(after, unit, CELL_THRESHOLD, first=True)
    scenario.read(after + 25, unit, LATENCY, first=True)
    scenario.clear_counters(after + 50, after + 500)
    after = scenario.read_counters(after + 510)

    # One more event after the clear
    base = after + COUNTER_DEADLINE
    scenario.event(base, busy(20))
    ring = scenario.run()
    end = max(event.last_activity() for event in ring.events[dut]) + 10
    after = scenario.read_counters(end)

    clear_collisions(scenario, after + COUNTER_DEADLINE)
    return scenario


def isolated_seeds(rows):
    """Seed bins of 1000 at {row: [columns]}, no two of them neighbours."""
    bins = {(row, column): [1000] for row, columns in rows.items() for column in columns}
    for first in bins:
        for second in bins:
            assert first == second or max(abs(first[0] - second[0]), abs(first[1] - second[1])) > 1
    return bins


def counted(ring, unit, name):
    """{counting cycle: amount} of one counter in the model."""
    found = {}
    for at, counter, amount, _ in ring.increments[unit]:
        if counter == name:
            found[at] = found.get(at, 0) + amount
    return found


def clear_collisions(scenario, start):
    """Counter clears timed so that every counter counts in a clear cycle, with increments around it.

    Each trial is one clear, one event or two failed windows, and a read of every counter once the
    event is over. With the clear cycle c, the expected counts are those of the cycles after c.
    """
    dut = scenario.dut
    rng = scenario.rng
    frame = model.FRAME_CYCLES
    neighbours = {NORTH: model.north_of(dut), SOUTH: model.south_of(dut)}
    plans = []

    def cell(row, column, energy=300):
        return Cell(energy, row * 16 + rng.randrange(16), column * 16 + rng.randrange(16), rng.randrange(64))

    def finish(last):
        scenario.run()
        return scenario.read_counters(last + 10) + COUNTER_DEADLINE

    # Seed list and halo: overflowing seeds of rows 6, 7 and 8 counted in c - 1, c and c + 1,
    # north errors in c - 1 and c, south errors in c and c + 1
    clear = scenario.timed_clear(start + frame - 1 + model.SEED_OVERFLOW_COUNT_DELAY + 7)
    T = clear - model.SEED_OVERFLOW_COUNT_DELAY - 7
    base = T - (frame - 1)
    bins = isolated_seeds({0: range(1, 14, 2), 2: range(1, 14, 2), 4: (1, 3), 6: (5,), 7: (8, 10, 12), 8: (1, 3)})
    scenario.event(base, {dut: make_cells(rng, bins)})
    for side, steps in ((NORTH, (10, 11)), (SOUTH, (11, 12))):
        for step in steps:
            scenario.overrides[dut][(side, T + model.HALO_START + step)] = HaloWord(0, step, 0, 0, neighbours[side])
    plans.append((clear, {"SEED_OVERFLOWS": {-1: 1, 0: 3, 1: 2}, "HALO_N_ERRORS": {-1: 1, 0: 1},
                          "HALO_S_ERRORS": {0: 1, 1: 1}}))
    start = finish(T + model.LATENCY_MAX)

    # Binning: truncations of every stream and three wrong-stream cells in c, with a truncation in
    # c - 1 and c + 1, and a wrong-stream cell in c - 2 and c + 1
    frame_cycle = 100
    lead = model.TRUNCATION_COUNT_DELAY + frame_cycle
    clear = scenario.timed_clear(start + lead)
    base = clear - lead
    full = {stream: (5, 4 + stream) for stream in range(model.STREAMS)}
    placements = {stream: [(10 * (slot + 1), cell(*full[stream])) for slot in range(4)]
                  for stream in range(model.STREAMS)}

    def truncate(stream, offset):
        placements[stream].append((frame_cycle + offset, cell(*full[stream])))

    def wrong(stream, offset):
        placements[stream].append((frame_cycle + offset, cell(9, (stream + 1) % 4 + 8)))

    for stream in range(model.STREAMS):
        truncate(stream, 0)
    truncate(0, -1)
    wrong(1, -1)
    for stream in (0, 1, 2):
        wrong(stream, 1)
    truncate(3, 1)
    wrong(1, 2)
    truncate(2, 2)
    scenario.event(base, {}, placements={dut: placements})
    plans.append((clear, {"TRUNCATIONS_0": {-1: 1, 0: 1}, "TRUNCATIONS_1": {0: 1}, "TRUNCATIONS_2": {0: 1, 2: 1},
                          "TRUNCATIONS_3": {0: 1, 1: 1}, "CELL_ERRORS": {-2: 1, 0: 3, 1: 1}}))
    start = finish(base + frame - 1 + model.LATENCY_MAX)

    # Event window: an event taken in c, and a wrong-stream cell in its first frame cycle
    clear = scenario.timed_clear(start + model.WINDOW_COUNT_DELAY)
    base = clear - model.WINDOW_COUNT_DELAY
    scenario.event(base, {}, placements={dut: {0: [(0, cell(9, 9))]}})
    plans.append((clear, {"EVENTS": {0: 1}, "CELL_ERRORS": {2: 1}}))
    start = finish(base + frame - 1 + model.LATENCY_MAX)

    # Two windows failing on a tag, counted in c and c + 2
    clear = scenario.timed_clear(start + model.WINDOW_COUNT_DELAY + 3)
    opening = clear - model.WINDOW_COUNT_DELAY - 3
    for stream, offset in enumerate((0, 3, 4, 5)):
        scenario.bare_start(dut, stream, opening + offset, scenario.next_tag())
    plans.append((clear, {"DISCARDS": {0: 1, 2: 1}}))
    finish(opening + 5 + model.WINDOW_COUNT_DELAY)

    # Check the plan against the model's counting cycles
    ring = scenario.run()
    for clear, expected in plans:
        for name in model.COUNTER_NAMES:
            near = {at - clear: amount for at, amount in counted(ring, dut, name).items() if abs(at - clear) <= 30}
            assert near == expected.get(name, {}), f"config: {name} counts {near} around the clear in {clear}"
    scenario.notes.append("counter clears timed against increments of every counter in the clear cycle")


def scenario_core_reset(seed=71):
    """rst_n alone while events flow."""
    scenario = Scenario("core_reset", dut=1, seed=seed)
    scenario.notes.append("rst_n alone in mid-traffic, a counter read cut by it that must end with apb_slverr, "
                          "writes during reset, missed starts after it, "
                          "starts of event at the first cycle seen after a long rst_n and one cycle before it, "
                          "latency 330 and thresholds written long before rst_n, starts 5 cycles after a long "
                          "rst_n, short rst_n pulses with starts ignored before the earliest end of the wait "
                          "and starts at its latest end")
    rng = scenario.rng
    scenario.boot()
    dut = 1
    unit = dut
    frame = model.FRAME_CYCLES
    base = FIRST_EVENT

    def busy(seeds=24):
        return {sector: full_event_cells(rng, seeds=seeds) for sector in range(SECTORS)}

    for _ in range(3):
        scenario.event(base, busy())
        base += frame

    # Reset while event 2 arrives and event 1 waits for its records
    fall = base - frame + 100
    rise = fall + 200
    scenario.core_reset(fall, rise)
    deadline = rise + 280

    # A counter read in progress when the reset falls, then STATUS bit 1
    cut_counter_read(scenario, fall - 20, fall, "DISCARDS")
    scenario.poll(fall + 10, unit, mask=0x2, value=0x2, deadline=fall + 200)
    scenario.read(fall + 40, unit, COUNTER_ADDRESS["EVENTS"])
    scenario.hold_write(fall + 90, CELL_THRESHOLD, 0x000C)
    scenario.read(fall + 120, unit, CELL_THRESHOLD, first=True)

    # A counter read in the first pclk cycle after the release
    scenario.read(rise, unit, COUNTER_ADDRESS["EVENTS"], either=True)
    scenario.poll(rise + 60, unit, mask=0x3, value=0, deadline=deadline)

    # Starts on streams 0 and 1 while the core cannot see them, on 2 and 3 after it is ready
    partial = {dut: make_cells(rng, shower_bins(rng, lattice_centres(rng, 10), cells=(1, 2)))}
    scenario.event(rise, partial, sector_offsets={dut: (0, 1, 0, 0)}, missing={s: (2, 3) for s in range(6)})
    scenario.event(deadline + 20, partial, missing={s: (0, 1) for s in range(6)})
    base = deadline + 20 + frame + 10

    for _ in range(3):
        scenario.event(base, busy())
        base += frame

    # Long resets with starts at the first cycle seen
    first_starts_after_reset(scenario)

    ring = scenario.run()
    end = max(event.last_activity() for event in ring.events[dut]) + 10
    scenario.read(end, unit, CELL_THRESHOLD, first=True)
    after = scenario.read_counters(end + 25)

    # A programmed set kept across long and short resets
    end = programmed_set_after_resets(scenario, after + COUNTER_DEADLINE)
    scenario.read_counters(end)
    return scenario


def scenario_apb_reset(seed=81):
    """presetn alone while events flow."""
    scenario = Scenario("apb_reset", dut=4, seed=seed)
    scenario.notes.append("presetn alone in mid-traffic, access in the first pclk cycle after it, then presetn "
                          "pulses of 30, 100 and 64 cycles after the traffic, the first two followed at once by a "
                          "read of EVENTS that returns the count, the last by STATUS with bit 1 at 0")
    rng = scenario.rng
    scenario.boot()
    dut = 4
    unit = dut
    frame = model.FRAME_CYCLES
    scenario.configure(BOOT_READY - 300, BOOT_READY + 10,
                       [(CELL_THRESHOLD, 0x000A), (SEED_THRESHOLD, 0x0050), (LATENCY, 400)], chip_wide=False)
    base = FIRST_EVENT + 20
    takes = []
    for _ in range(4):
        starts = scenario.event(base, {sector: full_event_cells(rng, seeds=20) for sector in range(SECTORS)})
        takes.append(max(starts[dut].values()))
        base += frame

    fall = takes[1] + 20
    rise = fall + 40
    scenario.apb_reset(fall, rise, takes[2] - 5)
    op = scenario.read(rise, unit, CELL_THRESHOLD)
    op.first = False
    scenario.poll(rise + 30, unit, mask=0x1, value=0, deadline=takes[2] - 5)

    ring = scenario.run()
    end = max(event.last_activity() for event in ring.events[dut]) + 10
    scenario.read(end, unit, SEED_THRESHOLD, first=True)
    scenario.read(end + 25, unit, LATENCY, first=True)
    scenario.read_counters(end + 50)

    # Pulse presetn alone once every access is over, with the next access in the first pclk cycle after
    # each rise. The core stays up, so a counter read returns the count and STATUS bit 1 reads 0. Bit 0 is
    # masked because the APB reset starts a transfer.
    fall = max(op.cycle + op.deadline + ACCESS_RELEASE for op in scenario.ops)
    for low, address in ((30, COUNTER_ADDRESS["EVENTS"]), (100, COUNTER_ADDRESS["EVENTS"]), (64, STATUS)):
        rise = fall + low
        scenario.apb_reset(fall, rise, rise + 280)
        if address == STATUS:
            op = scenario._add(ApbOp(rise, scenario.unit_index(unit), False, STATUS, mask=0x2, expect=0))
        else:
            op = scenario.read(rise, unit, address)
            assert scenario.run().counter(dut, op.counter, rise) > 0, \
                f"apb_reset: {op.counter} is 0 at the read after presetn rises in {rise}"
        op.exact = True
        fall = rise + op.deadline + ACCESS_RELEASE
    return scenario


def scenario_test_mode(seed=111):
    """Both resets alone with test_mode set, which bypasses their synchronizers."""
    scenario = Scenario("test_mode", dut=5, seed=seed)
    scenario.test_mode = True
    scenario.notes.append("test_mode 1 and scan_en 0: presetn and rst_n alone without their synchronizers, "
                          "starts of event at the first cycle seen after a long rst_n and one cycle before it")
    rng = scenario.rng
    scenario.boot()
    dut = 5
    unit = dut
    frame = model.FRAME_CYCLES
    base = FIRST_EVENT
    takes = []
    for _ in range(3):
        starts = scenario.event(base, {sector: full_event_cells(rng, seeds=20) for sector in range(SECTORS)})
        takes.append(max(starts[dut].values()))
        base += frame

    # An access in the first pclk cycle after presetn rises has no synchronizer to wait for
    fall = takes[0] + 20
    rise = fall + 40
    scenario.apb_reset(fall, rise, takes[1] - 5)
    scenario.read(rise, unit, LATENCY, first=True)
    scenario.poll(rise + 30, unit, mask=0x1, value=0, deadline=takes[1] - 5)

    # A short rst_n after the traffic, then one more event
    ring = scenario.run()
    fall = max(event.last_activity() for event in ring.events[dut]) + 10
    rise = fall + 20
    scenario.core_reset(fall, rise)
    deadline = rise + 280
    scenario.poll(rise + 5, unit, mask=0x3, value=0, deadline=deadline)
    scenario.event(deadline + 20, {sector: full_event_cells(rng, seeds=20) for sector in range(SECTORS)})

    # Long resets with starts at the first cycle seen
    first_starts_after_reset(scenario)

    ring = scenario.run()
    end = max(event.last_activity() for event in ring.events[dut]) + 10
    scenario.read_counters(end)
    return scenario


def scenario_back_to_back(seed=91):
    """Next event's first cells in the bins that hold the current event's seeds."""
    scenario = Scenario("back_to_back", dut=0, seed=seed)
    scenario.notes.append("back-to-back frames, next event's first cell in a seed bin of the current one")
    rng = scenario.rng
    scenario.boot()
    dut = 0
    frame = model.FRAME_CYCLES
    base = FIRST_EVENT

    def cell(row, column, energy):
        return Cell(energy, row * 16 + rng.randrange(16), column * 16 + rng.randrange(16), rng.randrange(64))

    # Seed bins on every stream, at the edges too
    seeds = [(5, 4), (9, 1), (2, 14), (12, 15), (0, 0), (14, 11)]
    for number in range(6):
        placements = {dut: {stream: [] for stream in range(4)}}
        head = [0] * 4
        tail = [model.FRAME_CYCLES - 1] * 4
        for index, (row, column) in enumerate(seeds):
            stream = column & 3
            slots = placements[dut][stream]
            bit = 1 << (index + number) % 10

            # Two cells in the first cycles of the frame, three or five in the last ones
            if number > 0:
                for energy in (100, 200):
                    slots.append((head[stream], cell(row, column, energy + bit)))
                    head[stream] += 1
            energies = (1600, 800, 400) if number % 2 == 0 else (1600, 800, 400, 6400, 3200)
            for energy in energies:
                slots.append((tail[stream], cell(row, column, energy + bit)))
                tail[stream] -= 1

        # A low shower in the middle of each stream's columns
        for stream in range(4):
            used = {slot for slot, _ in placements[dut][stream]}
            free = [slot for slot in range(head[stream], tail[stream] + 1) if slot not in used]
            extra = make_cells(rng, shower_bins(rng, [(7, 8 + stream)], low=300, high=900))
            extra = [item for item in extra if item.column & 3 == stream]
            placements[dut][stream] += list(zip(sorted(rng.sample(free, len(extra))), extra))
        cells = {sector: full_event_cells(rng, seeds=10, noise=40) for sector in range(SECTORS) if sector != dut}
        scenario.event(base, cells, placements=placements)
        base += frame

    ring = scenario.run()
    end = max(event.last_activity() for event in ring.events[dut]) + 10
    scenario.read_counters(end)
    return scenario


def surround(rng, spots, low=(5, 45), share=0.6):
    """Low cells in some of the bins around the given ones."""
    bins = {}
    for row, column in spots:
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                spot = (row + dr, column + dc)
                if spot in spots or spot in bins or not model.inside(spot) or rng.random() > share:
                    continue
                bins[spot] = [rng.randint(*low)]
    return bins


def equal_bins(rng, spots, energy):
    """Bins of one energy with low cells around them."""
    return merge(surround(rng, spots), {spot: [energy] for spot in spots})


def seed_ties(scenario, base):
    """Ties between neighbouring bins in every direction, at the edge columns, across the halo and in flat areas.

    The events follow the one before base and take their seed threshold from a
    transfer between the two. Returns the start of each event.
    """
    rng = scenario.rng
    dut = scenario.dut
    north = model.north_of(dut)
    south = model.south_of(dut)
    frame = model.FRAME_CYCLES
    starts = []

    def send(pattern):
        nonlocal base
        scenario.event(base, pattern)
        starts.append(base)
        base += frame

    take = base - frame
    scenario.configure(take + 10, base - 5, [(SEED_THRESHOLD, 50)])

    # Equal pairs inside the sector, the earlier bin first
    bins = {(row, column): [10] for row in (4, 5, 6) for column in (4, 5, 6, 7)}
    bins[(5, 5)] = [100]
    bins[(5, 6)] = [100]
    pairs = [((1, 2), (1, 3)), ((1, 9), (2, 9)), ((9, 2), (10, 3)), ((9, 9), (10, 8)),
             ((13, 11), (14, 12)), ((5, 11), (5, 12)), ((9, 13), (10, 13))]
    for number, pair in enumerate(pairs):
        bins = merge(bins, equal_bins(rng, pair, 600 + 37 * number))
    bins[(13, 6)] = [50]
    bins[(13, 8)] = [49]
    send({dut: make_cells(rng, bins)})

    # Equal pairs that touch column 0 or 15, with quiet neighbours
    pairs = [((1, 0), (1, 1)), ((1, 14), (1, 15)), ((4, 0), (5, 0)), ((4, 15), (5, 15)),
             ((8, 0), (9, 1)), ((8, 14), (9, 15)), ((12, 1), (13, 0)), ((12, 15), (13, 14))]
    bins = {}
    for number, pair in enumerate(pairs):
        bins = merge(bins, equal_bins(rng, pair, 1200 + 53 * number))
    send({dut: make_cells(rng, bins)})

    # Ties with the halo columns in the same row, the row before and the row after. The last pair
    # on each side has a higher bin beside the neighbour's edge bin, so only this sector has a seed.
    edges = {dut: {}, south: {}, north: {}}
    for number, (row, other) in enumerate(((2, 2), (6, 5), (10, 11), (13, 13))):
        energy = 600 + 10 * number
        edges[dut][(row, 0)] = [energy]
        edges[south][(other, 15)] = [energy]
        energy = 700 + 10 * number
        edges[dut][(row, 15)] = [energy]
        edges[north][(other, 0)] = [energy]
    edges[south][(13, 14)] = [631]
    edges[north][(13, 1)] = [731]
    edges[dut] = merge(edges[dut], surround(rng, [(row, 7) for row in range(2, 14, 3)]))
    send({sector: make_cells(rng, spots) for sector, spots in edges.items()})

    # Flat areas: saturated cells, sums that saturate, and areas against row 0 and either halo edge
    bins = {(row, column): [65535] for row in range(2, 7) for column in range(4, 9)}
    bins = merge(bins, {(row, column): [40000, 30000] for row in range(10, 13) for column in range(5, 8)})
    bins = merge(bins, {(row, column): [300] for row in (0, 1) for column in range(10, 13)})
    bins = merge(bins, {(row, column): [900] for row in range(8, 11) for column in range(13, 16)})
    bins = merge(bins, {(row, column): [500] for row in range(13, 16) for column in range(0, 3)})
    send({dut: make_cells(rng, bins),
          north: make_cells(rng, {(row, 0): [900] for row in range(8, 11)}),
          south: make_cells(rng, {(row, 15): [500] for row in range(13, 16)})})

    # A seed threshold of 0, first with every bin empty, then with a few cells
    take = base - frame
    scenario.configure(take + 10, base - 5, [(SEED_THRESHOLD, 0)])
    send({})
    bins = {(3, 3): [5], (3, 4): [5], (9, 12): [4], (12, 6): [30], (12, 7): [29], (6, 9): [3]}
    send({dut: make_cells(rng, bins)})
    return starts


def probe_partner(row, column):
    """The earlier neighbour that a probe bin must beat strictly, or None at (0, 0)."""
    if column > 0:
        return (row, column - 1)
    if row > 0:
        return (row - 1, 0)
    return None


def probe_pairs(scenario, base):
    """Every bin once as a probe at 65535 beside its earlier neighbour at 65534, 16 probes to an event.

    The probes of an event stand four rows and four columns apart, so each one
    is a seed and none of its other neighbours holds a cell. A stuck-at-0 bit
    in a probe's sum drops it to 65534 or below, and its partner becomes the
    seed instead. Bin (0, 0) has no earlier neighbour inside the sector and is
    seen only in the south halo word. A shorter seed list takes more events.
    Returns the start of each event.
    """
    rng = scenario.rng
    starts = []
    for row_offset in range(4):
        for column_offset in range(4):
            lattice = [(row, column) for row in range(row_offset, model.ROWS, 4)
                       for column in range(column_offset, model.COLUMNS, 4)]
            for first in range(0, len(lattice), model.SEED_DEPTH):
                bins = {}
                for spot in lattice[first:first + model.SEED_DEPTH]:
                    bins[spot] = [model.ENERGY_MAX]
                    partner = probe_partner(*spot)
                    if partner:
                        bins[partner] = [model.ENERGY_MAX - 1]
                scenario.event(base, {scenario.dut: make_cells(rng, bins)})
                starts.append(base)
                base += model.FRAME_CYCLES
    return starts


def outcome(event, sums):
    """Listed seeds and edge-bin energies of an event, with the given bin sums put in place of its own."""
    bins = dict(event.bins)
    for spot, energy in sums.items():
        bins[spot] = replace(bins[spot], energy=energy)
    trial = replace(event, bins=bins)
    kept = [seed for seed in model.find_seeds(trial) if model.keeps_boundary_seed(trial, *seed)]
    edges = [bins[(row, column)].energy for row in range(model.ROWS) for column in (0, model.COLUMNS - 1)]
    return kept[:model.SEED_DEPTH], edges


def threshold_cells(rng):
    """Seeds above a seed threshold of 0x300 with cells below 0x20 around them, and lone bins between
    0x40 and 0x300 that are seeds only at the reset threshold."""
    seeds = [(2, 2), (2, 8), (2, 13), (8, 5), (8, 11), (13, 2), (13, 8), (13, 13)]
    bins = {spot: [rng.randint(1000, 5000), rng.randint(32, 400)] for spot in seeds}
    bins = merge(bins, surround(rng, seeds, low=(4, 31), share=0.8))
    for spot in ((5, 2), (5, 8), (5, 13), (10, 8), (10, 0), (0, 5), (15, 10)):
        bins[spot] = [rng.randint(0x41, 0x2FF)]
    return make_cells(rng, bins)


def programmed_set_after_resets(scenario, cycle):
    """Starts of event after long and short core resets, with latency 330 and both thresholds written at cycle.

    Every event from then on must run with that set. Ends with a read of
    LATENCY and returns the cycle after it.
    """
    rng = scenario.rng
    dut = scenario.dut
    frame = model.FRAME_CYCLES
    programmed = Config(0x0020, 0x0300, 330)
    scenario.configure(cycle, cycle + 310, [(CELL_THRESHOLD, programmed.cell_threshold),
                                            (SEED_THRESHOLD, programmed.seed_threshold),
                                            (LATENCY, programmed.latency)])
    first = cycle + 340

    def pattern():
        return {sector: threshold_cells(rng) for sector in range(SECTORS)}

    def after_last():
        ring = scenario.run()
        return max(event.last_activity() for event in ring.events[dut]) + 10

    def read_counts(at):
        scenario.read(at, dut, COUNTER_ADDRESS["EVENTS"])
        scenario.read(at + COUNTER_SPACING, dut, COUNTER_ADDRESS["DISCARDS"])
        return at + COUNTER_SPACING + COUNTER_DEADLINE + 10

    scenario.event(first, pattern())

    # Long reset, all four starts 5 cycles after rst_n rises
    fall = after_last()
    rise = fall + LONG_CORE_RESET + 20
    scenario.core_reset(fall, rise)
    scenario.poll(rise + 5, dut, mask=0x3, value=0, deadline=rise + 280)
    scenario.event(rise + 5, pattern())
    base = read_counts(after_last())

    # One-cycle pulse with all four starts in its last ignored cycle, nothing counted
    fall = base
    rise = fall + 1
    ready = scenario.core_reset(fall, rise)
    scenario.poll(rise + 5, dut, mask=0x3, value=0, deadline=rise + 280)
    scenario.event(rise + FIRST_START - 1, pattern())
    base = read_counts(ready + 60)
    scenario.event(max(base, rise + FIRST_START - 1 + frame), pattern())
    base = read_counts(after_last())

    # Two-cycle pulse, streams 0 and 1 ignored, 2 and 3 seen at the latest end of the wait, so the window fails
    fall = base
    rise = fall + 2
    ready = scenario.core_reset(fall, rise)
    scenario.poll(rise + 5, dut, mask=0x3, value=0, deadline=rise + 280)
    light = {sector: make_cells(rng, shower_bins(rng, lattice_centres(rng, 6), cells=(1, 2)))
             for sector in range(SECTORS)}
    scenario.event(rise + FIRST_START - 1, light, missing={sector: (2, 3) for sector in range(SECTORS)})
    scenario.event(ready, light, missing={sector: (0, 1) for sector in range(SECTORS)})
    base = read_counts(ready + model.SKEW_LIMIT + 60)
    scenario.event(max(base, ready + frame), pattern())
    base = read_counts(after_last())

    # Three-cycle pulse, all four starts at the latest end of the wait
    fall = base
    rise = fall + 3
    ready = scenario.core_reset(fall, rise)
    scenario.poll(rise + 5, dut, mask=0x3, value=0, deadline=rise + 280)
    scenario.event(ready, pattern())

    ring = scenario.run()
    for event in ring.events[dut]:
        if event.take_cycle >= first:
            assert event.config == programmed, \
                f"{scenario.name}: event at {event.take_cycle} uses {event.config}"
    end = after_last()
    scenario.read(end, dut, LATENCY, first=True)
    return end + 25


# Saturation testbench

def scenario_saturation(seed=121):
    """Every counter set near its largest value, then real increments that stop it there, then a clear."""
    scenario = Scenario("saturation", dut=2, seed=seed)
    scenario.notes.append("counters deposited near 0xFFFFFFFF, increments past it, a clear, counting from 0 again")
    rng = scenario.rng
    dut = scenario.dut
    frame = model.FRAME_CYCLES
    scenario.boot()
    top = model.COUNTER_MAX
    below = {"EVENTS": 1, "DISCARDS": 1, "TRUNCATIONS_0": 0, "TRUNCATIONS_1": 1, "TRUNCATIONS_2": 2,
             "TRUNCATIONS_3": 1, "SEED_OVERFLOWS": 4, "HALO_N_ERRORS": 1, "HALO_S_ERRORS": 1, "CELL_ERRORS": 2}

    def cell(row, column, energy=300):
        return Cell(energy, row * 16 + rng.randrange(16), column * 16 + rng.randrange(16), rng.randrange(64))

    def traffic(base):
        """Two failed windows, then an event that counts on every other counter, then one more event."""
        for stream, offset in enumerate((0, 3, 4, 5)):
            scenario.bare_start(dut, stream, base + offset, scenario.next_tag())
        base += frame + 20

        # Seven cells in a bin of each stream, four wrong-stream cells in one frame cycle, 24 seeds
        placements = {stream: [(20 * slot + 2, cell(12, 4 + stream)) for slot in range(7)]
                      for stream in range(model.STREAMS)}
        for stream in range(model.STREAMS):
            placements[stream] += [(200, cell(14, (stream + 1) % 4 + 8)), (201 + stream, cell(14, (stream + 2) % 4))]
        seeds = isolated_seeds({0: range(1, 14, 2), 2: range(1, 14, 2), 4: range(1, 14, 2), 6: (1, 3, 5)})
        for spot, energies in seeds.items():
            placements[spot[1] & 3].append((220 + 5 * len(placements[spot[1] & 3]), cell(*spot, energies[0])))
        scenario.event(base, {}, placements={dut: placements})
        T = base + frame - 1
        for side, neighbour in ((NORTH, model.north_of(dut)), (SOUTH, model.south_of(dut))):
            for step in (2, 9, 16):
                scenario.overrides[dut][(side, T + model.HALO_START + step)] = HaloWord(0, step, 0, 0, neighbour)
        base += frame
        scenario.event(base, {dut: make_cells(rng, {(3, 3): [900]})})
        return base + frame - 1 + model.LATENCY_MAX + 10

    # Deposit each counter below its largest value, and read the deposits back
    deposit = BOOT_READY + 10
    for name in model.COUNTER_NAMES:
        scenario.deposit(deposit, name, top - below[name])
    after = scenario.read_counters(deposit + 10)

    # Increments past the largest value, a clear, and counting from 0
    saturated = traffic(after + COUNTER_DEADLINE)
    after = scenario.read_counters(saturated)
    scenario.clear_counters(after + 50, after + 500)
    after = scenario.read_counters(after + 510)
    end = traffic(after + COUNTER_DEADLINE)
    scenario.read_counters(end)

    # Check that every counter passes its largest value
    ring = scenario.run()
    for name in model.COUNTER_NAMES:
        total = sum(amount for at, amount in counted(ring, dut, name).items() if at < saturated)
        assert total > below[name], f"saturation: {total} increments of {name} do not pass its largest value"
        assert ring.counter(dut, name, saturated) == top and ring.counter(dut, name, 10 ** 7) == total
    return scenario


# Ring bench

def scenario_ring(seed=101):
    """Six sectors joined by the halo, shared boundary seeds on every boundary."""
    scenario = Scenario("ring", dut=0, seed=seed, ring=True)
    scenario.notes.append("six sectors in a ring, shared boundary seeds at rows 0, 13, 14 and 15")
    rng = scenario.rng
    scenario.boot()
    base = FIRST_EVENT
    frame = model.FRAME_CYCLES
    # Each sector has its own late stream; the latest start is the same everywhere
    skews = {sector: tuple(48 if stream == sector % 4 else rng.randint(0, 47) for stream in range(4))
             for sector in range(SECTORS)}

    for rows in ((0, 13), (14, 7), (15, 3), None, (0, 15), None):
        pattern = {}
        for sector in range(SECTORS):
            if rows is None:
                pattern[sector] = full_event_cells(rng)
                continue
            spots = [(row, column) for row in range(16) for column in (3, 6, 9, 12)
                     if all(abs(row - shared) > 1 for shared in rows)]
            rng.shuffle(spots)
            chosen = []
            for spot in spots:
                if all(max(abs(spot[0] - o[0]), abs(spot[1] - o[1])) >= 3 for o in chosen):
                    chosen.append(spot)
            bins = shower_bins(rng, chosen[:10], low=300, high=3000)
            # Equal energies across every boundary: column 15 here meets column 0 of the next sector
            for row in rows:
                bins.setdefault((row, 15), []).append(4000 + 100 * row + sector)
                bins.setdefault((row, 0), []).append(4000 + 100 * row + (sector + 5) % 6)
            pattern[sector] = make_cells(rng, bins)
        scenario.event(base, pattern, sector_offsets=skews)
        base += frame

    ring = scenario.run()
    end = max(event.last_activity() for sector in range(SECTORS) for event in ring.events[sector]) + 10
    for sector in range(SECTORS):
        end = scenario.read_counters(end, sector)

    # Full lists with a shared seed at their end: sector 1 keeps the tie with sector 2 at (15, 15),
    # sector 0 the tie with sector 5 at its (15, 0). Sectors 2 and 5 drop the seed in arbitration
    # with exactly SEED_DEPTH seeds of their own, so a dropped seed that held a place would overflow
    base = end + COUNTER_DEADLINE
    rows = {0: range(1, 14, 2), 2: range(1, 14, 2)}
    seeds = {
        0: merge(isolated_seeds({**rows, 4: (1, 3, 5, 7, 9)}), {(15, 0): [5000]}),
        1: merge(isolated_seeds({**rows, 4: range(1, 14, 2)}), {(15, 15): [5000]}),
        2: merge(isolated_seeds({**rows, 4: (1, 3)}), {(15, 0): [5000]}),
        5: merge(isolated_seeds({**rows, 4: (1, 3)}), {(15, 15): [5000]}),
    }
    scenario.event(base, {sector: make_cells(rng, bins) for sector, bins in seeds.items()}, sector_offsets=skews)
    ring = scenario.run()
    for keeper, other, shared in ((1, 2, (15, 15)), (0, 5, (15, 0))):
        kept = ring.events[keeper][-1].kept
        dropping = ring.events[other][-1]
        assert kept[-1] == shared and len(kept) > model.SEED_DEPTH
        assert len(dropping.kept) == model.SEED_DEPTH and len(dropping.seeds) > model.SEED_DEPTH
    end = max(event.last_activity() for sector in range(SECTORS) for event in ring.events[sector]) + 10
    for sector in (1, 2, 0, 5):
        scenario.read(end, sector, COUNTER_ADDRESS["SEED_OVERFLOWS"])
        end += COUNTER_SPACING
    scenario.notes.append("full seed lists with the shared seed at the keeper's end, "
                          "SEED_OVERFLOWS of the keeper and of the other sector")
    return scenario


SCENARIOS = {
    "workload": scenario_workload,
    "random_1": lambda: scenario_random(1, dut=1),
    "random_2": lambda: scenario_random(2, dut=4),
    "limits": scenario_limits,
    "skew": scenario_skew,
    "halo_s0": lambda: scenario_halo(0),
    "halo_s5": lambda: scenario_halo(5),
    "config": scenario_config,
    "core_reset": scenario_core_reset,
    "apb_reset": scenario_apb_reset,
    "back_to_back": scenario_back_to_back,
    "test_mode": scenario_test_mode,
    "ring": scenario_ring,
    "saturation": scenario_saturation,
}


def rtl_seed_depth():
    """The default of SEED_DEPTH in the top of the RTL, which the block is built with."""
    top = Path(__file__).resolve().parents[1] / "rtl" / "clu.sv"
    found = re.search(r"parameter\s+int\s+SEED_DEPTH\s*=\s*(\d+)", top.read_text())
    if not found:
        sys.exit(f"no SEED_DEPTH default in {top}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the clu testbenches.")
    parser.add_argument("folder", nargs="?", default="tests/cases")
    parser.add_argument("--only", action="append", help="write only this run's file")
    parser.add_argument("--seed-depth", type=int, help="seed-list depth (default: the RTL's)")
    args = parser.parse_args()
    depth = args.seed_depth or rtl_seed_depth()
    model.set_seed_depth(depth)
    print(f"SEED_DEPTH {depth}, LATENCY_MIN {model.LATENCY_MIN}")
    names = args.only or list(SCENARIOS)
    Path(args.folder).mkdir(parents=True, exist_ok=True)
    for name in names:
        scenario = SCENARIOS[name]()
        scenario.command = f"python3 {GENERATOR} {args.folder}"
        scenario.notes.insert(0, f"SEED_DEPTH {depth}, LATENCY_MIN {model.LATENCY_MIN}, revision {model.REVISION}")
        scenario.run()
        scenario.emit(args.folder)


if __name__ == "__main__":
    main()
