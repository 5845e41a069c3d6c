# Combahee-CLU reference model

from bisect import bisect_left
from dataclasses import dataclass, field, replace

SEED_DEPTH = 16
P = 6
LATENCY_MIN = 29 + 12 * SEED_DEPTH + P
LATENCY_MAX = 448

# ID bits 31:28
REVISION = 1


def set_seed_depth(depth):
    """Builds the model for another seed-list depth."""
    global SEED_DEPTH, LATENCY_MIN
    SEED_DEPTH = depth
    LATENCY_MIN = 29 + 12 * depth + P

FRAME_CYCLES = 384
SKEW_LIMIT = 48
STREAMS = 4
ROWS = 16
COLUMNS = 16
BIN_SLOTS = 4
ENERGY_MAX = 0xFFFF
SECTORS = 6

HALO_START = 7
HALO_STEPS = 19
NORTH = 0
SOUTH = 1

COUNTER_NAMES = (
    "EVENTS",
    "DISCARDS",
    "TRUNCATIONS_0",
    "TRUNCATIONS_1",
    "TRUNCATIONS_2",
    "TRUNCATIONS_3",
    "SEED_OVERFLOWS",
    "HALO_N_ERRORS",
    "HALO_S_ERRORS",
    "CELL_ERRORS",
)
COUNTER_MAX = 0xFFFFFFFF

# Counting cycles: after the start of event that completes or fails a window, after T for the halo
# words of step s and the overflowing seeds of row r, and after T - 383 + k for a cell of frame cycle k
WINDOW_COUNT_DELAY = 2
CELL_ERROR_COUNT_DELAY = 4
TRUNCATION_COUNT_DELAY = 5
HALO_ERROR_COUNT_DELAY = 10
SEED_OVERFLOW_COUNT_DELAY = 14


def north_of(sector):
    return (sector + 1) % SECTORS


def south_of(sector):
    return (sector + SECTORS - 1) % SECTORS


# Trigger cell word

def cell_word(energy, rz, phi, layer, spare=0):
    assert 0 <= energy <= ENERGY_MAX and 0 <= rz < 256 and 0 <= phi < 256
    assert 0 <= layer < 64 and 0 <= spare < (1 << 26)
    return energy | rz << 16 | phi << 24 | layer << 32 | spare << 38


@dataclass(frozen=True)
class Cell:
    energy: int
    rz: int
    phi: int
    layer: int

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFF, (word >> 24) & 0xFF, (word >> 32) & 0x3F)

    @property
    def row(self):
        return self.rz >> 4

    @property
    def column(self):
        return self.phi >> 4


# Halo word

@dataclass(frozen=True)
class HaloWord:
    valid: int = 0
    step: int = 0
    energy: int = 0
    seed: int = 0
    sector: int = 0

    def pack(self):
        return self.valid << 25 | self.step << 20 | self.energy << 4 | self.seed << 3 | self.sector

    def good(self, step):
        return self.valid == 1 and self.step == step


IDLE_WORD = HaloWord()


# Cluster record

@dataclass(frozen=True)
class Cluster:
    energy: int
    rz_sum: int
    phi_sum: int
    layer_sum: int
    row: int
    column: int
    count: int
    clipped: int
    truncated: int

    @property
    def boundary(self):
        return int(self.column in (0, COLUMNS - 1))

    def pack(self):
        assert self.energy < 1 << 22 and self.rz_sum < 1 << 30 and self.phi_sum < 1 << 30
        assert self.layer_sum < 1 << 28 and self.count <= 36
        return (self.energy
                | self.rz_sum << 22
                | self.phi_sum << 52
                | self.layer_sum << 82
                | self.row << 110
                | self.column << 114
                | self.count << 118
                | self.clipped << 124
                | self.truncated << 125
                | self.boundary << 126)


# Inputs of one sector

@dataclass(frozen=True)
class StreamWord:
    cycle: int
    stream: int
    valid: int = 0
    soe: int = 0
    bx: int = 0
    data: int = 0


@dataclass(frozen=True)
class Config:
    cell_threshold: int = 0x0004
    seed_threshold: int = 0x0040
    latency: int = LATENCY_MAX


@dataclass
class SectorInput:
    sector: int
    words: list = field(default_factory=list)
    # (cycle, Config): the set of every event taken at or after the cycle
    configs: list = field(default_factory=lambda: [(0, Config())])
    # (first, last): takes in this span would see a transfer in progress
    config_blind: list = field(default_factory=list)
    # (fall, ready): core reset from fall, streams seen again from ready
    resets: list = field(default_factory=list)
    # clear cycles of the counters
    clears: list = field(default_factory=list)
    # (cycle, name, value): a counter set to the value in the cycle, as the saturation testbench does
    presets: list = field(default_factory=list)
    # (side, cycle) -> HaloWord, replacing what the neighbour sends
    halo_overrides: dict = field(default_factory=dict)

    def config_at(self, cycle):
        for first, last in self.config_blind:
            assert not first <= cycle <= last, f"sector {self.sector}: event taken at {cycle} during a configuration transfer"
        chosen = None
        for start, config in sorted(self.configs, key=lambda item: item[0]):
            if start <= cycle:
                chosen = config
        assert chosen is not None
        return chosen


# Results of one sector

@dataclass
class Bin:
    energy: int = 0
    cells: list = field(default_factory=list)
    truncated: bool = False


@dataclass
class Event:
    sector: int
    number: int
    tag: int
    soe: tuple
    take_cycle: int
    T: int
    config: Config
    lost_from: int = None
    bins: dict = field(default_factory=dict)
    rx: dict = field(default_factory=dict)
    seeds: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    listed: list = field(default_factory=list)
    clusters: list = field(default_factory=list)
    first_activity: int = 0

    def alive(self, cycle):
        return self.lost_from is None or cycle < self.lost_from

    def record_cycles(self):
        n = len(self.listed)
        last = self.T + self.config.latency
        return [last - n + 1 + index for index in range(n)]

    def last_activity(self):
        return self.T + self.config.latency


@dataclass
class Discard:
    sector: int
    open_cycle: int
    cycle: int
    reason: str


# Event framing and release

def frame_events(words, resets):
    """Run the start-of-event window over one sector's streams.

    Returns the takes as (take_cycle, soe cycles per stream, tag) and the
    discards as (open_cycle, fail_cycle, reason).
    """
    def blacked_out(cycle):
        return any(fall <= cycle < ready for fall, ready in resets)

    starts = {}
    for word in words:
        if word.soe and not blacked_out(word.cycle):
            starts.setdefault(word.cycle, []).append(word)
    falls = sorted(fall for fall, _ in resets)
    cycles = sorted(set(starts) | set(falls))

    takes = []
    discards = []
    window = None

    for cycle in cycles:
        # Close a window that timed out before this cycle
        if window and window["open"] + SKEW_LIMIT < cycle:
            discards.append((window["open"], window["open"] + SKEW_LIMIT, "timeout"))
            window = None

        if cycle in falls:
            window = None
        arrivals = starts.get(cycle, [])
        if not arrivals:
            continue

        if window is None:
            tags = {word.bx for word in arrivals}
            assert len(tags) == 1, f"cycle {cycle}: opening starts with different tags"
            streams = [word.stream for word in arrivals]
            assert len(set(streams)) == len(streams)
            window = {"open": cycle, "tag": arrivals[0].bx, "seen": {}}
            for word in arrivals:
                window["seen"][word.stream] = cycle
        else:
            mismatch = any(word.bx != window["tag"] for word in arrivals)
            repeat = any(word.stream in window["seen"] for word in arrivals)
            if mismatch or repeat:
                discards.append((window["open"], cycle, "tag" if mismatch else "repeat"))
                window = None
                continue
            for word in arrivals:
                window["seen"][word.stream] = cycle

        if len(window["seen"]) == STREAMS:
            soe = tuple(window["seen"][stream] for stream in range(STREAMS))
            takes.append((cycle, soe, window["tag"]))
            window = None
        elif cycle == window["open"] + SKEW_LIMIT:
            discards.append((window["open"], cycle, "timeout"))
            window = None

    if window:
        discards.append((window["open"], window["open"] + SKEW_LIMIT, "timeout"))
    return takes, discards


# Binning

def release_cycle(event, word):
    """Cycle in which the realignment buffers release the word, the same for every stream."""
    return event.T - (FRAME_CYCLES - 1) + word.cycle - event.soe[word.stream]


def count(counters, event, source, cycle, name, amount=1):
    """Adds an increment of an event unless a core reset cuts it off before its counting cycle."""
    if amount and event.alive(cycle):
        counters.append((cycle, name, amount, source))


def bin_cells(event, words, counters):
    """Sort the frame cells of a taken event into its 256 bins."""
    bins = {(row, column): Bin() for row in range(ROWS) for column in range(COLUMNS)}
    frame = [word for word in words
             if word.valid and event.soe[word.stream] <= word.cycle < event.soe[word.stream] + FRAME_CYCLES]
    for word in sorted(frame, key=lambda item: item.cycle):
        if not event.alive(word.cycle):
            continue
        cell = Cell.from_word(word.data)
        released = release_cycle(event, word)
        if (cell.phi >> 4) & 3 != word.stream:
            count(counters, event, word.cycle, released + CELL_ERROR_COUNT_DELAY, "CELL_ERRORS")
            continue
        if cell.energy < event.config.cell_threshold:
            continue
        target = bins[(cell.row, cell.column)]
        target.energy = min(ENERGY_MAX, target.energy + cell.energy)
        if len(target.cells) < BIN_SLOTS:
            target.cells.append(cell)
        else:
            target.truncated = True
            count(counters, event, word.cycle, released + TRUNCATION_COUNT_DELAY, f"TRUNCATIONS_{word.stream}")
    return bins


# Halo protocol

def edge_column(side):
    return COLUMNS - 1 if side == NORTH else 0


def halo_energy_word(event, side, step, sector):
    energy = event.bins[(step, edge_column(side))].energy if step < ROWS else 0
    return HaloWord(valid=1, step=step, energy=energy, seed=0, sector=sector)


# Seeds

def bin_energy(event, row, column):
    if not 0 <= row < ROWS:
        return 0
    if column == -1:
        return event.rx[SOUTH]["energy"].get(row, 0)
    if column == COLUMNS:
        return event.rx[NORTH]["energy"].get(row, 0)
    return event.bins[(row, column)].energy


def passes_neighbour(energy, other, dr, dc, column):
    """Comparison with the neighbour at offset (dr, dc) in the given column:
    strictly above the bins of the sector before it in row-major order, at or
    above the later ones and the halo columns."""
    earlier = dr == -1 or dr == 0 and dc == -1
    if earlier and 0 <= column < COLUMNS:
        return energy > other
    return energy >= other


def find_seeds(event):
    """Seed flags before boundary arbitration and before the depth limit."""
    seeds = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            energy = event.bins[(row, column)].energy
            if energy < event.config.seed_threshold:
                continue
            if all(passes_neighbour(energy, bin_energy(event, row + dr, column + dc), dr, dc, column + dc)
                   for dr in (-1, 0, 1) for dc in (-1, 0, 1) if (dr, dc) != (0, 0)):
                seeds.append((row, column))
    return seeds


def keeps_boundary_seed(event, row, column):
    """Boundary arbitration against the neighbour's edge seeds."""
    if column == 0:
        side = SOUTH
    elif column == COLUMNS - 1:
        side = NORTH
    else:
        return True
    energy = event.bins[(row, column)].energy
    for other_row in (row - 1, row, row + 1):
        if not 0 <= other_row < ROWS:
            continue
        flag = event.rx[side]["seed"].get(other_row)
        if flag is None or not flag[0]:
            continue
        other_energy = event.rx[side]["energy"].get(other_row, 0)
        other_sector = flag[1]
        if other_energy > energy:
            return False
        if other_energy == energy and other_sector < event.sector:
            return False
    return True


# Clusters

def window_bins(row, column):
    return [(row + dr, column + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]


def inside(position):
    return 0 <= position[0] < ROWS and 0 <= position[1] < COLUMNS


def owner_of(event, position, places):
    """The listed seed that owns a bin: highest energy, then earliest in the list."""
    best = None
    for seed in window_bins(*position):
        place = places.get(seed)
        if place is None:
            continue
        key = (-event.bins[seed].energy, place)
        if best is None or key < best[0]:
            best = (key, seed)
    return best[1] if best else None


def build_clusters(event):
    places = {seed: place for place, seed in enumerate(event.listed)}
    clusters = []
    for seed in event.listed:
        energy = rz_sum = phi_sum = layer_sum = count = 0
        clipped = truncated = 0
        for position in window_bins(*seed):
            if not inside(position):
                clipped = 1
                continue
            if owner_of(event, position, places) != seed:
                continue
            owned = event.bins[position]
            truncated |= int(owned.truncated)
            for cell in owned.cells:
                energy += cell.energy
                rz_sum += cell.energy * cell.rz
                phi_sum += cell.energy * cell.phi
                layer_sum += cell.energy * cell.layer
                count += 1
        clusters.append(Cluster(energy, rz_sum, phi_sum, layer_sum, seed[0], seed[1],
                                count, clipped, truncated))
    return clusters


# Ring of six sectors

class Ring:
    """All six sectors of one chip, joined by the halo."""

    def __init__(self, inputs):
        self.inputs = {item.sector: item for item in inputs}
        for sector in range(SECTORS):
            self.inputs.setdefault(sector, SectorInput(sector))
        self.events = {sector: [] for sector in range(SECTORS)}
        self.discards = {sector: [] for sector in range(SECTORS)}
        # (counting cycle, counter, amount, cycle of the input that caused it)
        self.increments = {sector: [] for sector in range(SECTORS)}
        self.tx = {(sector, side): {} for sector in range(SECTORS) for side in (NORTH, SOUTH)}

    def run(self):
        for sector in range(SECTORS):
            self._take(sector)
        for sector in range(SECTORS):
            for event in self.events[sector]:
                self._send_energies(event)
        for sector in range(SECTORS):
            for event in self.events[sector]:
                self._read_energies(event)
                event.seeds = find_seeds(event)
        for sector in range(SECTORS):
            for event in self.events[sector]:
                self._send_seed_flags(event)
        for sector in range(SECTORS):
            for event in self.events[sector]:
                self._finish(event)
        return self

    # Framing, configuration and binning of one sector
    def _take(self, sector):
        source = self.inputs[sector]
        takes, discards = frame_events(source.words, source.resets)
        falls = sorted(fall for fall, _ in source.resets)
        ordered = sorted(source.words, key=lambda word: word.cycle)
        cycles = [word.cycle for word in ordered]
        number = 0
        last_fall = None
        for take_cycle, soe, tag in takes:
            passed = [fall for fall in falls if fall <= take_cycle]
            if passed and passed[-1] != last_fall:
                last_fall = passed[-1]
                number = 0
            later = [fall for fall in falls if fall > take_cycle]
            event = Event(sector=sector, number=number, tag=tag, soe=soe,
                          take_cycle=take_cycle, T=max(soe) + FRAME_CYCLES - 1,
                          config=source.config_at(take_cycle),
                          lost_from=later[0] if later else None,
                          first_activity=min(soe))
            number += 1
            count(self.increments[sector], event, take_cycle, take_cycle + WINDOW_COUNT_DELAY, "EVENTS")
            words = ordered[bisect_left(cycles, min(soe)):bisect_left(cycles, max(soe) + FRAME_CYCLES)]
            event.bins = bin_cells(event, words, self.increments[sector])
            self.events[sector].append(event)
        for open_cycle, cycle, reason in discards:
            self.discards[sector].append(Discard(sector, open_cycle, cycle, reason))
            counted = cycle + WINDOW_COUNT_DELAY
            if not any(cycle < fall <= counted for fall in falls):
                self.increments[sector].append((counted, "DISCARDS", 1, cycle))

    def _send_energies(self, event):
        for side in (NORTH, SOUTH):
            for step in range(HALO_STEPS):
                cycle = event.T + HALO_START + step
                if event.alive(cycle):
                    self.tx[(event.sector, side)][cycle] = halo_energy_word(event, side, step, event.sector)

    def received(self, sector, side, cycle):
        override = self.inputs[sector].halo_overrides.get((side, cycle))
        if override is not None:
            return override
        if side == NORTH:
            return self.tx[(north_of(sector), SOUTH)].get(cycle, IDLE_WORD)
        return self.tx[(south_of(sector), NORTH)].get(cycle, IDLE_WORD)

    def _read_energies(self, event):
        event.rx = {side: {"energy": {}, "seed": {}, "errors": 0} for side in (NORTH, SOUTH)}
        for side in (NORTH, SOUTH):
            for row in range(ROWS):
                word = self.received(event.sector, side, event.T + HALO_START + row)
                event.rx[side]["energy"][row] = word.energy if word.good(row) else 0

    def _send_seed_flags(self, event):
        seeds = set(event.seeds)
        for side in (NORTH, SOUTH):
            column = edge_column(side)
            for step in range(3, HALO_STEPS):
                cycle = event.T + HALO_START + step
                words = self.tx[(event.sector, side)]
                if cycle in words:
                    words[cycle] = replace(words[cycle], seed=int((step - 3, column) in seeds))

    def _finish(self, event):
        increments = self.increments[event.sector]

        # Read seed flags and count bad words
        for side in (NORTH, SOUTH):
            name = "HALO_N_ERRORS" if side == NORTH else "HALO_S_ERRORS"
            for step in range(HALO_STEPS):
                cycle = event.T + HALO_START + step
                word = self.received(event.sector, side, cycle)
                good = word.good(step)
                if not good and event.alive(cycle):
                    count(increments, event, cycle, event.T + HALO_ERROR_COUNT_DELAY + step, name)
                    event.rx[side]["errors"] += 1
                if step >= 3:
                    event.rx[side]["seed"][step - 3] = (word.seed if good else 0, word.sector)

        # Arbitrate and list, counting the overflow row by row
        event.kept = [seed for seed in event.seeds if keeps_boundary_seed(event, *seed)]
        event.listed = event.kept[:SEED_DEPTH]
        for row in range(ROWS):
            overflow = sum(1 for place, seed in enumerate(event.kept) if seed[0] == row and place >= SEED_DEPTH)
            count(increments, event, event.T, event.T + SEED_OVERFLOW_COUNT_DELAY + row, "SEED_OVERFLOWS", overflow)
        event.clusters = build_clusters(event)

    # Results seen at the ports
    def records(self, sector):
        """(cycle, Cluster, event) for every record that leaves the block."""
        out = []
        for event in self.events[sector]:
            for cycle, cluster in zip(event.record_cycles(), event.clusters):
                if event.alive(cycle):
                    out.append((cycle, cluster, event))
        return sorted(out, key=lambda item: item[0])

    def counter(self, sector, name, cycle):
        """Counter value seen by a read whose snapshot is taken at the cycle.

        A core reset in cycle f keeps only increments of later events counted after f. A clear
        in cycle c loses every increment counted up to c, and a preset in cycle p sets the
        value that the increments counted from p on add to. The sum stops at COUNTER_MAX.
        """
        source = self.inputs[sector]
        fall = max([fall for fall, _ in source.resets if fall <= cycle], default=-1)
        start = (fall + 1, 0)
        for clear in source.clears:
            if fall < clear < cycle:
                start = max(start, (clear + 1, 0))
        for at, counted, value in source.presets:
            if counted == name and fall < at < cycle:
                start = max(start, (at, value))
        first, value = start
        value += sum(amount for at, counted, amount, origin in self.increments[sector]
                     if counted == name and first <= at < cycle and origin > fall)
        return min(value, COUNTER_MAX)

    def activity(self, sector):
        """(first, last) cycles in which any counter of the sector may move."""
        spans = []
        for event in self.events[sector]:
            last = event.last_activity()
            if event.lost_from is not None:
                last = min(last, event.lost_from)
            spans.append((event.first_activity, last))
        for discard in self.discards[sector]:
            spans.append((discard.open_cycle, discard.cycle + WINDOW_COUNT_DELAY))
        return spans
